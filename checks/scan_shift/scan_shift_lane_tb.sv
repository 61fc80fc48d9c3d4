// Scan shift of the lane netlist through both of its chains.
module scan_shift_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  scan_shift_driver #(
    .CHAINS (2)
  ) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional inputs stay unknown, since shifting must not depend on them.
  rdr_lane dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .pix_valid   (1'bx),
    .pix_ready   (),
    .pix_data    ('x),
    .pix_first   (1'bx),
    .pix_last    (1'bx),
    .pix_header  ('x),
    .pix_trailer ('x),
    .est_valid   (),
    .est_shift_x (),
    .est_shift_y (),
    .cand_valid  (),
    .cand_ready  (1'bx),
    .cand_data   ()
  );

endmodule
