// Two-flop synchronizer for a single level.
module rdr_sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic [1:0] stage;

  // The flops read as set while their own domain is in reset, because the
  // levels carried here are in-reset flags of the other domain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= 2'b11;
    end else begin
      stage <= {stage[0], data_in};
    end
  end

  assign data_out = stage[1];

endmodule
