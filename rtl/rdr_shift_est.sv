// Tile shift estimator that matches projections against the site reference.
module rdr_shift_est
  import rdr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tile_valid,
  input  logic         tile_slot,
  input  tile_info_t   tile_info,
  input  logic [895:0] row_projection,
  input  logic [895:0] column_projection,
  output logic         busy,

  output logic         est_valid,
  output logic [7:0]   est_shift_x,
  output logic [7:0]   est_shift_y,

  output logic         job_valid,
  input  logic         job_ready,
  output logic         job_slot,
  output tile_info_t   job_info,
  output logic [7:0]   job_shift_x,
  output logic [7:0]   job_shift_y
);

  localparam int R = SEARCH_RANGE;
  localparam int TAPS = 2 * R + 3;        // shifts -(R+1)..+(R+1)
  localparam int CENTER = R + 1;          // tap of shift 0
  localparam int TAP_BITS = $clog2(TAPS);
  localparam int TERMS = 62 - 2 * R;      // entries R+1..62-R
  localparam int LAST_SCAN = 2 * R;       // shifts -R..+R in priority order
  localparam int LAST_DIVIDE = 4;         // five quotient bits

  typedef enum logic [3:0] {
    IDLE,
    WRITE,
    READ,
    DRAIN,
    SCAN,
    SCAN_DRAIN,
    SELECT,
    DIFFERENCE,
    DENOMINATOR,
    DIVIDE,
    FRACTION,
    FINISH,
    JOB
  } state_t;

  // Position in the search order 0, -1, +1, -2, +2, ... as a tap index.
  // Taking a new minimum only when strictly lower gives the tie rules.
  function automatic logic [3:0] scan_tap(input logic [3:0] order);
    logic [3:0] distance;
    distance = (order + 4'd1) >> 1;
    if (order[0]) begin
      scan_tap = 4'(CENTER) - distance;
    end else begin
      scan_tap = 4'(CENTER) + distance;
    end
  endfunction

  // CONTROL
  state_t     state;
  logic [5:0] step;
  logic       start;
  logic       zero_shift;                 // die 0 or discarded tile
  logic       read_returned;
  logic       accumulate_valid;

  assign start = tile_valid && (state == IDLE);
  assign busy = (state != IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      zero_shift <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          if (tile_valid) begin
            zero_shift <= tile_info.discard || (tile_info.die == 6'd0);
            if (tile_info.discard) begin
              state <= FINISH;
            end else if (tile_info.die == 6'd0) begin
              state <= WRITE;
            end else begin
              state <= READ;
            end
          end
        end

        WRITE: begin
          step <= step + 6'd1;
          if (step == 6'd63) begin
            state <= FINISH;
          end
        end

        READ: begin
          step <= step + 6'd1;
          if (step == 6'(TERMS - 1)) begin
            step <= '0;
            state <= DRAIN;
          end
        end

        // last reference word still in the read and accumulate stages
        DRAIN: begin
          step <= step + 6'd1;
          if (step == 6'd1) begin
            step <= '0;
            state <= SCAN;
          end
        end

        SCAN: begin
          step <= step + 6'd1;
          if (step == 6'(LAST_SCAN)) begin
            step <= '0;
            state <= SCAN_DRAIN;
          end
        end

        SCAN_DRAIN: begin
          state <= SELECT;
        end

        SELECT: begin
          state <= DIFFERENCE;
        end

        DIFFERENCE: begin
          state <= DENOMINATOR;
        end

        DENOMINATOR: begin
          step <= '0;
          state <= DIVIDE;
        end

        DIVIDE: begin
          step <= step + 6'd1;
          if (step == 6'(LAST_DIVIDE)) begin
            step <= '0;
            state <= FRACTION;
          end
        end

        FRACTION: begin
          state <= FINISH;
        end

        FINISH: begin
          state <= JOB;
        end

        JOB: begin
          if (job_ready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // JOB HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      est_valid <= (state == FINISH);
      if (state == FINISH) begin
        job_valid <= 1'b1;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
    end
  end

  logic job_clock;

  rdr_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (job_clock)
  );

  always_ff @(posedge job_clock) begin
    if (start) begin
      job_slot <= tile_slot;
      job_info <= tile_info;
    end
  end

  assign est_shift_x = job_shift_x;
  assign est_shift_y = job_shift_y;

  // PROJECTION WINDOW
  // Entry i holds {row, column} of projection i and moves down one entry per
  // written or compared word, so fixed taps see the current word's neighbours.
  logic [27:0] window [64];
  logic        window_enable;
  logic        window_clock;

  assign window_enable = start || (state == WRITE) || accumulate_valid;

  rdr_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (start) begin
      for (int i = 0; i < 64; i++) begin
        window[i] <= {row_projection[14*i +: 14], column_projection[14*i +: 14]};
      end
    end else begin
      for (int i = 0; i < 63; i++) begin
        window[i] <= window[i + 1];
      end
    end
  end

  // REFERENCE MEMORY
  logic        reference_enable;
  logic        reference_write;
  logic [5:0]  reference_address;
  logic [27:0] reference_data;
  logic [27:0] reference_word;

  assign reference_enable = (state == WRITE) || (state == READ);
  assign reference_write = (state == WRITE);
  assign reference_address = (state == WRITE) ? step : step + 6'(CENTER);

  rdr_sram_64x28 u_reference (
    .clk        (clk),
    .enable     (reference_enable),
    .write      (reference_write),
    .address    (reference_address),
    .write_data (window[0]),
    .read_data  (reference_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_returned <= 1'b0;
      accumulate_valid <= 1'b0;
    end else begin
      read_returned <= (state == READ);
      accumulate_valid <= read_returned;
    end
  end

  always_ff @(posedge clk) begin
    if (read_returned) begin
      reference_word <= reference_data;
    end
  end

  // SEARCH ORDER
  logic       candidate_valid;
  logic       candidate_first;
  logic [3:0] candidate_tap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= (state == SCAN);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCAN) begin
      candidate_first <= (step == 6'd0);
      candidate_tap <= scan_tap(step[3:0]);
    end
  end

  // ACCUMULATOR CLOCK
  logic accumulate_enable;
  logic accumulate_clock;

  assign accumulate_enable = start || accumulate_valid;

  rdr_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clock)
  );

  // FIT CLOCK
  // The minimum search and the fit run for a few cycles a tile, from the
  // first candidate to FINISH, and their registers idle in between.
  logic fit_enable;
  logic fit_clock;

  assign fit_enable = candidate_valid || (state == SCAN) || (state == SELECT) || (state == DIFFERENCE)
                   || (state == DENOMINATOR) || (state == DIVIDE) || (state == FRACTION) || (state == FINISH);

  rdr_clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (fit_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fit_clock)
  );

  // AXES
  // Axis 0 (x) uses the column projections, axis 1 (y) the row projections.
  logic [7:0] result_shift [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis

    // sums of absolute differences
    logic [19:0] sad [TAPS];
    logic [13:0] reference_value;

    assign reference_value = reference_word[14*axis +: 14];

    // A negative difference is inverted here and completed by the carry
    // into the accumulator, so each tap needs one subtractor.
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      logic [13:0] current_value;
      logic [14:0] difference;
      logic        negative;
      logic [13:0] magnitude_less_carry;
      logic [19:0] sum;

      assign current_value = window[tap][14*axis +: 14];
      assign difference = {1'b0, current_value} - {1'b0, reference_value};
      assign negative = difference[14];
      assign magnitude_less_carry = difference[13:0] ^ {14{negative}};

      always_ff @(posedge accumulate_clock) begin
        if (start) begin
          sum <= '0;
        end else begin
          sum <= sum + 20'(magnitude_less_carry) + 20'(negative);
        end
      end

      assign sad[tap] = sum;
    end

    // minimum search
    logic [19:0] candidate_sad;
    logic [19:0] best_sad;
    logic [3:0]  best_tap;

    always_ff @(posedge fit_clock) begin
      if (state == SCAN) begin
        candidate_sad <= sad[TAP_BITS'(scan_tap(step[3:0]))];
      end
    end

    always_ff @(posedge fit_clock) begin
      if (candidate_valid && (candidate_first || (candidate_sad < best_sad))) begin
        best_sad <= candidate_sad;
        best_tap <= candidate_tap;
      end
    end

    // neighbours of the minimum
    logic [19:0] left_sad;
    logic [19:0] right_sad;

    always_ff @(posedge fit_clock) begin
      if (state == SELECT) begin
        left_sad <= sad[TAP_BITS'(best_tap - 4'd1)];
        right_sad <= sad[TAP_BITS'(best_tap + 4'd1)];
      end
    end

    // fit terms
    logic [20:0] left_rise;               // A - B, two's complement
    logic [20:0] right_rise;              // C - B, two's complement
    logic [20:0] left_minus_right;
    logic [19:0] right_minus_left;
    logic        numerator_negative;
    logic [19:0] numerator_magnitude;

    assign left_minus_right = {1'b0, left_sad} - {1'b0, right_sad};
    assign right_minus_left = right_sad - left_sad;

    always_ff @(posedge fit_clock) begin
      if (state == DIFFERENCE) begin
        left_rise <= {1'b0, left_sad} - {1'b0, best_sad};
        right_rise <= {1'b0, right_sad} - {1'b0, best_sad};
        numerator_negative <= left_minus_right[20];
        numerator_magnitude <= left_minus_right[20] ? right_minus_left : left_minus_right[19:0];
      end
    end

    // Both rises are non-negative whenever no edge rule applies, so the
    // denominator is taken as unsigned and only used in that case.
    logic [20:0] denominator;
    logic        denominator_zero;
    logic        plus_edge;
    logic        minus_edge;
    logic [21:0] remainder;
    logic [4:0]  quotient;
    logic [20:0] denominator_sum;

    assign denominator_sum = left_rise + right_rise;

    // divider
    logic [21:0] trial;
    logic [22:0] trial_difference;

    assign trial = (step == 6'd0) ? remainder : {remainder[20:0], 1'b0};
    assign trial_difference = {1'b0, trial} - {2'b00, denominator};

    always_ff @(posedge fit_clock) begin
      if (state == DENOMINATOR) begin
        denominator <= denominator_sum;
        denominator_zero <= (denominator_sum == 21'd0);
        plus_edge <= (best_tap == 4'(2 * R + 1)) && right_rise[20];
        minus_edge <= (best_tap == 4'd1) && left_rise[20];
        remainder <= {2'b00, numerator_magnitude};
        quotient <= '0;
      end else if (state == DIVIDE) begin
        quotient <= {quotient[3:0], !trial_difference[22]};
        remainder <= trial_difference[22] ? trial : trial_difference[21:0];
      end
    end

    // fraction
    logic [4:0] rounded;
    logic [3:0] magnitude;
    logic [4:0] fraction;                 // two's complement, -8..+8

    assign rounded = (quotient + 5'd1) >> 1;
    assign magnitude = (rounded > 5'd8) ? 4'd8 : rounded[3:0];

    always_ff @(posedge fit_clock) begin
      if (state == FRACTION) begin
        if (plus_edge) begin
          fraction <= 5'd8;
        end else if (minus_edge) begin
          fraction <= 5'd0 - 5'd8;
        end else if (denominator_zero) begin
          fraction <= 5'd0;
        end else if (numerator_negative) begin
          fraction <= 5'd0 - {1'b0, magnitude};
        end else begin
          fraction <= {1'b0, magnitude};
        end
      end
    end

    // shift in sixteenths
    logic [7:0] whole;
    logic [7:0] shift;

    assign whole = {4'(best_tap - 4'(CENTER)), 4'b0000};

    always_ff @(posedge fit_clock) begin
      if (state == FINISH) begin
        shift <= zero_shift ? 8'd0 : whole + {{3{fraction[4]}}, fraction};
      end
    end

    assign result_shift[axis] = shift;
  end

  assign job_shift_x = result_shift[0];
  assign job_shift_y = result_shift[1];

endmodule
