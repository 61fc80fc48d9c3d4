// Tile intake that fills the tile buffer and forms the tile projections.
module rdr_intake
  import rdr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [31:0]  pix_data,
  input  logic         pix_first,
  input  logic         pix_last,
  input  logic [28:0]  pix_header,
  input  logic [16:0]  pix_trailer,

  input  logic         buffer_phase,
  output logic         buffer_write,
  output logic [1:0]   buffer_bank,
  output logic [7:0]   buffer_address,
  output logic [63:0]  buffer_data,

  input  logic         resample_busy,
  input  logic         resample_slot,
  input  logic [5:0]   resample_row,
  input  logic         resample_done,

  output logic         tile_valid,
  output logic         tile_slot,
  output tile_info_t   tile_info,
  output logic [895:0] row_projection,
  output logic [895:0] column_projection
);

  localparam int ROW_MARGIN = SEARCH_RANGE + 2;

  // BEAT ACCEPTANCE
  logic       accept;
  logic [9:0] beat_index;                // next beat of the tile
  logic       slot;                      // slot being filled
  logic [1:0] slot_full;                 // slot holds a tile still to be resampled

  assign accept = pix_valid & pix_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
      slot       <= 1'b0;
    end else if (accept) begin
      beat_index <= beat_index + 10'd1;
      if (beat_index == 10'd1023) begin
        slot <= ~slot;
      end
    end
  end

  // POSITION RULE
  // The beat after this cycle is checked against the state of this cycle. The
  // rule only ever loosens while a beat waits for its write, so the check holds.
  logic [5:0] next_row;
  logic       next_slot;
  logic [6:0] next_row_limit;
  logic       next_allowed;

  assign next_row       = accept && beat_index[3:0] == 4'd15 ? beat_index[9:4] + 6'd1 : beat_index[9:4];
  assign next_slot      = (accept && beat_index == 10'd1023) ? ~slot : slot;
  assign next_row_limit = {1'b0, next_row} + 7'(ROW_MARGIN);
  assign next_allowed   = ~slot_full[next_slot]
                        | (resample_busy & (resample_slot == next_slot)
                           & ({1'b0, resample_row} > next_row_limit));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= next_allowed;
    end
  end

  // TILE RECORD
  logic [28:0] header;

  always_ff @(posedge clk) begin
    if (accept && pix_first) begin
      header <= pix_header;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && pix_last) begin
      tile_info <= {header, pix_trailer};
      tile_slot <= slot;
    end
  end

  // WORD ASSEMBLY
  logic [31:0] low_half;
  logic [9:0]  low_sum;
  logic        pending_valid;
  logic [63:0] pending_data;
  logic [9:0]  pending_low_sum;
  logic        pending_slot;
  logic [5:0]  pending_row;
  logic [2:0]  pending_column;           // word within the row
  logic        write_now;

  assign low_sum = 10'(low_half[7:0]) + 10'(low_half[15:8])
                 + 10'(low_half[23:16]) + 10'(low_half[31:24]);

  always_ff @(posedge clk) begin
    if (accept && !beat_index[0]) begin
      low_half <= pix_data;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && beat_index[0]) begin
      pending_data    <= {pix_data, low_half};
      pending_low_sum <= low_sum;
      pending_slot    <= slot;
      pending_row     <= beat_index[9:4];
      pending_column  <= beat_index[3:1];
    end
  end

  // The word waits at most one cycle for its write phase, and the next word
  // needs two more beats, so a single holding register never overflows.
  assign write_now = pending_valid & buffer_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (accept && beat_index[0]) begin
      pending_valid <= 1'b1;
    end else if (write_now) begin
      pending_valid <= 1'b0;
    end
  end

  assign buffer_write   = write_now;
  assign buffer_bank    = {pending_slot, pending_row[0]};
  assign buffer_address = {pending_row[5:1], pending_column};
  assign buffer_data    = pending_data;

  // COLUMN PROJECTIONS
  // Eight shared adders serve the column group of the word being written. The
  // first row of a tile restarts the sums, so the next tile needs no clear cycle.
  logic [13:0] column_sum   [64];
  logic [13:0] column_base  [8];
  logic [13:0] column_next  [8];
  logic [7:0]  column_clock;

  for (genvar n = 0; n < 8; n++) begin : g_column_adder
    assign column_base[n] = (pending_row == 6'd0) ? 14'd0 : column_sum[8 * pending_column + n];
    assign column_next[n] = column_base[n] + 14'(pending_data[8 * n +: 8]);
  end

  for (genvar g = 0; g < 8; g++) begin : g_column_group
    rdr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_now && pending_column == 3'(g)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (column_clock[g])
    );

    for (genvar n = 0; n < 8; n++) begin : g_column
      logic [13:0] sum;

      always_ff @(posedge column_clock[g]) begin
        sum <= column_next[n];
      end

      assign column_sum[8 * g + n] = sum;
      assign column_projection[14 * (8 * g + n) +: 14] = sum;
    end
  end

  // ROW PROJECTIONS
  // The row sum trails the buffer write by one cycle to keep the adder tree short.
  logic        row_stage_valid;
  logic        row_stage_start;           // first word of a row
  logic        row_stage_end;             // last word of a row
  logic        row_stage_tile_end;
  logic [5:0]  row_stage_row;
  logic [9:0]  row_stage_low_sum;
  logic [9:0]  row_stage_high_sum;
  logic [13:0] row_running;
  logic [13:0] row_total;
  logic [63:0] row_clock;
  logic [9:0]  high_sum;

  assign high_sum = 10'(pending_data[39:32]) + 10'(pending_data[47:40])
                  + 10'(pending_data[55:48]) + 10'(pending_data[63:56]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_stage_valid <= 1'b0;
    end else begin
      row_stage_valid <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      row_stage_start    <= pending_column == 3'd0;
      row_stage_end      <= pending_column == 3'd7;
      row_stage_tile_end <= pending_column == 3'd7 && pending_row == 6'd63;
      row_stage_row      <= pending_row;
      row_stage_low_sum  <= pending_low_sum;
      row_stage_high_sum <= high_sum;
    end
  end

  assign row_total = (row_stage_start ? 14'd0 : row_running)
                   + 14'(row_stage_low_sum) + 14'(row_stage_high_sum);

  always_ff @(posedge clk) begin
    if (row_stage_valid) begin
      row_running <= row_total;
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_row
    rdr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((row_stage_valid && row_stage_end && row_stage_row == 6'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clock[i])
    );

    logic [13:0] sum;

    always_ff @(posedge row_clock[i]) begin
      sum <= row_total;
    end

    assign row_projection[14 * i +: 14] = sum;
  end

  // TILE HAND-OVER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= row_stage_valid & row_stage_tile_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (tile_valid && tile_slot == 1'(s)) begin
          slot_full[s] <= 1'b1;
        end else if (resample_done && resample_slot == 1'(s)) begin
          slot_full[s] <= 1'b0;
        end
      end
    end
  end

endmodule
