// Round-robin merge of the four lanes' candidate streams onto the egress port.
module rdr_cand_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             async_n,

  input  logic [3:0]       cand_valid,
  output logic [3:0]       cand_ready,
  input  logic [3:0][61:0] cand_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [63:0]      out_data,

  output logic             candidate_sent
);

  // LOCAL RESETS
  // The core reset is registered again for each lane's slices and for the
  // arbiter and output, so that each reset net starts beside its flops.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // LANE SLICES
  // Every lane enters through a two-entry slice with registered valid and
  // ready. Lanes 0 and 1 sit at the far end of the spine and get a second one.
  logic [3:0]       head_valid;
  logic [3:0]       head_ready;
  logic [3:0][61:0] head_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam int STAGES = (lane < 2) ? 2 : 1;

    logic [STAGES:0]       stage_valid;
    logic [STAGES:0]       stage_ready;
    logic [STAGES:0][61:0] stage_data;
    logic                  slice_reset_n;

    always_ff @(posedge clk) begin
      slice_reset_n <= rst_n;
    end

    assign stage_valid[0] = cand_valid[lane];
    assign cand_ready[lane] = stage_ready[0];
    assign stage_data[0] = cand_data[lane];

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      logic        main_valid;
      logic [61:0] main_data;
      logic        skid_valid;
      logic [61:0] skid_data;
      logic        ready_q;
      logic        push;
      logic        pop;

      assign push = stage_valid[stage] & ready_q;
      assign pop = main_valid & stage_ready[stage + 1];

      always_ff @(posedge clk) begin
        if (!slice_reset_n) begin
          main_valid <= 1'b0;
          skid_valid <= 1'b0;
          ready_q <= 1'b0;
        end else begin
          if (!main_valid || pop) begin
            main_valid <= skid_valid | push;
            skid_valid <= 1'b0;
            ready_q <= 1'b1;
          end else if (push) begin
            skid_valid <= 1'b1;
            ready_q <= 1'b0;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!main_valid || pop) begin
          main_data <= skid_valid ? skid_data : stage_data[stage];
        end
        if (!skid_valid) begin
          skid_data <= stage_data[stage];
        end
      end

      assign stage_ready[stage] = ready_q;
      assign stage_valid[stage + 1] = main_valid;
      assign stage_data[stage + 1] = main_data;
    end

    assign head_valid[lane] = stage_valid[STAGES];
    assign stage_ready[STAGES] = head_ready[lane];
    assign head_data[lane] = stage_data[STAGES];
  end

  // ROUND-ROBIN ARBITER
  // The lane after the last one granted has first priority. The priority is
  // kept one-hot, so that each grant is a short function of registered flags
  // and the data multiplexer is an AND-OR of one-hot selects.
  logic [3:0]  priority_q;
  logic [3:0]  grant;
  logic        grant_valid;
  logic        output_ready;
  logic [63:0] push_data;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      grant[lane] = head_valid[lane]
                  & (priority_q[lane]
                     | (~head_valid[(lane + 3) % 4]
                        & (priority_q[(lane + 3) % 4]
                           | (~head_valid[(lane + 2) % 4]
                              & (priority_q[(lane + 2) % 4]
                                 | ~head_valid[(lane + 1) % 4])))));
    end
  end

  assign grant_valid = |head_valid;
  assign head_ready = grant & {4{output_ready}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_q <= 4'b0001;
    end else if (grant_valid && output_ready) begin
      priority_q <= {grant[2:0], grant[3]};
    end
  end

  // The lane number goes in above the candidate's own fields.
  always_comb begin
    push_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      push_data = push_data | ({64{grant[lane]}} & {head_data[lane][61:40], 2'(lane), head_data[lane][39:0]});
    end
  end

  // OUTPUT SLICE
  logic        push;
  logic        pop;
  logic        main_valid;
  logic [63:0] main_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        ready_q;

  assign push = grant_valid & output_ready;
  assign out_valid = main_valid & async_n;
  assign out_data = main_data;
  assign pop = out_valid & out_ready;
  assign output_ready = ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (!main_valid || pop) begin
        main_valid <= skid_valid | push;
        skid_valid <= 1'b0;
        ready_q <= 1'b1;
      end else if (push) begin
        skid_valid <= 1'b1;
        ready_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!main_valid || pop) begin
      main_data <= skid_valid ? skid_data : push_data;
    end
    if (!skid_valid) begin
      skid_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_sent <= 1'b0;
    end else begin
      candidate_sent <= pop;
    end
  end

endmodule
