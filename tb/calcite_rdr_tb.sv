// Self-checking testbench of the registrar against the reference model's case files.
module calcite_rdr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COMMAND_DEPTH = 4096;
  localparam int TILE_DEPTH = 32 * 1024;     // 32 sets of 1024 beats
  localparam int CANDIDATE_DEPTH = 48 * 1024;
  localparam int CYCLE_LIMIT = 300_000;
  localparam int IDLE_LIMIT = 20_000;
  localparam int CORE_RESET_CYCLES = 16;   // minimum rst_n length in clk cycles
  localparam int AXI_RESET_CYCLES = 8;     // minimum axi_rst_n length in axi_clk cycles
  localparam int READY_SETTLE_CYCLES = 9;  // clk cycles for the core reset to reach the AXI readies
  localparam int IN_READY_RELEASE = 4;     // clk cycles from an rst_n release to in_ready
  localparam int IN_READY_RELEASE_TEST = 2; // the same in test mode, without the synchronizer flops
  localparam int THROUGHPUT_LIMIT = 15940; // the specification's pixels per kcycle

  localparam logic [7:0] OPCODE_TILE = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [7:0] OPCODE_READ = 8'h03;
  localparam logic [7:0] OPCODE_DRAIN = 8'h04;
  localparam logic [7:0] OPCODE_RESET = 8'h05;
  localparam logic [7:0] OPCODE_IDLE = 8'h06;
  localparam logic [7:0] OPCODE_SWEEP = 8'h07;
  localparam logic [7:0] OPCODE_RANDOM = 8'h08;
  localparam logic [7:0] OPCODE_THROTTLE = 8'h09;
  localparam logic [7:0] OPCODE_BUBBLES = 8'h0A;
  localparam logic [7:0] OPCODE_BACKGROUND = 8'h0B;
  localparam logic [7:0] OPCODE_WRITE_READ = 8'h0C;
  localparam logic [7:0] OPCODE_AXI_MODE = 8'h0D;
  localparam logic [7:0] OPCODE_CANDIDATE_BASE = 8'h0E;
  localparam logic [7:0] OPCODE_END = 8'h0F;
  localparam logic [7:0] OPCODE_TEST_MODE = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h52445231;
  localparam logic [31:0] THRESH_DEFAULT = 32'h003F_0028;
  localparam logic [11:0] SWEEP_ADDRESS = 12'h114;   // THRESH_5

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic         axi_clk;
  logic         axi_rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_first;
  logic [28:0]  in_header;
  logic         out_valid;
  logic         out_ready;
  logic [63:0]  out_data;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  calcite_rdr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_first       (in_first),
    .in_header      (in_header),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CASE DATA
  logic [127:0] commands [COMMAND_DEPTH];
  logic [127:0] tile_beats [TILE_DEPTH];
  logic [63:0]  candidates [CANDIDATE_DEPTH];
  string        test_name;

  // RUN STATE
  int unsigned cycle;
  int unsigned last_activity;
  int unsigned core_reset_low;             // clk cycles with rst_n low
  int unsigned core_reset_release;         // cycle of the last rst_n release
  int unsigned core_reset_count;
  bit          check_enable;
  int unsigned lane_base [4];
  int unsigned lane_total [4];
  int unsigned lane_pointer [4];
  int unsigned received;
  int          throttle_percent;
  int          bubble_low;
  int          bubble_high;
  int          gap_modulus;                // idle cycles before each tile: 0, 1, .. modulus-1 in turn
  int          gap_count;
  bit          background_enable;
  bit          random_order;
  bit          random_ready;
  bit          random_ingress;
  string       waiting_for;

  // CLOCKS
  // axi_clk toggles on every clk rising edge, so its rising edges coincide
  // with every second clk rising edge.
  real         period_ns;
  int unsigned period_ps;
  int unsigned high_ps;
  int unsigned low_ps;

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (core_reset_low == 0) begin
        core_reset_count <= core_reset_count + 1;
      end
      core_reset_low <= core_reset_low + 1;
    end else begin
      core_reset_low <= 0;
    end
  end

  // REPORTING
  task automatic fail(input string message);
    $display("BENCH FAIL: %s (run %s, time %0t, cycle %0d)", message, test_name, $time, cycle);
    $finish;
  endtask

  function automatic string candidate_text(input logic [63:0] word);
    return $sformatf("site %06h lane %0d y %0d x %0d count %0d dies %0d sum %0d", word[63:42], word[41:40],
                     word[39:34], word[33:28], word[27:22], word[21:16], word[15:0]);
  endfunction

  // WATCHDOG
  initial begin
    forever begin
      @(posedge clk);
      if (cycle > CYCLE_LIMIT) begin
        fail("watchdog: cycle limit reached");
      end
      if (cycle - last_activity > IDLE_LIMIT) begin
        fail($sformatf("watchdog: no progress on any port for %0d cycles while %s", IDLE_LIMIT, waiting_for));
      end
    end
  end

  // INGRESS
  // The driver presents a beat at the falling edge of clk and takes it as
  // accepted when in_ready is high there, since in_ready is registered.
  typedef struct {
    int unsigned tile_set;
    int unsigned start;
    int unsigned count;
    bit          first;
    logic [28:0] header;
  } burst_t;

  burst_t      burst_queue [$];
  bit          ingress_busy;
  int unsigned beats_accepted;
  int unsigned first_accept_cycle;
  int unsigned last_accept_cycle;
  int unsigned ingress_stalls;

  initial begin
    burst_t      burst;
    int unsigned beat;
    int          bubble;
    int          gap;
    bit          active;
    in_valid = 1'b0;
    in_data = '0;
    in_first = 1'b0;
    in_header = '0;
    ingress_busy = 1'b0;
    active = 1'b0;
    beat = 0;
    bubble = 0;
    gap = 0;
    forever begin
      @(negedge clk);
      if (!active && burst_queue.size() > 0) begin
        burst = burst_queue.pop_front();
        active = 1'b1;
        beat = 0;
        bubble = (bubble_high == 0) ? 0 : bubble_low + int'($urandom % (bubble_high - bubble_low + 1));
        gap = (gap_modulus == 0) ? 0 : gap_count % gap_modulus;
        gap_count++;
      end
      ingress_busy = active || burst_queue.size() > 0;
      if (random_ingress) begin
        in_valid = ($urandom % 2) == 0;
        in_data = {$urandom, $urandom, $urandom, $urandom};
        in_first = ($urandom % 200) == 0;
        in_header = {12'h000, 10'($urandom % 3), 6'($urandom % 3), 1'($urandom % 2)};
      end else if (!active || gap > 0 || (bubble > 0 && int'($urandom % 100) < bubble)) begin
        gap = (gap > 0) ? gap - 1 : 0;
        in_valid = 1'b0;
        in_data = {$urandom, $urandom, $urandom, $urandom};
        in_first = 1'($urandom);
        in_header = 29'($urandom);
      end else begin
        in_valid = 1'b1;
        in_data = tile_beats[burst.tile_set * 1024 + (burst.start + beat) % 1024];
        in_first = burst.first && beat == 0;
        in_header = (burst.first && beat == 0) ? burst.header : 29'($urandom);
        if (!in_ready) begin
          ingress_stalls++;
        end else begin
          beats_accepted++;
          if (beats_accepted == 1) begin
            first_accept_cycle = cycle;
          end
          last_accept_cycle = cycle;
          last_activity = cycle;
          beat++;
          if (beat == burst.count) begin
            active = 1'b0;
          end
        end
      end
    end
  end

  task automatic wait_ingress_idle();
    waiting_for = $sformatf("ingress has accepted %0d beats", beats_accepted);
    do begin
      @(negedge clk);
    end while (ingress_busy || burst_queue.size() > 0 || in_valid);
  endtask

  // EGRESS
  logic        out_valid_last;
  logic        out_ready_last;
  logic [63:0] out_data_last;
  bit          out_reset_seen;

  initial begin
    out_ready = 1'b0;
    out_valid_last = 1'b0;
    out_ready_last = 1'b0;
    out_data_last = '0;
    forever begin
      @(negedge clk);
      out_ready = (throttle_percent == 0) || int'($urandom % 100) >= throttle_percent;
      if (out_valid_last && !out_ready_last && !out_reset_seen && rst_n) begin
        if (!out_valid) begin
          fail("out_valid dropped without out_ready");
        end
        if (out_data != out_data_last) begin
          fail("out_data changed while out_valid waited for out_ready");
        end
      end
      if (out_valid && out_ready) begin
        check_candidate(out_data);
      end
      out_valid_last = out_valid;
      out_ready_last = out_ready;
      out_data_last = out_data;
      out_reset_seen = !rst_n;
    end
  end

  task automatic check_candidate(input logic [63:0] word);
    int unsigned lane;
    logic [63:0] expected;
    last_activity = cycle;
    if (!check_enable) begin
      return;
    end
    lane = word[41:40];
    if (lane_pointer[lane] >= lane_total[lane]) begin
      fail($sformatf("unexpected candidate beyond the %0d expected in lane %0d: %s", lane_total[lane], lane,
                     candidate_text(word)));
    end
    expected = candidates[lane_base[lane] + lane_pointer[lane]];
    if (word !== expected) begin
      fail($sformatf("candidate %0d of lane %0d: got %s, expected %s", lane_pointer[lane], lane,
                     candidate_text(word), candidate_text(expected)));
    end
    lane_pointer[lane]++;
    received++;
  endtask

  // READY AFTER A CORE RESET
  // Every release of rst_n comes a quarter period after a rising edge of clk,
  // and in_ready must rise at the fourth edge after it, or at the second in
  // test mode, where the synchronizer is bypassed.
  initial begin
    int unsigned edges;
    int unsigned expected;
    forever begin
      @(posedge rst_n);
      expected = test_mode ? IN_READY_RELEASE_TEST : IN_READY_RELEASE;
      edges = 0;
      do begin
        @(posedge clk);
        edges++;
        @(negedge clk);
      end while (rst_n && !in_ready && edges <= expected);
      if (rst_n && edges != expected) begin
        fail($sformatf("in_ready rose %0d cycles after an rst_n release, expected %0d", edges, expected));
      end
    end
  end

  // PORT CHECKS
  // Checked at every falling edge of clk, where every output has settled.
  initial begin
    forever begin
      @(negedge clk);
      if (!rst_n && in_ready) begin
        fail("in_ready high while rst_n is asserted");
      end
      if (!rst_n && out_valid) begin
        fail("out_valid high while rst_n is asserted");
      end
      if (!axi_rst_n && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        fail("AXI ready high while axi_rst_n is asserted");
      end
      if (!axi_rst_n && (s_axil_bvalid || s_axil_rvalid || s_axil_bresp != 2'b00 || s_axil_rresp != 2'b00)) begin
        fail("AXI response output high while axi_rst_n is asserted");
      end
      if (core_reset_low >= READY_SETTLE_CYCLES && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        fail("AXI ready high while the core is in reset");
      end
    end
  end

  // AXI POINTS
  // AXI inputs change, and outputs are sampled, at the falling edge of clk
  // inside the low phase of axi_clk, half a clk period before its rising edge.
  task automatic axi_point();
    do begin
      @(negedge clk);
    end while (axi_clk);
  endtask

  // AXI MASTER
  bit          access_request;
  bit          access_late_data;            // W four points after AW and AR
  bit          access_busy;
  bit          access_do_write;
  bit          access_do_read;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  bit          access_done;
  bit          access_aborted;
  logic [1:0]  access_bresp;
  logic [1:0]  access_rresp;
  logic [31:0] access_rdata;
  int unsigned access_write_cycle;         // last of the AW and W handshakes
  int unsigned access_read_cycle;          // AR handshake
  int unsigned access_response_cycle;      // last response handshake
  int unsigned background_count;

  task automatic run_access(input bit do_write, input bit do_read, input logic [11:0] address,
                            input logic [31:0] data, input logic [3:0] strobe, input bit delays);
    bit aw_pending;
    bit w_pending;
    bit ar_pending;
    bit b_pending;
    bit r_pending;
    int aw_delay;
    int w_delay;
    int ar_delay;
    int points;
    logic        bvalid_last;
    logic        bready_last;
    logic [1:0]  bresp_last;
    logic        rvalid_last;
    logic        rready_last;
    logic [1:0]  rresp_last;
    logic [31:0] rdata_last;
    bvalid_last = 1'b0;
    bready_last = 1'b0;
    bresp_last = 2'b00;
    rvalid_last = 1'b0;
    rready_last = 1'b0;
    rresp_last = 2'b00;
    rdata_last = '0;
    aw_pending = do_write;
    w_pending = do_write;
    ar_pending = do_read;
    b_pending = do_write;
    r_pending = do_read;
    aw_delay = delays ? int'($urandom % 4) : 0;
    w_delay = access_late_data ? 4 : delays ? int'($urandom % 4) : 0;
    ar_delay = delays ? int'($urandom % 4) : 0;
    access_aborted = 1'b0;
    access_write_cycle = 0;
    access_read_cycle = 0;
    points = 0;
    while (aw_pending || w_pending || ar_pending || b_pending || r_pending) begin
      if (!axi_rst_n) begin
        access_aborted = 1'b1;
        break;
      end
      s_axil_awvalid = aw_pending && points >= aw_delay;
      s_axil_awaddr = s_axil_awvalid ? address : 12'($urandom);
      s_axil_wvalid = w_pending && points >= w_delay;
      s_axil_wdata = s_axil_wvalid ? data : $urandom;
      s_axil_wstrb = s_axil_wvalid ? strobe : 4'($urandom);
      s_axil_arvalid = ar_pending && points >= ar_delay;
      s_axil_araddr = s_axil_arvalid ? address : 12'($urandom);
      s_axil_bready = !random_ready || ($urandom % 3) != 0;
      s_axil_rready = !random_ready || ($urandom % 3) != 0;
      if (bvalid_last && !bready_last && (!s_axil_bvalid || s_axil_bresp != bresp_last)) begin
        fail("write response changed while it waited for bready");
      end
      if (rvalid_last && !rready_last && (!s_axil_rvalid || s_axil_rresp != rresp_last || s_axil_rdata != rdata_last)) begin
        fail("read response changed while it waited for rready");
      end
      bvalid_last = s_axil_bvalid;
      bready_last = s_axil_bready;
      bresp_last = s_axil_bresp;
      rvalid_last = s_axil_rvalid;
      rready_last = s_axil_rready;
      rresp_last = s_axil_rresp;
      rdata_last = s_axil_rdata;
      if (s_axil_bvalid && !b_pending) begin
        fail("write response without a write");
      end
      if (s_axil_rvalid && !r_pending) begin
        fail("read response without a read");
      end
      if (s_axil_bvalid && (aw_pending || w_pending)) begin
        fail("write response before the write was accepted");
      end
      if (s_axil_rvalid && ar_pending) begin
        fail("read response before the read was accepted");
      end
      if (s_axil_awvalid && s_axil_awready) begin
        aw_pending = 1'b0;
        access_write_cycle = cycle;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_pending = 1'b0;
        access_write_cycle = cycle;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        ar_pending = 1'b0;
        access_read_cycle = cycle;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        b_pending = 1'b0;
        access_bresp = s_axil_bresp;
        access_response_cycle = cycle;
        last_activity = cycle;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        r_pending = 1'b0;
        access_rresp = s_axil_rresp;
        access_rdata = s_axil_rdata;
        access_response_cycle = cycle;
        last_activity = cycle;
      end
      points++;
      waiting_for = $sformatf("a register access to %03h is open", address);
      if (points > 4000) begin
        fail($sformatf("register access to %03h does not complete", address));
      end
      axi_point();
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
  endtask

  initial begin
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    access_request = 1'b0;
    access_late_data = 1'b0;
    access_busy = 1'b0;
    access_done = 1'b0;
    forever begin
      axi_point();
      if (s_axil_bvalid || s_axil_rvalid) begin
        fail("AXI response while no access is open");
      end
      if (access_request) begin
        access_request = 1'b0;
        access_busy = 1'b1;
        run_access(access_do_write, access_do_read, access_address, access_data, access_strobe, random_order);
        access_busy = 1'b0;
        access_done = 1'b1;
      end else if (background_enable && axi_rst_n && rst_n && core_reset_release + 64 < cycle) begin
        logic [11:0] address;
        int unsigned epoch;
        address = background_count[0] ? 12'h000 : 12'h0F8;
        background_count++;
        epoch = core_reset_count;
        run_access(1'b0, 1'b1, address, '0, '0, 1'b0);
        if (!access_aborted && epoch == core_reset_count && rst_n) begin
          if (address == 12'h000 && (access_rresp != 2'b00 || access_rdata != ID_VALUE)) begin
            fail($sformatf("background read of ID gave %08h response %0d", access_rdata, access_rresp));
          end
          if (address != 12'h000 && (access_rresp != 2'b10 || access_rdata != 32'h0)) begin
            fail($sformatf("background read of unmapped %03h gave %08h response %0d", address, access_rdata,
                           access_rresp));
          end
        end
      end
    end
  end

  task automatic start_access(input bit do_write, input bit do_read, input logic [11:0] address,
                              input logic [31:0] data, input logic [3:0] strobe);
    while (access_busy || access_request) begin
      @(negedge clk);
    end
    access_do_write = do_write;
    access_do_read = do_read;
    access_address = address;
    access_data = data;
    access_strobe = strobe;
    access_done = 1'b0;
    access_request = 1'b1;
  endtask

  task automatic finish_access();
    while (!access_done) begin
      @(negedge clk);
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] response, input bit check);
    start_access(1'b1, 1'b0, address, data, strobe);
    finish_access();
    if (check && !access_aborted && access_bresp != response) begin
      fail($sformatf("write of %08h to %03h: response %0d, expected %0d", data, address, access_bresp, response));
    end
  endtask

  task automatic register_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input logic [1:0] response, input bit check);
    start_access(1'b0, 1'b1, address, '0, '0);
    finish_access();
    if (check && access_rresp != response) begin
      fail($sformatf("read of %03h: response %0d, expected %0d", address, access_rresp, response));
    end
    if ((access_rdata & mask) != (expected & mask)) begin
      fail($sformatf("read of %03h: %08h, expected %08h (mask %08h)", address, access_rdata, expected, mask));
    end
  endtask

  // RESETS
  // A reset changes a quarter period after a rising edge of clk, so the
  // falling-edge samplers never see it change between their point and the edge.
  task automatic after_rising_edge();
    @(posedge clk);
    #(period_ps * 1ps / 4);
  endtask

  task automatic after_axi_rising_edge();
    do begin
      @(posedge clk);
    end while (!axi_clk);
    #(period_ps * 1ps / 4);
  endtask

  task automatic apply_reset(input int kind, input int length);
    int core_length;
    int axi_length;
    core_length = (length == 0) ? CORE_RESET_CYCLES : length;
    axi_length = (length == 0) ? AXI_RESET_CYCLES : length;
    after_axi_rising_edge();
    if (kind == 1) begin
      rst_n = 1'b0;
      random_ingress = 1'b0;
      repeat (core_length) begin
        @(posedge clk);
      end
      #(period_ps * 1ps / 4);
      rst_n = 1'b1;
      core_reset_release = cycle;
    end else if (kind == 2) begin
      axi_rst_n = 1'b0;
      repeat (2 * axi_length) begin
        @(posedge clk);
      end
      #(period_ps * 1ps / 4);
      axi_rst_n = 1'b1;
    end else begin
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      random_ingress = 1'b0;
      repeat ((core_length > 2 * axi_length) ? core_length : 2 * axi_length) begin
        @(posedge clk);
      end
      #(period_ps * 1ps / 4);
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      core_reset_release = cycle;
    end
  endtask

  // RESET SWEEP
  // Each reset meets a register access in every cycle of its transfer. The
  // access in flight must end cleanly, and one access follows in the first
  // cycle after the reset ends.
  int unsigned sweep_errors;
  int unsigned sweep_okays;

  task automatic sweep_item(input bit core, input bit write, input int offset, input logic [31:0] old_value);
    logic [31:0] pattern;
    int unsigned fall_cycle;
    int unsigned release_cycle;
    bit          responded_before;
    pattern = {10'h000, 6'(offset + 13), 6'h00, 10'(offset * 7 + 100)};
    if (core && offset < 0) begin
      // the access arrives -offset cycles into the reset
      after_rising_edge();
      fall_cycle = cycle;
      rst_n = 1'b0;
      repeat (-offset) begin
        @(posedge clk);
      end
      start_access(write, !write, write ? SWEEP_ADDRESS : 12'h000, pattern, 4'hF);
      repeat (CORE_RESET_CYCLES + offset) begin
        @(posedge clk);
      end
      #(period_ps * 1ps / 4);
      rst_n = 1'b1;
      release_cycle = cycle;
      core_reset_release = cycle;
    end else if (core) begin
      start_access(write, !write, write ? SWEEP_ADDRESS : 12'h000, pattern, 4'hF);
      while (!access_busy) begin
        @(negedge clk);
      end
      repeat (offset) begin
        @(posedge clk);
      end
      #(period_ps * 1ps / 4);
      fall_cycle = cycle;
      rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) begin
        @(posedge clk);
      end
      #(period_ps * 1ps / 4);
      rst_n = 1'b1;
      release_cycle = cycle;
      core_reset_release = cycle;
    end else begin
      start_access(write, !write, write ? SWEEP_ADDRESS : 12'h000, pattern, 4'hF);
      while (!access_busy) begin
        @(negedge clk);
      end
      repeat (offset) begin
        axi_point();
      end
      after_axi_rising_edge();
      fall_cycle = cycle;
      responded_before = access_done;
      axi_rst_n = 1'b0;
      repeat (2 * AXI_RESET_CYCLES) begin
        @(posedge clk);
      end
      #(period_ps * 1ps / 4);
      axi_rst_n = 1'b1;
      release_cycle = cycle;
    end
    finish_access();
    if (core) begin
      if (access_aborted) begin
        fail("register access aborted by a core reset");
      end
      if ((write ? access_bresp : access_rresp) == 2'b10) begin
        sweep_errors++;
      end else begin
        sweep_okays++;
      end
      $display("core reset sweep: %s at offset %2d, accepted %0d and answered %0d cycles after rst_n fell, %s",
               write ? "write" : "read ", offset,
               int'(write ? access_write_cycle : access_read_cycle) - int'(fall_cycle),
               int'(access_response_cycle) - int'(fall_cycle),
               (write ? access_bresp : access_rresp) == 2'b10 ? "SLVERR" : "OKAY");
      if (!write && access_rresp == 2'b10 && access_rdata != 32'h0) begin
        fail($sformatf("sweep read of ID at offset %0d gave %08h with SLVERR", offset, access_rdata));
      end
      if (!write && access_rresp == 2'b00 && access_rdata != ID_VALUE) begin
        fail($sformatf("sweep read of ID at offset %0d gave %08h with OKAY", offset, access_rdata));
      end
      if ((write ? access_write_cycle : access_read_cycle) < release_cycle && access_response_cycle >= release_cycle
          && (write ? access_bresp : access_rresp) != 2'b10) begin
        fail($sformatf("access in flight through a core reset (offset %0d) ended without SLVERR", offset));
      end
      if ((write ? access_write_cycle : access_read_cycle) >= release_cycle
          && (write ? access_bresp : access_rresp) != 2'b00) begin
        fail($sformatf("access accepted after the core reset (offset %0d) ended with SLVERR", offset));
      end
      register_read(SWEEP_ADDRESS, (write && access_write_cycle >= release_cycle) ? pattern : THRESH_DEFAULT,
                    32'hFFFFFFFF, 2'b00, 1'b1);
      register_write(SWEEP_ADDRESS, ~pattern, 4'hF, 2'b00, 1'b1);
      register_read(SWEEP_ADDRESS, ~pattern & 32'h003F_03FF, 32'hFFFFFFFF, 2'b00, 1'b1);
      register_write(SWEEP_ADDRESS, THRESH_DEFAULT, 4'hF, 2'b00, 1'b1);
    end else begin
      start_access(1'b0, 1'b1, SWEEP_ADDRESS, '0, '0);
      finish_access();
      if (access_rresp != 2'b00) begin
        fail($sformatf("first read after an AXI reset (offset %0d) gave SLVERR", offset));
      end
      if (write && access_rdata != pattern && access_rdata != old_value) begin
        fail($sformatf("write cut by an AXI reset (offset %0d) left %08h, neither %08h nor %08h", offset,
                       access_rdata, old_value, pattern));
      end
      if (write && responded_before && access_rdata != pattern) begin
        fail($sformatf("write answered before an AXI reset (offset %0d) was lost", offset));
      end
      if (!write && access_rdata != old_value) begin
        fail($sformatf("read after an AXI reset (offset %0d) gave %08h, expected %08h", offset, access_rdata,
                       old_value));
      end
      $display("AXI reset sweep: %s at offset %2d, %s before axi_rst_n fell, %08h read after it",
               write ? "write" : "read ", offset, responded_before ? "answered" : "open", access_rdata);
    end
    repeat (8) begin
      @(negedge clk);
    end
  endtask

  task automatic reset_sweep();
    logic [31:0] value;
    register_write(SWEEP_ADDRESS, 32'h0011_0022, 4'hF, 2'b00, 1'b1);
    value = 32'h0011_0022;
    for (int offset = 0; offset < 12; offset++) begin
      sweep_item(1'b0, 1'b1, offset, value);
      value = access_rdata;
      sweep_item(1'b0, 1'b0, offset, value);
    end
    sweep_errors = 0;
    sweep_okays = 0;
    for (int offset = -12; offset <= 10; offset++) begin
      sweep_item(1'b1, 1'b1, offset, THRESH_DEFAULT);
      sweep_item(1'b1, 1'b0, offset, THRESH_DEFAULT);
    end
    $display("reset sweep: %0d accesses ended with SLVERR and %0d with OKAY around a core reset", sweep_errors,
             sweep_okays);
    if (sweep_errors == 0) begin
      fail("no access in flight through a core reset ended with SLVERR");
    end
    apply_reset(1, 0);
  endtask

  // RANDOM START STATE
  task automatic random_traffic(input int unsigned cycles);
    int unsigned stop;
    check_enable = 1'b0;
    random_ingress = 1'b1;
    throttle_percent = 30;
    stop = cycle + cycles;
    while (cycle < stop) begin
      logic [11:0] address;
      address = ($urandom % 4 == 0) ? 12'h004 : 12'h100 + 12'(4 * ($urandom % 64));
      if ($urandom % 2 == 0) begin
        register_write(address, $urandom, 4'($urandom), 2'b00, 1'b0);
      end else begin
        register_read(address, '0, '0, 2'b00, 1'b0);
      end
    end
    throttle_percent = 0;
  endtask

  // DRAIN
  task automatic drain(input logic [127:0] command);
    int unsigned quiet;
    wait_ingress_idle();
    for (int lane = 0; lane < 4; lane++) begin
      while (lane_pointer[lane] < command[24 * lane +: 24]) begin
        waiting_for = $sformatf("lane %0d has delivered %0d of %0d candidates", lane, lane_pointer[lane],
                                command[24 * lane +: 24]);
        @(negedge clk);
      end
    end
    quiet = command[119:96];
    repeat (quiet) begin
      @(negedge clk);
    end
  endtask

  // SEQUENCER
  initial begin
    logic [127:0] command;
    logic [7:0]   opcode;
    string        path;
    bit           finished;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    for (int index = 0; index < COMMAND_DEPTH; index++) begin
      commands[index] = '0;
    end
    path = {"tests/cases/", test_name, ".cmd.hex"};
    $readmemh(path, commands);
    path = {"tests/cases/", test_name, ".tiles.hex"};
    $readmemh(path, tile_beats);
    path = {"tests/cases/", test_name, ".cand.hex"};
    $readmemh(path, candidates);
    if (commands[0][127:120] != OPCODE_CANDIDATE_BASE) begin
      fail($sformatf("no case files for run %s under tests/cases", test_name));
    end
    if (int'(commands[0][119:112]) != rdr_pkg::SEARCH_RANGE) begin
      fail($sformatf("case files were written for search range %0d but the RTL has %0d: rerun model.gen_cases",
                     commands[0][119:112], rdr_pkg::SEARCH_RANGE));
    end
    for (int index = 0; index < COMMAND_DEPTH; index++) begin
      if (commands[index][127:120] == OPCODE_END) begin
        for (int lane = 0; lane < 4; lane++) begin
          lane_total[lane] = commands[index][24 * lane +: 24];
        end
      end
    end

    cycle = 0;
    last_activity = 0;
    waiting_for = "reset";
    core_reset_low = 0;
    core_reset_release = 0;
    core_reset_count = 0;
    check_enable = 1'b1;
    received = 0;
    throttle_percent = 0;
    bubble_low = 0;
    bubble_high = 0;
    gap_modulus = 0;
    gap_count = 0;
    background_enable = 1'b0;
    background_count = 0;
    random_order = 1'b0;
    random_ready = 1'b0;
    random_ingress = 1'b0;
    beats_accepted = 0;
    ingress_stalls = 0;
    core_reset_low = 0;
    out_reset_seen = 1'b0;
    first_accept_cycle = 0;
    last_accept_cycle = 0;
    sweep_errors = 0;
    sweep_okays = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_pointer[lane] = 0;
    end

    // power-up reset of both domains at their minimum length
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (2 * CORE_RESET_CYCLES) begin
      @(posedge clk);
    end
    apply_reset(3, 0);
    repeat (4) begin
      @(negedge clk);
    end

    finished = 1'b0;
    for (int index = 0; index < COMMAND_DEPTH && !finished; index++) begin
      command = commands[index];
      waiting_for = $sformatf("command %0d (opcode %02h) runs", index, command[127:120]);
      opcode = command[127:120];
      // Register reads, idle time and an AXI reset may overlap the ingress traffic.
      if (opcode != OPCODE_TILE && opcode != OPCODE_THROTTLE && opcode != OPCODE_BUBBLES
          && opcode != OPCODE_BACKGROUND && opcode != OPCODE_READ && opcode != OPCODE_IDLE
          && !(opcode == OPCODE_RESET && command[119:118] == 2'd2)) begin
        wait_ingress_idle();
      end
      case (opcode)
        OPCODE_CANDIDATE_BASE: begin
          for (int lane = 0; lane < 4; lane++) begin
            lane_base[lane] = command[24 * lane +: 24];
          end
        end
        OPCODE_TILE: begin
          burst_t burst;
          burst.tile_set = command[119:108];
          burst.count = command[107:96];
          burst.start = command[95:84];
          burst.first = command[83];
          burst.header = command[82:54];
          burst_queue.push_back(burst);
          ingress_busy = 1'b1;
        end
        OPCODE_WRITE: begin
          register_write(command[107:96], command[95:64], command[63:60], command[59:58], command[57]);
        end
        OPCODE_READ: begin
          register_read(command[107:96], command[95:64], command[63:32], command[31:30], command[29]);
        end
        OPCODE_WRITE_READ: begin
          access_late_data = command[119];
          start_access(1'b1, 1'b1, command[107:96], command[95:64], 4'hF);
          finish_access();
          access_late_data = 1'b0;
          if (access_bresp != 2'b00 || access_rresp != 2'b00) begin
            fail("write and read offered together: error response");
          end
          if (access_read_cycle >= access_write_cycle && access_rdata != command[63:32]) begin
            fail($sformatf("read offered with a write to %03h: %08h, expected the new value %08h",
                           command[107:96], access_rdata, command[63:32]));
          end
          if (command[119] && access_read_cycle + 4 <= access_write_cycle && access_rdata != command[31:0]) begin
            fail($sformatf("read of %03h accepted while the write's data was missing: %08h, expected the old value %08h",
                           command[107:96], access_rdata, command[31:0]));
          end
          if (access_read_cycle < access_write_cycle && access_rdata != command[31:0]
              && access_rdata != command[63:32]) begin
            fail($sformatf("read accepted before a write to %03h: %08h, expected %08h or %08h",
                           command[107:96], access_rdata, command[31:0], command[63:32]));
          end
        end
        OPCODE_DRAIN: begin
          drain(command);
        end
        OPCODE_RESET: begin
          int kind;
          kind = command[119:118];
          apply_reset(kind, command[111:96]);
          if (kind != 2) begin
            check_enable = 1'b1;
            for (int lane = 0; lane < 4; lane++) begin
              lane_pointer[lane] = command[24 * lane +: 24];
            end
          end
          if (!command[117]) begin
            repeat (32) begin
              @(negedge clk);
            end
          end
        end
        OPCODE_IDLE: begin
          repeat (command[31:0]) begin
            @(negedge clk);
          end
        end
        OPCODE_SWEEP: begin
          reset_sweep();
        end
        OPCODE_RANDOM: begin
          random_traffic(command[31:0]);
        end
        OPCODE_THROTTLE: begin
          throttle_percent = command[7:0];
        end
        OPCODE_BUBBLES: begin
          bubble_low = command[15:8];
          bubble_high = command[7:0];
          gap_modulus = command[23:16];
        end
        OPCODE_BACKGROUND: begin
          background_enable = command[0];
          if (!command[0]) begin
            while (access_busy) begin
              @(negedge clk);
            end
          end
        end
        OPCODE_TEST_MODE: begin
          test_mode = command[0];
        end
        OPCODE_AXI_MODE: begin
          random_order = command[0];
          random_ready = command[1];
        end
        OPCODE_END: begin
          repeat (64) begin
            @(negedge clk);
          end
          for (int lane = 0; lane < 4; lane++) begin
            if (lane_pointer[lane] != lane_total[lane]) begin
              fail($sformatf("lane %0d delivered %0d of %0d candidates", lane, lane_pointer[lane],
                             lane_total[lane]));
            end
          end
          $display("candidates checked: %0d, beats accepted: %0d, cycles with in_ready low under a beat: %0d",
                   received, beats_accepted, ingress_stalls);
          $display("FIGURE cycles %0d", cycle);
          if (test_name == "workload") begin
            longint unsigned throughput;
            throughput = (64'd16000 * beats_accepted) / ((last_accept_cycle > first_accept_cycle)
                                                         ? (last_accept_cycle - first_accept_cycle) : 1);
            $display("FIGURE pixels_per_kcycle %0d", throughput);
            if (throughput < THROUGHPUT_LIMIT) begin
              fail($sformatf("sustained workload took %0d pixels per kcycle, below %0d", throughput,
                             THROUGHPUT_LIMIT));
            end

            // With out_ready high and candidates far slower than the merge,
            // no stall of the specification may hold a beat.
            if (ingress_stalls != 0) begin
              fail($sformatf("in_ready was low under a beat in %0d cycles of the sustained workload",
                             ingress_stalls));
            end
          end
          $display("BENCH PASS");
          finished = 1'b1;
          $finish;
        end
        default: begin
          fail($sformatf("unknown command %02h at line %0d", opcode, index));
        end
      endcase
    end
    if (!finished) begin
      fail("case file ended without an end command");
    end
  end

endmodule
