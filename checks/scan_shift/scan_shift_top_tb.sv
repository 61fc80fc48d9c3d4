// Scan shift of the top netlist, with its lanes, through all ten chains.
module scan_shift_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  scan_shift_driver #(
    .CHAINS (10)
  ) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clock ports get the shift clock. Functional inputs stay unknown.
  calcite_rdr dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .axi_clk        (clk),
    .axi_rst_n      (1'b1),
    .in_valid       (1'bx),
    .in_ready       (),
    .in_data        ('x),
    .in_first       (1'bx),
    .in_header      ('x),
    .out_valid      (),
    .out_ready      (1'bx),
    .out_data       (),
    .s_axil_awvalid (1'bx),
    .s_axil_awready (),
    .s_axil_awaddr  ('x),
    .s_axil_wvalid  (1'bx),
    .s_axil_wready  (),
    .s_axil_wdata   ('x),
    .s_axil_wstrb   ('x),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'bx),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'bx),
    .s_axil_arready (),
    .s_axil_araddr  ('x),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'bx),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
