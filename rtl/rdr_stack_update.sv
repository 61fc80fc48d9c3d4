// Read-modify-write pipeline of the per-pixel stack over the four stack banks.
module rdr_stack_update
  import rdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_pixels,
  input  logic [9:0]  in_word,
  input  logic        in_first,
  input  logic        in_last,
  input  tile_info_t  in_info,

  input  logic [5:0]  queue_free,
  input  logic [1:0]  tag_busy,

  output logic        update_valid,
  output logic [9:0]  update_word,
  output logic [23:0] update_count,
  output logic [63:0] update_sum,
  output logic        update_first,
  output logic        update_last,
  output logic        update_detect,
  output logic        update_tag,
  output logic [21:0] update_site,
  output logic [5:0]  update_dies,
  output logic [5:0]  update_threshold
);

  typedef struct packed {
    logic [9:0] word;
    logic       write;          // not discarded
    logic       reference_die;  // die 0
    logic       detect;
    logic       first;
    logic       last;
    logic       tag;
    logic       slot;           // tile record index
  } control_t;

  typedef struct packed {
    logic [21:0] site;
    logic [5:0]  dies;
    logic [9:0]  exceed_threshold;
    logic [5:0]  count_threshold;
  } tile_record_t;

  // ACCEPT
  logic       detecting;
  logic       room;
  logic       tag_free;
  logic       accept;
  logic       hold_conflict;
  logic [2:0] in_flight;  // detecting words not yet delivered
  logic       current_slot;
  logic       current_tag;
  logic       next_slot;
  logic       next_tag;

  assign next_slot = ~current_slot;
  assign next_tag = ~current_tag;
  assign detecting = in_info.last_die & ~in_info.discard;

  // queue_free >= 4 * (1 + in_flight), compared on the upper bits
  assign room = queue_free[5:2] > {1'b0, in_flight};
  assign tag_free = ~in_first | ~tag_busy[next_tag];
  assign in_ready = (~detecting | (room & tag_free)) & ~hold_conflict;
  assign accept = in_valid & in_ready;

  control_t     accept_control;
  tile_record_t accept_record;
  logic [3:0]   read_candidate;  // presented word needs a read
  logic [3:0]   read_select;     // accepted word reads

  always_comb begin
    accept_control.word = in_word;
    accept_control.write = ~in_info.discard;
    accept_control.reference_die = (in_info.die == 6'd0);
    accept_control.detect = detecting;
    accept_control.first = in_first;
    accept_control.last = in_last;
    accept_control.tag = in_first ? next_tag : current_tag;
    accept_control.slot = in_first ? next_slot : current_slot;
  end

  always_comb begin
    accept_record.site = in_info.site;
    accept_record.dies = in_info.die + 6'd1;
    accept_record.exceed_threshold = in_info.exceed_threshold;
    accept_record.count_threshold = in_info.count_threshold;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_candidate[bank] = in_valid & ~in_info.discard & (in_info.die != 6'd0) & (in_word[1:0] == bank[1:0]);
      read_select[bank] = read_candidate[bank] & in_ready;
    end
  end

  // TILE RECORDS
  // Two records, because a tile's last words are still in the pipeline
  // when the next tile's first word is accepted.
  tile_record_t tile_record [2];
  logic [1:0]   record_clock;

  for (genvar slot = 0; slot < 2; slot++) begin : g_record
    rdr_clock_gate u_record_gate (
      .clk         (clk),
      .enable      ((accept & in_first & (next_slot == slot[0])) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (record_clock[slot])
    );

    tile_record_t stored;

    always_ff @(posedge record_clock[slot]) begin
      stored <= accept_record;
    end

    assign tile_record[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_slot <= 1'b0;
      current_tag <= 1'b0;
    end else if (accept && in_first) begin
      current_slot <= next_slot;
      current_tag <= detecting ? next_tag : current_tag;
    end
  end

  // STAGE CLOCK GATES
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;
  logic stage5_valid;
  logic buffer_load;
  logic stage1_clock;
  logic stage2_clock;
  logic stage3_clock;
  logic stage4_clock;
  logic stage5_clock;
  logic buffer_clock;

  rdr_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  rdr_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  rdr_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  rdr_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage4_clock)
  );

  rdr_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage4_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage5_clock)
  );

  rdr_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  // VALID CHAIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  // STAGE 1 (BANK ACCESS)
  control_t    stage1_control;
  logic [31:0] stage1_pixels;
  logic [3:0]  stage1_select;

  always_ff @(posedge stage1_clock) begin
    stage1_control <= accept_control;
    stage1_pixels <= in_pixels;
    stage1_select <= read_select;
  end

  // STAGE 2 (READ REGISTER)
  // Only the bank select lies between the macro outputs and this register,
  // because the farthest bank is a long wire away.
  logic [127:0] bank_read_data [4];
  logic [127:0] selected_data;
  control_t     stage2_control;
  logic [31:0]  stage2_pixels;
  logic [127:0] stage2_data;

  always_comb begin
    selected_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      selected_data = selected_data | ({128{stage1_select[bank]}} & bank_read_data[bank]);
    end
  end

  always_ff @(posedge stage2_clock) begin
    stage2_control <= stage1_control;
    stage2_pixels <= stage1_pixels;
    stage2_data <= selected_data;
  end

  // STAGE 3 (RESIDUAL)
  control_t    stage3_control;
  logic [9:0]  stage3_residual [4];
  logic [3:0]  stage3_below;  // target under the median
  logic [9:0]  stage3_median [4];
  logic [7:0]  stage3_pixel [4];
  logic [15:0] stage3_sum [4];
  logic [5:0]  stage3_count [4];

  logic [10:0] rise [4];
  logic [9:0]  fall [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      rise[n] = {1'b0, stage2_pixels[8*n +: 8], 2'b00} - {1'b0, stage2_data[32*n+22 +: 10]};
      fall[n] = stage2_data[32*n+22 +: 10] - {stage2_pixels[8*n +: 8], 2'b00};
    end
  end

  always_ff @(posedge stage3_clock) begin
    stage3_control <= stage2_control;
    for (int n = 0; n < 4; n++) begin
      stage3_below[n] <= rise[n][10];
      stage3_residual[n] <= rise[n][10] ? fall[n] : rise[n][9:0];
      stage3_median[n] <= stage2_data[32*n+22 +: 10];
      stage3_pixel[n] <= stage2_pixels[8*n +: 8];
      stage3_sum[n] <= stage2_data[32*n+6 +: 16];
      stage3_count[n] <= stage2_data[32*n +: 6];
    end
  end

  // STAGE 4 (SUM, COUNT AND MEDIAN)
  control_t    stage4_control;
  logic [16:0] stage4_total [4];
  logic [5:0]  stage4_count [4];
  logic [9:0]  stage4_median [4];

  logic [9:0]  exceed_threshold;
  logic [3:0]  exceed;
  logic [3:0]  step_up;
  logic [3:0]  step_down;
  logic [16:0] total [4];
  logic [5:0]  count_next [4];
  logic [9:0]  median_next [4];

  assign exceed_threshold = tile_record[stage3_control.slot].exceed_threshold;

  // A die-0 word was not read, so its median is forced to the pixel.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      total[n] = {1'b0, stage3_sum[n]} + {7'b0, stage3_residual[n]};
      exceed[n] = stage3_residual[n] > exceed_threshold;
      step_up[n] = ~stage3_control.reference_die & ~stage3_below[n] & (stage3_residual[n] > 10'd4);
      step_down[n] = ~stage3_control.reference_die & stage3_below[n] & (stage3_residual[n] > 10'd4);
      count_next[n] = (exceed[n] && stage3_count[n] != 6'd63) ? stage3_count[n] + 6'd1 : stage3_count[n];
      if (step_up[n]) begin
        median_next[n] = stage3_median[n] + 10'd4;
      end else if (step_down[n]) begin
        median_next[n] = stage3_median[n] - 10'd4;
      end else begin
        median_next[n] = {stage3_pixel[n], 2'b00};
      end
    end
  end

  always_ff @(posedge stage4_clock) begin
    stage4_control <= stage3_control;
    for (int n = 0; n < 4; n++) begin
      stage4_total[n] <= total[n];
      stage4_count[n] <= count_next[n];
      stage4_median[n] <= median_next[n];
    end
  end

  // STAGE 5 (WRITE-BACK REGISTER)
  control_t     stage5_control;
  logic [127:0] stage5_data;
  logic [127:0] result;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      result[32*n+22 +: 10] = stage4_median[n];
      if (stage4_control.reference_die) begin
        result[32*n+6 +: 16] = 16'd0;
        result[32*n +: 6] = 6'd0;
      end else begin
        result[32*n+6 +: 16] = stage4_total[n][16] ? 16'hffff : stage4_total[n][15:0];
        result[32*n +: 6] = stage4_count[n];
      end
    end
  end

  always_ff @(posedge stage5_clock) begin
    stage5_control <= stage4_control;
    stage5_data <= result;
  end

  // UPDATE OUTPUTS
  tile_record_t output_record;

  assign output_record = tile_record[stage5_control.slot];
  assign update_valid = stage5_valid;
  assign update_word = stage5_control.word;
  assign update_first = stage5_valid & stage5_control.first;
  assign update_last = stage5_valid & stage5_control.last;
  assign update_detect = stage5_valid & stage5_control.detect;
  assign update_tag = stage5_control.tag;
  assign update_site = output_record.site;
  assign update_dies = output_record.dies;
  assign update_threshold = output_record.count_threshold;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      update_count[6*n +: 6] = stage5_data[32*n +: 6];
      update_sum[16*n +: 16] = stage5_data[32*n+6 +: 16];
    end
  end

  // IN-FLIGHT COUNT
  logic delivered;
  logic admitted;

  assign admitted = accept & detecting;
  assign delivered = stage5_valid & stage5_control.detect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
    end else if (admitted && !delivered) begin
      in_flight <= in_flight + 3'd1;
    end else if (delivered && !admitted) begin
      in_flight <= in_flight - 3'd1;
    end
  end

  // WRITE SCHEDULE
  // A write-back yields to the presented word's read on its bank and waits one
  // cycle in the buffer. One word is enough because words arrive in increasing
  // order, so in the next cycle the read and the write-back due both belong to
  // the next bank.
  logic [3:0]   writeback_select;
  logic [3:0]   buffer_select;
  logic [3:0]   buffer_hit;
  logic         buffer_valid;
  logic [7:0]   buffer_address;
  logic [127:0] buffer_data;
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_address [4];
  logic [127:0] bank_write_data [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      writeback_select[bank] = stage5_valid & stage5_control.write & (stage5_control.word[1:0] == bank[1:0]);
    end
  end

  assign buffer_load = |(writeback_select & read_candidate);
  assign buffer_hit = {4{buffer_valid}} & buffer_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      hold_conflict <= 1'b0;
    end else begin
      buffer_valid <= buffer_load;
      // The write also yields to a refused read, which keeps in_ready off the
      // bank address. That word is held on the buffered bank, so refuse it once more.
      hold_conflict <= buffer_load & ~accept;
    end
  end

  always_ff @(posedge buffer_clock) begin
    buffer_select <= writeback_select;
    buffer_address <= stage5_control.word[9:2];
    buffer_data <= stage5_data;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank] = read_select[bank] | buffer_hit[bank] | (writeback_select[bank] & ~read_candidate[bank]);
      bank_write[bank] = buffer_hit[bank] | ~read_candidate[bank];
      if (buffer_hit[bank]) begin
        bank_address[bank] = buffer_address;
      end else if (read_candidate[bank]) begin
        bank_address[bank] = in_word[9:2];
      end else begin
        bank_address[bank] = stage5_control.word[9:2];
      end
      bank_write_data[bank] = buffer_hit[bank] ? buffer_data : stage5_data;
    end
  end

  // STACK BANKS
  rdr_sram_256x128 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  rdr_sram_256x128 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  rdr_sram_256x128 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  rdr_sram_256x128 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

endmodule
