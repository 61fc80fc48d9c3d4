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
  // The bypass is built from kit cells, so that it stays a plain AND-OR that
  // case analysis on test_mode cuts in functional mode. Synthesis otherwise
  // maps it with a consensus term that leaves rst_n reaching the logic.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_async_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional_mode),
    .B2 (async_stage[1]),
    .Y  (async_n)
  );

  AO22x1_ASAP7_75t_R u_sync_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional_mode),
    .B2 (sync_stage[1]),
    .Y  (sync_n)
  );

endmodule
