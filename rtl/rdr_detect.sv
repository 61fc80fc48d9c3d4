// Die-count test and candidate queue for the last die of a site.
module rdr_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        update_valid,
  input  logic [9:0]  update_word,
  input  logic [23:0] update_count,
  input  logic [63:0] update_sum,
  input  logic        update_first,
  input  logic        update_last,
  input  logic        update_detect,
  input  logic        update_tag,
  input  logic [21:0] update_site,
  input  logic [5:0]  update_dies,
  input  logic [5:0]  update_threshold,

  output logic [5:0]  queue_free,
  output logic [1:0]  tag_busy,

  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [61:0] cand_data
);

  localparam int DEPTH = 32;

  typedef struct packed {
    logic        tag;
    logic [5:0]  y;
    logic [5:0]  x;
    logic [5:0]  count;
    logic [15:0] sum;
  } entry_t;

  typedef struct packed {
    logic [21:0] site;
    logic [5:0]  dies;
  } tile_record_t;

  // HIT TEST
  // The update stream comes from far away, so only the threshold compare
  // sits in front of the capture registers.
  logic       take;
  logic [3:0] hit;

  assign take = update_valid & update_detect;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      hit[n] = take & (update_count[6*n +: 6] >= update_threshold);
    end
  end


  // TILE RECORDS
  tile_record_t tile_record [2];
  logic [1:0]   record_clock;

  for (genvar tag = 0; tag < 2; tag++) begin : g_record
    rdr_clock_gate u_record_gate (
      .clk         (clk),
      .enable      ((take & update_first & (update_tag == tag[0])) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (record_clock[tag])
    );

    tile_record_t stored;

    always_ff @(posedge record_clock[tag]) begin
      stored.site <= update_site;
      stored.dies <= update_dies;
    end

    assign tile_record[tag] = stored;
  end

  // CAPTURE STAGE
  logic        capture_take;
  logic [3:0]  capture_hit;
  logic        capture_clock;
  logic        capture_tag;
  logic [9:0]  capture_word;
  logic [23:0] capture_count;
  logic [63:0] capture_sum;
  entry_t      capture_entry [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_take <= 1'b0;
      capture_hit <= 4'd0;
    end else begin
      capture_take <= take;
      capture_hit <= hit;
    end
  end

  rdr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_tag <= update_tag;
    capture_word <= update_word;
    capture_count <= update_count;
    capture_sum <= update_sum;
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      capture_entry[n].tag = capture_tag;
      capture_entry[n].y = capture_word[9:4];
      capture_entry[n].x = {capture_word[3:0], n[1:0]};
      capture_entry[n].count = capture_count[6*n +: 6];
      capture_entry[n].sum = capture_sum[16*n +: 16];
    end
  end

  // COMPACTION
  // Hits are packed in pixel order and rotated by the write pointer, so entry j
  // always loads from lane j mod 4 and needs no input multiplexer.
  logic [4:0]       write_pointer;
  logic [2:0]       capture_total;
  logic [1:0]       lane [4];
  entry_t           lane_entry [4];
  logic [DEPTH-1:0] write_start;
  logic [DEPTH-1:0] write_mask;

  assign capture_total = {2'b0, capture_hit[0]} + {2'b0, capture_hit[1]} + {2'b0, capture_hit[2]} + {2'b0, capture_hit[3]};

  always_comb begin
    lane[0] = write_pointer[1:0];
    lane[1] = write_pointer[1:0] + {1'b0, capture_hit[0]};
    lane[2] = write_pointer[1:0] + {1'b0, capture_hit[0]} + {1'b0, capture_hit[1]};
    lane[3] = write_pointer[1:0] + {1'b0, capture_hit[0]} + {1'b0, capture_hit[1]} + {1'b0, capture_hit[2]};
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      lane_entry[q] = '0;
      for (int n = 0; n < 4; n++) begin
        if (capture_hit[n] && lane[n] == q[1:0]) begin
          lane_entry[q] = lane_entry[q] | capture_entry[n];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      write_start[j] = (write_pointer == j[4:0]);
    end
  end

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      write_mask[j] = (write_start[j] & (capture_total > 3'd0))
                    | (write_start[(j+DEPTH-1)%DEPTH] & (capture_total > 3'd1))
                    | (write_start[(j+DEPTH-2)%DEPTH] & (capture_total > 3'd2))
                    | (write_start[(j+DEPTH-3)%DEPTH] & (capture_total > 3'd3));
    end
  end

  // QUEUE STORAGE
  entry_t           entry [DEPTH];
  logic [DEPTH-1:0] entry_clock;
  logic [DEPTH-1:0] entry_valid;

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    rdr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_mask[j] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[j])
    );

    entry_t stored;

    always_ff @(posedge entry_clock[j]) begin
      stored <= lane_entry[j%4];
    end

    assign entry[j] = stored;
  end

  // QUEUE HEAD
  logic [4:0]       read_pointer;
  logic [DEPTH-1:0] read_start;
  logic             head_valid;
  entry_t           head;
  tile_record_t     head_record;
  logic             pop;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      read_start[j] = (read_pointer == j[4:0]);
    end
  end

  assign head_valid = entry_valid[read_pointer];
  assign head = entry[read_pointer];
  assign head_record = tile_record[head.tag];
  assign pop = head_valid & (~cand_valid | cand_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
    end else begin
      entry_valid <= write_mask | (entry_valid & ~({DEPTH{pop}} & read_start));
      write_pointer <= write_pointer + {2'b0, capture_total};
      read_pointer <= read_pointer + {4'b0, pop};
    end
  end

  // OUTPUT REGISTER
  logic output_clock;
  logic output_tag;

  rdr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    cand_data <= {head_record.site, head.y, head.x, head.count, head_record.dies, head.sum};
    output_tag <= head.tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= pop | (cand_valid & ~cand_ready);
    end
  end

  // FREE ENTRIES
  // Each detecting word reserves four entries when it arrives and gives back
  // those its hits leave empty one cycle later. A pop is credited one cycle
  // late, to keep cand_ready off this path.
  logic       pop_delayed;
  logic [2:0] unused;  // reserved entries the captured word leaves empty

  assign unused = capture_take ? 3'd4 - capture_total : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_delayed <= 1'b0;
      queue_free <= 6'd32;
    end else begin
      pop_delayed <= pop;
      queue_free <= queue_free + {3'b0, unused} + {5'b0, pop_delayed} - {3'b0, take, 2'b00};
    end
  end

  // TAG STATE
  // A tag stays busy while its tile is open, or while any word or candidate
  // of it is in the capture stage, the queue or the output register.
  logic [1:0] tile_open;
  logic [1:0] queued;

  always_comb begin
    for (int tag = 0; tag < 2; tag++) begin
      queued[tag] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        queued[tag] = queued[tag] | (entry_valid[j] & (entry[j].tag == tag[0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_open <= 2'b00;
      tag_busy <= 2'b00;
    end else begin
      for (int tag = 0; tag < 2; tag++) begin
        if (take && update_tag == tag[0] && update_last) begin
          tile_open[tag] <= 1'b0;
        end else if (take && update_tag == tag[0] && update_first) begin
          tile_open[tag] <= 1'b1;
        end
        tag_busy[tag] <= tile_open[tag]
                       | (take & (update_tag == tag[0]))
                       | (capture_take & (capture_tag == tag[0]))
                       | queued[tag]
                       | (cand_valid & (output_tag == tag[0]));
      end
    end
  end

endmodule
