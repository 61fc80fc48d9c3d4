// Reset synchronizer giving an asynchronous-assert level and a fully synchronous level.
module rdr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic async_n,
  output logic sync_n
);

  // ASYNCHRONOUS ASSERT, SYNCHRONOUS RELEASE
  logic [1:0] async_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      async_stage <= 2'b00;
    end else begin
      async_stage <= {async_stage[0], 1'b1};
    end
  end

  // SYNCHRONOUS BOTH EDGES
  logic [1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], rst_n};
  end

  // TEST BYPASS
  assign async_n = test_mode ? rst_n : async_stage[1];
  assign sync_n = test_mode ? rst_n : sync_stage[1];

endmodule
