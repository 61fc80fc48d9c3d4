// Four-state reset check of the top and of one lane from an unknown start state.
module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 16;   // minimum rst_n length in clk cycles
  localparam int AXI_RESET_CYCLES = 8;     // minimum axi_rst_n length in axi_clk cycles
  localparam int CYCLE_LIMIT = 12_000;
  localparam int REPORT_LIMIT = 20;

  // CLOCKS
  // axi_clk toggles on every rising edge of clk, so its rising edges coincide
  // with every second one.
  logic clk;
  logic axi_clk;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  // TOP
  logic         rst_n;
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

  // LANE ON ITS OWN
  logic         lane_rst_n;
  logic         pix_valid;
  logic         pix_ready;
  logic [31:0]  pix_data;
  logic         pix_first;
  logic         pix_last;
  logic [28:0]  pix_header;
  logic [16:0]  pix_trailer;
  logic         est_valid;
  logic [7:0]   est_shift_x;
  logic [7:0]   est_shift_y;
  logic         cand_valid;
  logic         cand_ready;
  logic [61:0]  cand_data;
  logic [1:0]   lane_scan_out;

  rdr_lane lane (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (lane_scan_out),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_first   (pix_first),
    .pix_last    (pix_last),
    .pix_header  (pix_header),
    .pix_trailer (pix_trailer),
    .est_valid   (est_valid),
    .est_shift_x (est_shift_x),
    .est_shift_y (est_shift_y),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_data   (cand_data)
  );

  // UNKNOWN CONTROL OUTPUTS
  // Ports are checked at every falling edge of clk from the second cycle of
  // reset on. The lanes inside the top are checked once rst_n is high again.
  int unsigned cycle;
  int unsigned unknown_count;
  int unsigned candidate_count;
  int unsigned lane_candidate_count;
  int unsigned estimate_count;
  bit          check_enable;

  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $display("four-state: %s is %0b at cycle %0d", name, value, cycle);
      end
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $error("four-state: cycle limit reached");
      $finish;
    end
    if (check_enable) begin
      expect_known("in_ready", in_ready);
      expect_known("out_valid", out_valid);
      expect_known("s_axil_awready", s_axil_awready);
      expect_known("s_axil_wready", s_axil_wready);
      expect_known("s_axil_bvalid", s_axil_bvalid);
      expect_known("s_axil_bresp", s_axil_bresp);
      expect_known("s_axil_arready", s_axil_arready);
      expect_known("s_axil_rvalid", s_axil_rvalid);
      expect_known("s_axil_rresp", s_axil_rresp);
      expect_known("scan_out", scan_out);
      expect_known("lane pix_ready", pix_ready);
      expect_known("lane est_valid", est_valid);
      expect_known("lane cand_valid", cand_valid);
      expect_known("lane scan_out", lane_scan_out);
      if (out_valid === 1'b1) begin
        expect_known("out_data", out_data);
      end
      if (s_axil_rvalid === 1'b1) begin
        expect_known("s_axil_rdata", s_axil_rdata);
      end
      if (cand_valid === 1'b1) begin
        expect_known("lane cand_data", cand_data);
      end
      if (est_valid === 1'b1) begin
        expect_known("lane est_shift", {est_shift_y, est_shift_x});
      end
    end
    if (check_enable && rst_n) begin
      expect_known("u_lane0 pix_ready", dut.u_lane0.pix_ready);
      expect_known("u_lane0 est_valid", dut.u_lane0.est_valid);
      expect_known("u_lane0 cand_valid", dut.u_lane0.cand_valid);
      expect_known("u_lane1 pix_ready", dut.u_lane1.pix_ready);
      expect_known("u_lane1 est_valid", dut.u_lane1.est_valid);
      expect_known("u_lane1 cand_valid", dut.u_lane1.cand_valid);
      expect_known("u_lane2 pix_ready", dut.u_lane2.pix_ready);
      expect_known("u_lane2 est_valid", dut.u_lane2.est_valid);
      expect_known("u_lane2 cand_valid", dut.u_lane2.cand_valid);
      expect_known("u_lane3 pix_ready", dut.u_lane3.pix_ready);
      expect_known("u_lane3 est_valid", dut.u_lane3.est_valid);
      expect_known("u_lane3 cand_valid", dut.u_lane3.cand_valid);
    end

    // Egress readies follow a fixed pattern, so every run is the same. A
    // transfer takes place at the next rising edge.
    out_ready = (cycle % 3) != 0;
    cand_ready = (cycle % 4) != 1;
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      candidate_count++;
    end
    if (cand_valid === 1'b1 && cand_ready === 1'b1) begin
      lane_candidate_count++;
    end
    if (est_valid === 1'b1) begin
      estimate_count++;
    end
  end

  // PIXELS
  // Die 0 is a smooth ramp and die 1 adds spikes, which a count threshold of
  // 1 turns into candidates.
  function automatic logic [7:0] pixel(input int lane_index, input int die, input int y, input int x);
    int value;
    value = 40 + 2 * x + y + 7 * lane_index;
    if (die > 0 && (y % 16) == 5 && (x % 16) == 9) begin
      value += 90;
    end
    return 8'(value);
  endfunction

  function automatic logic [31:0] lane_word(input int lane_index, input int die, input int beat);
    logic [31:0] word;
    for (int n = 0; n < 4; n++) begin
      word[8 * n +: 8] = pixel(lane_index, die, beat / 16, 4 * (beat % 16) + n);
    end
    return word;
  endfunction

  // Top ingress: a beat is presented at a falling edge and taken when
  // in_ready is high there.
  task automatic send_top_tile(input int die, input bit last_die);
    int beat;
    beat = 0;
    while (beat < 1024) begin
      @(negedge clk);
      in_valid = 1'b1;
      for (int k = 0; k < 4; k++) begin
        in_data[32 * k +: 32] = lane_word(k, die, beat);
      end
      in_first = beat == 0;
      in_header = (beat == 0) ? {22'h0005A, 6'(die), last_die} : 'x;
      if (in_ready === 1'b1) begin
        beat++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_data = 'x;
    in_first = 'x;
    in_header = 'x;
  endtask

  // Lane ingress: header with the first beat, trailer with the last.
  task automatic send_lane_tile(input int die, input bit last_die);
    int beat;
    beat = 0;
    while (beat < 1024) begin
      @(negedge clk);
      pix_valid = 1'b1;
      pix_data = lane_word(0, die, beat);
      pix_first = beat == 0;
      pix_last = beat == 1023;
      pix_header = (beat == 0) ? {22'h0005A, 6'(die), last_die} : 'x;
      pix_trailer = (beat == 1023) ? {1'b0, 10'd40, 6'd1} : 'x;
      if (pix_ready === 1'b1) begin
        beat++;
      end
    end
    @(negedge clk);
    pix_valid = 1'b0;
    pix_data = 'x;
    pix_first = 'x;
    pix_last = 'x;
    pix_header = 'x;
    pix_trailer = 'x;
  endtask

  // REGISTER ACCESS
  // AXI inputs change at a falling edge of clk in the low phase of axi_clk.
  task automatic axi_point();
    do begin
      @(negedge clk);
    end while (axi_clk);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    int points;
    aw_done = 1'b0;
    w_done = 1'b0;
    points = 0;
    axi_point();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    while (!(aw_done && w_done)) begin
      axi_point();
      aw_done |= s_axil_awready === 1'b1;
      w_done |= s_axil_wready === 1'b1;
      s_axil_awvalid = !aw_done;
      s_axil_wvalid = !w_done;
      if (++points > 200) begin
        $error("four-state: write to %03h is not accepted", address);
        $finish;
      end
    end
    s_axil_awaddr = 'x;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    while (s_axil_bvalid !== 1'b1) begin
      axi_point();
      if (++points > 400) begin
        $error("four-state: write to %03h gets no response", address);
        $finish;
      end
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    int points;
    points = 0;
    axi_point();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    do begin
      axi_point();
      if (++points > 200) begin
        $error("four-state: read of %03h is not accepted", address);
        $finish;
      end
    end while (s_axil_arready !== 1'b1);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    while (s_axil_rvalid !== 1'b1) begin
      axi_point();
      if (++points > 400) begin
        $error("four-state: read of %03h gets no response", address);
        $finish;
      end
    end
    data = s_axil_rdata;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    cycle = 0;
    unknown_count = 0;
    candidate_count = 0;
    lane_candidate_count = 0;
    estimate_count = 0;
    check_enable = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;

    // Resets asserted from time zero with every data input unknown
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 'x;
    in_first = 'x;
    in_header = 'x;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 'x;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    s_axil_rready = 1'b1;
    out_ready = 1'b0;
    cand_ready = 1'b0;
    pix_valid = 1'b0;
    pix_data = 'x;
    pix_first = 'x;
    pix_last = 'x;
    pix_header = 'x;
    pix_trailer = 'x;

    // Both resets at their minimum length, the lane's synchronous one too
    repeat (2) begin
      @(negedge clk);
    end
    check_enable = 1'b1;
    repeat (CORE_RESET_CYCLES - 2) begin
      @(posedge clk);
    end
    #0.25;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    lane_rst_n = 1'b1;

    repeat (40) begin
      @(negedge clk);
    end
    register_read(12'h000, value);
    if (value !== 32'h52445231) begin
      $error("four-state: ID reads %h", value);
    end
    register_write(12'h108, 32'h0001_0028);

    // A site of two dies on the top and on the lane side by side
    fork
      begin
        send_top_tile(0, 1'b0);
        send_top_tile(1, 1'b1);
      end
      begin
        send_lane_tile(0, 1'b0);
        send_lane_tile(1, 1'b1);
      end
    join
    repeat (3000) begin
      @(negedge clk);
    end
    register_read(12'h010, value);
    $display("four-state: %0d candidates at the top, %0d at the lane, %0d estimates, CANDIDATES reads %h",
             candidate_count, lane_candidate_count, estimate_count, value);
    if (candidate_count == 0 || lane_candidate_count == 0) begin
      $error("four-state: no candidates came out, so the traffic did not reach the detection");
    end
    if (unknown_count > 0) begin
      $error("four-state: %0d unknown control output samples", unknown_count);
    end else begin
      $display("FOUR STATE PASS after %0d cycles", cycle);
    end
    $finish;
  end

endmodule
