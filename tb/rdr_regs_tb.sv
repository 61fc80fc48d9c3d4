// Unit testbench of the core registers' threshold lookup and long counters.
module rdr_regs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOOKUP_LATENCY_LIMIT = 16;     // the specification's bound on the round trip
  localparam int ACCESS_LIMIT = 64;
  localparam logic [9:0] EXCEED_RESET = 10'd40;
  localparam logic [5:0] COUNT_RESET = 6'd63;
  localparam logic [9:0] ADDRESS_TILES = 10'h002;
  localparam logic [9:0] ADDRESS_DISCARDS = 10'h003;
  localparam logic [9:0] ADDRESS_CANDIDATES = 10'h004;
  localparam logic [9:0] ADDRESS_THRESH = 10'h040;

  // DUT PORTS
  logic             clk;
  logic             rst_n;
  logic             scan_en;
  logic             axi_rst_n;
  logic             request;
  logic             request_write;
  logic [9:0]       request_address;
  logic [31:0]      request_write_data;
  logic [3:0]       request_strobe;
  logic             acknowledge;
  logic             response_error;
  logic [31:0]      response_read_data;
  logic             lookup_valid;
  logic [5:0]       lookup_index;
  logic             result_valid;
  logic [15:0]      result_data;
  logic             tile_started;
  logic             tile_discarded;
  logic             short_tile;
  logic             long_tile;
  logic             orphan_tile;
  logic             site_open;
  logic             candidate_sent;
  logic [3:0]       est_valid;
  logic [3:0][7:0]  est_shift_x;
  logic [3:0][7:0]  est_shift_y;

  rdr_regs dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .axi_rst_n          (axi_rst_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_read_data (response_read_data),
    .lookup_valid       (lookup_valid),
    .lookup_index       (lookup_index),
    .result_valid       (result_valid),
    .result_data        (result_data),
    .tile_started       (tile_started),
    .tile_discarded     (tile_discarded),
    .short_tile         (short_tile),
    .long_tile          (long_tile),
    .orphan_tile        (orphan_tile),
    .site_open          (site_open),
    .candidate_sent     (candidate_sent),
    .est_valid          (est_valid),
    .est_shift_x        (est_shift_x),
    .est_shift_y        (est_shift_y)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  // REPORTING
  int unsigned cycle;
  int          seed;

  task automatic fail(input string message);
    $display("UNIT FAIL: %s (seed %0d, cycle %0d)", message, seed, cycle);
    $error("register unit testbench failed");
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // TABLE MODEL
  // Entry i as the trailer carries it, {exceed 10, count 6}. An entry being
  // written may be looked up with its old or its new value.
  logic [15:0] table_entry [64];
  logic [15:0] table_next [64];

  // REQUESTS
  // Four-phase: the request and its fields are held until acknowledge rises,
  // and the next request waits until acknowledge has fallen.
  logic        last_error;
  logic [31:0] last_data;

  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        input logic [3:0] strobe);
    int waited;
    @(negedge clk);
    request = 1'b1;
    request_write = write;
    request_address = address;
    request_write_data = data;
    request_strobe = strobe;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("no acknowledge for the access to %03h", address));
      end
    end while (!acknowledge);
    last_error = response_error;
    last_data = response_read_data;
    request = 1'b0;
    request_write = 1'($urandom);
    request_address = 10'($urandom);
    request_write_data = $urandom;
    request_strobe = 4'($urandom);
    do begin
      @(negedge clk);
    end while (acknowledge);
  endtask

  task automatic write_entry(input int index, input logic [9:0] exceed, input logic [5:0] count);
    table_next[index] = {exceed, count};
    access(1'b1, ADDRESS_THRESH + 10'(index), {10'd0, count, 6'd0, exceed}, 4'hF);
    table_entry[index] = table_next[index];
    if (last_error) begin
      fail($sformatf("write of THRESH_%0d answered with an error", index));
    end
  endtask

  task automatic check_counter(input string name, input logic [9:0] address, input logic [31:0] expected);
    access(1'b0, address, '0, '0);
    if (last_error || last_data !== expected) begin
      fail($sformatf("%s reads %08h (error %0b), expected %08h", name, last_data, last_error, expected));
    end
  endtask

  // LOOKUPS
  // Every lookup gets exactly one result, all after the same number of
  // cycles, below the specification's bound.
  typedef struct {
    int unsigned cycle;
    int          index;
    logic [15:0] value;
    logic [15:0] other;
  } lookup_t;

  lookup_t     lookups [$];
  int          lookup_percent;
  int          lookup_percent_steps [5] = '{100, 50, 20, 5, 0};
  int          latency;
  int unsigned results;

  initial begin
    lookup_valid = 1'b0;
    lookup_index = '0;
    forever begin
      @(negedge clk);
      lookup_valid = rst_n && int'($urandom % 100) < lookup_percent;
      lookup_index = 6'($urandom);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown(result_valid)) begin
        fail("result_valid unknown");
      end
      if (lookups.size() > 0 && cycle - lookups[0].cycle > LOOKUP_LATENCY_LIMIT) begin
        fail($sformatf("no result for the lookup of entry %0d", lookups[0].index));
      end
      if (result_valid) begin
        lookup_t lookup;
        int      taken;
        if (lookups.size() == 0) begin
          fail("result without a lookup");
        end
        lookup = lookups.pop_front();
        taken = int'(cycle - lookup.cycle);
        if (latency < 0) begin
          latency = taken;
        end
        if (taken != latency) begin
          fail($sformatf("lookup of entry %0d answered after %0d cycles, the first after %0d", lookup.index, taken,
                         latency));
        end
        if (result_data !== lookup.value && result_data !== lookup.other) begin
          fail($sformatf("lookup of entry %0d gave %04h, expected %04h", lookup.index, result_data, lookup.value));
        end
        results++;
      end
      if (lookup_valid) begin
        lookups.push_back('{cycle, int'(lookup_index), table_entry[lookup_index], table_next[lookup_index]});
      end
    end
  end

  // COUNTER EVENTS
  // One pulse a cycle on each event input while it is enabled.
  bit          events_on;
  int unsigned event_count [3];

  initial begin
    tile_started = 1'b0;
    tile_discarded = 1'b0;
    candidate_sent = 1'b0;
    forever begin
      @(negedge clk);
      tile_started = events_on;
      tile_discarded = events_on;
      candidate_sent = events_on;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      event_count[0] <= event_count[0] + tile_started;
      event_count[1] <= event_count[1] + tile_discarded;
      event_count[2] <= event_count[2] + candidate_sent;
    end
  end

  task automatic count_events(input int unsigned number);
    @(negedge clk);
    events_on = 1'b1;
    repeat (number) begin
      @(negedge clk);
    end
    events_on = 1'b0;
    repeat (4) begin
      @(negedge clk);
    end
  endtask

  task automatic check_counters();
    check_counter("TILES", ADDRESS_TILES, event_count[0]);
    check_counter("DISCARDS", ADDRESS_DISCARDS, event_count[1]);
    check_counter("CANDIDATES", ADDRESS_CANDIDATES, event_count[2]);
  endtask

  // SEQUENCE
  initial begin
    int unsigned target;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycle = 0;
    latency = -1;
    results = 0;
    lookup_percent = 0;
    events_on = 1'b0;
    event_count[0] = 0;
    event_count[1] = 0;
    event_count[2] = 0;
    scan_en = 1'b0;
    axi_rst_n = 1'b1;
    request = 1'b0;
    request_write = 1'b0;
    request_address = '0;
    request_write_data = '0;
    request_strobe = '0;
    short_tile = 1'b0;
    long_tile = 1'b0;
    orphan_tile = 1'b0;
    site_open = 1'b0;
    est_valid = '0;
    est_shift_x = '0;
    est_shift_y = '0;
    for (int index = 0; index < 64; index++) begin
      table_entry[index] = {EXCEED_RESET, COUNT_RESET};
      table_next[index] = table_entry[index];
    end
    rst_n = 1'b0;
    repeat (16) begin
      @(posedge clk);
    end
    #2;
    rst_n = 1'b1;
    repeat (4) begin
      @(negedge clk);
    end

    // Lookups at every rate, from reset values and while entries change
    foreach (lookup_percent_steps[step]) begin
      lookup_percent = lookup_percent_steps[step];
      repeat (24) begin
        write_entry(int'($urandom % 64), 10'($urandom), 6'($urandom));
        repeat ($urandom % 6) begin
          @(negedge clk);
        end
      end
    end
    lookup_percent = 0;
    repeat (LOOKUP_LATENCY_LIMIT + 2) begin
      @(negedge clk);
    end
    if (lookups.size() != 0) begin
      fail($sformatf("%0d lookups without a result", lookups.size()));
    end

    // Counters through the carries into their upper segments
    check_counters();
    target = 300 + $urandom % 40;
    count_events(target - event_count[0]);
    check_counters();
    target = 65_536 + 200 + $urandom % 40;
    count_events(target - event_count[0]);
    check_counters();
    target = 1 << 24;
    count_events(target - 3 - event_count[0]);
    check_counters();
    count_events(6);
    check_counters();

    $display("seed %0d: %0d lookups answered after %0d cycles, counters read at %0d events", seed, results, latency,
             event_count[0]);
    $display("UNIT PASS");
    $finish;
  end

endmodule
