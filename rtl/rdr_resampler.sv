// Bilinear resampler that reads a buffered tile back at its estimated shift.
module rdr_resampler
  import rdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic        job_slot,
  input  tile_info_t  job_info,
  input  logic [7:0]  job_shift_x,
  input  logic [7:0]  job_shift_y,

  input  logic        buffer_phase,
  output logic        read_enable_even,
  output logic        read_enable_odd,
  output logic        read_slot,
  output logic [7:0]  read_address_even,
  output logic [7:0]  read_address_odd,
  input  logic [63:0] read_data_even,
  input  logic [63:0] read_data_odd,

  output logic        resample_busy,
  output logic        resample_slot,
  output logic [5:0]  resample_row,
  output logic        resample_done,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_pixels,
  output logic [9:0]  out_word,
  output logic        out_first,
  output logic        out_last,
  output tile_info_t  out_info
);

  // Whole-pixel shifts lie within -REACH..REACH-1, so an output word needs
  // pixels 8-REACH to 15+REACH of the chain of words P-1, P and P+1.
  localparam int REACH        = SEARCH_RANGE + 1;
  localparam int FIRST_PIXEL  = 8 - REACH;
  localparam int SELECT_RANGE = 2 * REACH + 4;
  localparam int SELECT_BITS  = $clog2(SELECT_RANGE);

  // JOB RECORDS
  // One record per tile between job acceptance and its last output word.
  // Two are enough because fetching runs at most three words ahead.
  logic       job_accept;
  logic       record_push;
  logic       record_pop;
  logic [1:0] record_count;
  logic       record_head;
  logic       record_tail;
  logic       record_slot [2];
  tile_info_t record_info [2];
  logic       fetch_active;
  logic       fetch_active_next;
  logic [1:0] record_count_next;
  logic       output_accept;

  assign job_accept    = job_valid & job_ready;
  assign record_push   = job_accept;
  assign output_accept = out_valid & out_ready;
  assign record_pop    = output_accept & out_last;

  assign record_count_next = record_count + 2'(record_push) - 2'(record_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= 2'd0;
      record_head  <= 1'b0;
      record_tail  <= 1'b0;
      job_ready    <= 1'b0;
    end else begin
      record_count <= record_count_next;
      if (record_push) begin
        record_tail <= ~record_tail;
      end
      if (record_pop) begin
        record_head <= ~record_head;
      end
      job_ready <= ~fetch_active_next & (record_count_next != 2'd2);
    end
  end

  // The records change once a tile, so they take a clock of their own.
  logic record_clock;

  rdr_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    if (record_push) begin
      record_slot[record_tail] <= job_slot;
      record_info[record_tail] <= job_info;
    end
  end

  // FETCH SEQUENCER
  // Reads are decided in a phase-1 cycle and held in registers for the
  // following phase-0 cycle, which is the only one in which the banks are ours.
  logic              fetch_slot;
  logic [7:0]        fetch_shift_x;
  logic [7:0]        fetch_shift_y;
  logic [7:0]        fetch_shift_x_next;
  logic [7:0]        fetch_shift_y_next;
  logic [5:0]        fetch_row;            // output row
  logic [2:0]        fetch_column;         // word within the row
  logic              fetch_issue;
  logic              landing_valid_next;
  logic signed [7:0] upper_unclamped;
  logic signed [7:0] lower_unclamped;
  logic [5:0]        upper_row;            // input row of the upper samples
  logic [5:0]        lower_row;            // input row of the lower samples
  logic [5:1]        even_row;
  logic [5:1]        odd_row;

  assign fetch_shift_x_next = job_accept ? job_shift_x : fetch_shift_x;
  assign fetch_shift_y_next = job_accept ? job_shift_y : fetch_shift_y;

  assign upper_unclamped = $signed({2'b00, fetch_row}) + 8'($signed(fetch_shift_y[7:4]));
  assign lower_unclamped = upper_unclamped + 8'sd1;
  assign upper_row = upper_unclamped < 0 ? 6'd0 : (upper_unclamped > 63 ? 6'd63 : upper_unclamped[5:0]);
  assign lower_row = lower_unclamped < 0 ? 6'd0 : (lower_unclamped > 63 ? 6'd63 : lower_unclamped[5:0]);
  assign even_row  = upper_row[0] ? lower_row[5:1] : upper_row[5:1];
  assign odd_row   = upper_row[0] ? upper_row[5:1] : lower_row[5:1];

  assign fetch_issue = buffer_phase & fetch_active & ~landing_valid_next;

  assign fetch_active_next = job_accept
                           | (fetch_active & ~(fetch_issue && fetch_row == 6'd63 && fetch_column == 3'd7));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
    end else begin
      fetch_active <= fetch_active_next;
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      fetch_slot    <= job_slot;
      fetch_shift_x <= job_shift_x;
      fetch_shift_y <= job_shift_y;
      fetch_row     <= 6'd0;
      fetch_column  <= 3'd0;
    end else if (fetch_issue) begin
      fetch_column <= fetch_column + 3'd1;
      if (fetch_column == 3'd7) begin
        fetch_row <= fetch_row + 6'd1;
      end
    end
  end

  // READ PORT
  logic read_upper_odd;
  logic read_lower_odd;
  logic arrive;
  logic arrive_upper_odd;
  logic arrive_lower_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_even <= 1'b0;
      read_enable_odd  <= 1'b0;
      arrive           <= 1'b0;
    end else begin
      read_enable_even <= fetch_issue & (~upper_row[0] | ~lower_row[0]);
      read_enable_odd  <= fetch_issue & (upper_row[0] | lower_row[0]);
      arrive           <= read_enable_even | read_enable_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      read_slot         <= fetch_slot;
      read_address_even <= {even_row, fetch_column};
      read_address_odd  <= {odd_row, fetch_column};
      read_upper_odd    <= upper_row[0];
      read_lower_odd    <= lower_row[0];
    end
  end

  always_ff @(posedge clk) begin
    arrive_upper_odd <= read_upper_odd;
    arrive_lower_odd <= read_lower_odd;
  end

  // WORD CHAIN
  // The output pair of word P uses words P-1, P and P+1 of the stream (A, B, C).
  // Arriving data go straight into C when the chain shifts, or else wait in the
  // landing register, so a read is issued only while that register is free.
  logic [63:0] arrive_upper;
  logic [63:0] arrive_lower;
  logic [8 * REACH - 1:0] chain_a_upper;    // pixels FIRST_PIXEL..7 only
  logic [8 * REACH - 1:0] chain_a_lower;
  logic [63:0] chain_b_upper;
  logic [63:0] chain_b_lower;
  logic [63:0] chain_c_upper;
  logic [63:0] chain_c_lower;
  logic [63:0] landing_upper;
  logic [63:0] landing_lower;
  logic        chain_b_valid;
  logic        chain_c_valid;
  logic        landing_valid;
  logic        chain_shift;
  logic        chain_c_open;
  logic        source_valid;
  logic        take_source;
  logic        landing_load;
  logic        consume;
  logic        chain_clock;
  logic        chain_c_clock;
  logic        landing_clock;

  assign arrive_upper = arrive_upper_odd ? read_data_odd : read_data_even;
  assign arrive_lower = arrive_lower_odd ? read_data_odd : read_data_even;

  assign chain_shift  = consume | (~chain_b_valid & chain_c_valid);
  assign chain_c_open = chain_shift | ~chain_c_valid;
  assign source_valid = landing_valid | arrive;
  assign take_source  = chain_c_open & source_valid;
  assign landing_load = arrive & (landing_valid | ~take_source);

  assign landing_valid_next = take_source ? (landing_valid & arrive) : (landing_valid | arrive);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_b_valid <= 1'b0;
      chain_c_valid <= 1'b0;
      landing_valid <= 1'b0;
    end else begin
      if (chain_shift) begin
        chain_b_valid <= chain_c_valid;
      end
      if (chain_c_open) begin
        chain_c_valid <= source_valid;
      end
      landing_valid <= landing_valid_next;
    end
  end

  rdr_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_shift || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (chain_clock)
  );

  rdr_clock_gate u_chain_c_gate (
    .clk         (clk),
    .enable      (take_source || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (chain_c_clock)
  );

  rdr_clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (landing_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (landing_clock)
  );

  always_ff @(posedge chain_clock) begin
    chain_a_upper <= chain_b_upper[63:8 * FIRST_PIXEL];
    chain_a_lower <= chain_b_lower[63:8 * FIRST_PIXEL];
    chain_b_upper <= chain_c_upper;
    chain_b_lower <= chain_c_lower;
  end

  always_ff @(posedge chain_c_clock) begin
    chain_c_upper <= landing_valid ? landing_upper : arrive_upper;
    chain_c_lower <= landing_valid ? landing_lower : arrive_lower;
  end

  always_ff @(posedge landing_clock) begin
    landing_upper <= arrive_upper;
    landing_lower <= arrive_lower;
  end

  // OUTPUT WORD SEQUENCE
  // An output pair starts only in a phase-0 cycle, so that the read issued in
  // that cycle lands exactly when the pair ends and the chain shifts.
  logic       advance;
  logic       issue;
  logic       issue_allowed;
  logic [9:0] issue_word;                   // {row, pair, half}
  logic [9:0] issue_word_next;
  logic       last_pair;
  logic [7:0] issue_shift_x;
  logic [7:0] issue_shift_y;
  logic [7:0] issue_shift_x_next;
  logic [7:0] issue_shift_y_next;
  logic [SELECT_BITS - 1:0] column_select [5];

  assign last_pair     = issue_word[9:1] == 9'h1ff;
  assign issue_allowed = chain_b_valid & (chain_c_valid | last_pair) & (issue_word[0] | ~buffer_phase);
  assign issue         = advance & issue_allowed;
  assign consume       = issue & issue_word[0];

  assign issue_word_next    = issue ? issue_word + 10'd1 : issue_word;
  assign issue_shift_x_next = (issue_word_next == 10'd0) ? fetch_shift_x_next : issue_shift_x;
  assign issue_shift_y_next = (issue_word_next == 10'd0) ? fetch_shift_y_next : issue_shift_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_word <= 10'd0;
    end else begin
      issue_word <= issue_word_next;
    end
  end

  // Column selects for the next word, as offsets into the chain pixels that
  // each output column can use, with edge replication at the row ends.
  logic [5:0] select_base;
  logic       next_pair_first;
  logic       next_pair_last;

  assign select_base     = 6'(REACH) + 6'($signed(issue_shift_x_next[7:4])) + (issue_word_next[0] ? 6'd4 : 6'd0);
  assign next_pair_first = issue_word_next[3:1] == 3'd0;
  assign next_pair_last  = issue_word_next[3:1] == 3'd7;

  always_ff @(posedge clk) begin
    issue_shift_x <= issue_shift_x_next;
    issue_shift_y <= issue_shift_y_next;
    for (int j = 0; j < 5; j++) begin
      if (next_pair_first && int'(select_base) < REACH - j) begin
        column_select[j] <= SELECT_BITS'(REACH - j);
      end else if (next_pair_last && int'(select_base) > REACH + 7 - j) begin
        column_select[j] <= SELECT_BITS'(REACH + 7 - j);
      end else begin
        column_select[j] <= SELECT_BITS'(select_base);
      end
    end
  end

  // PIPELINE
  logic       pipeline_clock;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;
  logic [7:0] chain_upper [24];
  logic [7:0] chain_lower [24];
  logic [7:0] pick_upper  [5];
  logic [7:0] pick_lower  [5];

  logic       pipeline_busy;

  assign advance       = ~out_valid | out_ready;
  assign pipeline_busy = issue_allowed | stage1_valid | stage2_valid | stage3_valid | out_valid;

  rdr_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      ((advance && pipeline_busy) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clock)
  );

  for (genvar p = 0; p < 8; p++) begin : g_chain_pixel
    if (p >= FIRST_PIXEL) begin : g_a
      assign chain_upper[p] = chain_a_upper[8 * (p - FIRST_PIXEL) +: 8];
      assign chain_lower[p] = chain_a_lower[8 * (p - FIRST_PIXEL) +: 8];
    end else begin : g_a_unused
      assign chain_upper[p] = 8'd0;
      assign chain_lower[p] = 8'd0;
    end
    assign chain_upper[8 + p]  = chain_b_upper[8 * p +: 8];
    assign chain_lower[8 + p]  = chain_b_lower[8 * p +: 8];
    assign chain_upper[16 + p] = chain_c_upper[8 * p +: 8];
    assign chain_lower[16 + p] = chain_c_lower[8 * p +: 8];
  end

  for (genvar j = 0; j < 5; j++) begin : g_pick
    assign pick_upper[j] = chain_upper[FIRST_PIXEL + j + 32'(column_select[j])];
    assign pick_lower[j] = chain_lower[FIRST_PIXEL + j + 32'(column_select[j])];
  end

  // column pick and vertical difference
  logic [7:0]        stage1_upper [5];
  logic signed [8:0] stage1_delta [5];
  logic [3:0]        stage1_fraction_y;
  logic [3:0]        stage1_fraction_x;

  // vertical interpolation, 16 times the sample
  logic [11:0]       stage2_column [5];
  logic [3:0]        stage2_fraction_x;

  // horizontal difference
  logic [11:0]       stage3_left  [4];
  logic signed [12:0] stage3_delta [4];
  logic [3:0]        stage3_fraction_x;

  logic signed [13:0] vertical_sum [5];
  logic signed [17:0] horizontal_sum [4];
  logic [31:0]        pixels_next;

  for (genvar j = 0; j < 5; j++) begin : g_vertical
    assign vertical_sum[j] = $signed({2'b00, stage1_upper[j], 4'b0000})
                           + $signed({10'd0, stage1_fraction_y}) * 14'(stage1_delta[j]);
  end

  for (genvar i = 0; i < 4; i++) begin : g_horizontal
    assign horizontal_sum[i] = $signed({2'b00, stage3_left[i], 4'b0000})
                             + $signed({14'd0, stage3_fraction_x}) * 18'(stage3_delta[i])
                             + 18'sd128;
    assign pixels_next[8 * i +: 8] = horizontal_sum[i][15:8];
  end

  always_ff @(posedge pipeline_clock) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      stage1_valid <= issue_allowed;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      out_valid    <= stage3_valid;
    end
  end

  always_ff @(posedge pipeline_clock) begin
    for (int j = 0; j < 5; j++) begin
      stage1_upper[j] <= pick_upper[j];
      stage1_delta[j] <= $signed({1'b0, pick_lower[j]}) - $signed({1'b0, pick_upper[j]});
      stage2_column[j] <= vertical_sum[j][11:0];
    end
    stage1_fraction_y <= issue_shift_y[3:0];
    stage1_fraction_x <= issue_shift_x[3:0];
    stage2_fraction_x <= stage1_fraction_x;
    for (int i = 0; i < 4; i++) begin
      stage3_left[i]  <= stage2_column[i];
      stage3_delta[i] <= $signed({1'b0, stage2_column[i + 1]}) - $signed({1'b0, stage2_column[i]});
    end
    stage3_fraction_x <= stage2_fraction_x;
    out_pixels        <= pixels_next;
  end

  // OUTPUT BOOKKEEPING
  // In the cycle of resample_done the finished tile is still reported, at its
  // last row, so that the position rule sees no gap before its slot is freed.
  logic [9:0] output_count_next;

  assign output_count_next = output_accept ? out_word + 10'd1 : out_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_word      <= 10'd0;
      out_first     <= 1'b1;
      out_last      <= 1'b0;
      resample_done <= 1'b0;
      resample_slot <= 1'b0;
      resample_row  <= 6'd0;
    end else begin
      out_word      <= output_count_next;
      out_first     <= output_count_next == 10'd0;
      out_last      <= output_count_next == 10'd1023;
      resample_done <= record_pop;
      if (!record_pop) begin
        resample_row <= output_count_next[9:4];
      end
      if (record_pop) begin
        resample_slot <= resample_slot;
      end else if (record_push && record_count == 2'd0) begin
        resample_slot <= job_slot;
      end else begin
        resample_slot <= record_slot[record_head];
      end
    end
  end

  assign out_info      = record_info[record_head];
  assign resample_busy = (record_count != 2'd0) | resample_done;

endmodule
