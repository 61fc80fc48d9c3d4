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
        if (!rst_n) begin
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
  // The search starts at the lane after the last one granted.
  logic [1:0] last_grant;
  logic       grant_valid;
  logic [1:0] grant_lane;
  logic       output_ready;

  always_comb begin
    grant_valid = 1'b0;
    grant_lane = last_grant;
    for (int offset = 4; offset >= 1; offset--) begin
      if (head_valid[2'(last_grant + offset)]) begin
        grant_valid = 1'b1;
        grant_lane = 2'(last_grant + offset);
      end
    end
  end

  always_comb begin
    head_ready = 4'b0000;
    head_ready[grant_lane] = grant_valid & output_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (grant_valid && output_ready) begin
      last_grant <= grant_lane;
    end
  end

  // OUTPUT SLICE
  // The lane number goes in above the candidate's own fields.
  logic        push;
  logic        pop;
  logic [63:0] push_data;
  logic        main_valid;
  logic [63:0] main_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        ready_q;

  assign push = grant_valid & output_ready;
  assign push_data = {head_data[grant_lane][61:40], grant_lane, head_data[grant_lane][39:0]};
  assign out_valid = main_valid & async_n;
  assign out_data = main_data;
  assign pop = out_valid & out_ready;
  assign output_ready = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
    if (!rst_n) begin
      candidate_sent <= 1'b0;
    end else begin
      candidate_sent <= pop;
    end
  end

endmodule
