// Configuration, status and threshold registers on the core clock.
module rdr_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             axi_rst_n,          // AXI domain level, synchronized here

  input  logic             request,
  input  logic             request_write,
  input  logic [9:0]       request_address,    // word address
  input  logic [31:0]      request_write_data,
  input  logic [3:0]       request_strobe,
  output logic             acknowledge,
  output logic             response_error,
  output logic [31:0]      response_read_data,

  input  logic             lookup_valid,
  input  logic [5:0]       lookup_index,
  output logic             result_valid,
  output logic [15:0]      result_data,

  input  logic             tile_started,
  input  logic             tile_discarded,
  input  logic             short_tile,
  input  logic             long_tile,
  input  logic             orphan_tile,
  input  logic             site_open,
  input  logic             candidate_sent,

  input  logic [3:0]       est_valid,
  input  logic [3:0][7:0]  est_shift_x,
  input  logic [3:0][7:0]  est_shift_y
);

  localparam logic [31:0] ID_VALUE = 32'h5244_5231;
  localparam logic [9:0]  EXCEED_RESET = 10'd40;
  localparam logic [5:0]  COUNT_RESET = 6'd63;

  // LOCAL RESETS
  // The core reset is registered again here. The threshold table gets one
  // copy for every eight entries, so that no reset net has to reach more
  // than about 130 flops and eight clock gates within the cycle.
  logic       reset_n;
  logic [7:0] table_reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    table_reset_n <= {8{rst_n}};
  end

  // AXI DOMAIN RESET FLAG
  logic axi_in_reset;

  rdr_sync_bit u_axi_in_reset (
    .clk      (clk),
    .rst_n    (reset_n),
    .data_in  (~axi_rst_n),
    .data_out (axi_in_reset)
  );

  // ACCESS PIPELINE
  // The requester holds its lines while request is high. The access is taken
  // into local registers, carried out one cycle later, and acknowledged with
  // its response in the cycle after that, so the read multiplexers get a full
  // cycle of their own.
  logic        start;
  logic        access_q;
  logic        respond_q;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_write_data;
  logic [3:0]  access_strobe;

  assign start = request & ~acknowledge & ~access_q & ~respond_q & ~axi_in_reset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_q <= 1'b0;
      respond_q <= 1'b0;
    end else begin
      access_q <= start;
      respond_q <= access_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= request_write;
      access_address <= request_address;
      access_write_data <= request_write_data;
      access_strobe <= request_strobe;
    end
  end

  // ADDRESS DECODE
  logic       write_access;
  logic       hit_id;
  logic       hit_status;
  logic       hit_tiles;
  logic       hit_discards;
  logic       hit_candidates;
  logic       hit_shift;
  logic       hit_threshold;
  logic       mapped;
  logic [5:0] threshold_select;

  assign write_access = access_q & access_write;

  assign hit_id = access_address == 10'h000;
  assign hit_status = access_address == 10'h001;
  assign hit_tiles = access_address == 10'h002;
  assign hit_discards = access_address == 10'h003;
  assign hit_candidates = access_address == 10'h004;
  assign hit_shift = access_address[9:2] == 8'h02;
  assign hit_threshold = access_address[9:6] == 4'h1;
  assign threshold_select = access_address[5:0];

  assign mapped = hit_id | hit_status | hit_tiles | hit_discards | hit_candidates | hit_shift | hit_threshold;

  // THRESHOLD TABLE
  // Each entry is behind its own clock gate. The gate opens for a write to the
  // entry and for the whole reset, so the reset values reach every entry.
  logic [63:0][9:0] exceed_threshold;
  logic [63:0][5:0] count_threshold;
  logic             threshold_write;

  assign threshold_write = write_access & hit_threshold & (|access_strobe[2:0]);

  for (genvar entry = 0; entry < 64; entry++) begin : g_threshold
    logic       entry_enable;
    logic       entry_clk;
    logic [9:0] exceed_q;
    logic [5:0] count_q;

    assign entry_enable = (threshold_write & (threshold_select == entry)) | ~table_reset_n[entry / 8];

    rdr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!table_reset_n[entry / 8]) begin
        exceed_q <= EXCEED_RESET;
        count_q <= COUNT_RESET;
      end else begin
        if (access_strobe[0]) begin
          exceed_q[7:0] <= access_write_data[7:0];
        end
        if (access_strobe[1]) begin
          exceed_q[9:8] <= access_write_data[9:8];
        end
        if (access_strobe[2]) begin
          count_q <= access_write_data[21:16];
        end
      end
    end

    assign exceed_threshold[entry] = exceed_q;
    assign count_threshold[entry] = count_q;
  end

  // THRESHOLD LOOKUP
  // Input, table read and output registers, so the round trip to the framer
  // spans the spine in single-cycle hops.
  logic       lookup_valid_q;
  logic [5:0] lookup_index_q;
  logic       table_valid_q;
  logic [15:0] table_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid_q <= 1'b0;
      table_valid_q <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lookup_valid_q <= lookup_valid;
      table_valid_q <= lookup_valid_q;
      result_valid <= table_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      lookup_index_q <= lookup_index;
    end
    if (lookup_valid_q) begin
      table_data_q <= {exceed_threshold[lookup_index_q], count_threshold[lookup_index_q]};
    end
    if (table_valid_q) begin
      result_data <= table_data_q;
    end
  end

  // STATUS
  logic [2:0] sticky;
  logic [2:0] sticky_clear;

  assign sticky_clear = (write_access & hit_status & access_strobe[0]) ? access_write_data[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sticky <= 3'b000;
    end else begin
      sticky <= (sticky & ~sticky_clear) | {orphan_tile, long_tile, short_tile};
    end
  end

  // COUNTERS
  // Each counter is built from 8-bit segments. A segment steps when every
  // segment below it is all ones, which registered flags tell, so no carry
  // runs further than 8 bits in a cycle.
  logic [2:0]           count_event;
  logic [2:0][3:0][7:0] count_segment;
  logic [2:0][3:0]      segment_full;
  logic [2:0][3:0]      segment_step;
  logic [31:0]          tiles;
  logic [31:0]          discards;
  logic [31:0]          candidates;

  assign count_event = {candidate_sent, tile_discarded, tile_started};

  always_comb begin
    for (int counter = 0; counter < 3; counter++) begin
      for (int segment = 0; segment < 4; segment++) begin
        segment_step[counter][segment] = count_event[counter];
        for (int below = 0; below < segment; below++) begin
          segment_step[counter][segment] = segment_step[counter][segment] & segment_full[counter][below];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int counter = 0; counter < 3; counter++) begin
      for (int segment = 0; segment < 4; segment++) begin
        if (!reset_n) begin
          count_segment[counter][segment] <= '0;
          segment_full[counter][segment] <= 1'b0;
        end else if (segment_step[counter][segment]) begin
          count_segment[counter][segment] <= count_segment[counter][segment] + 8'd1;
          segment_full[counter][segment] <= count_segment[counter][segment] == 8'hFE;
        end
      end
    end
  end

  assign tiles = count_segment[0];
  assign discards = count_segment[1];
  assign candidates = count_segment[2];

  // SHIFT ESTIMATES
  logic [3:0][15:0] shift;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!reset_n) begin
        shift[lane] <= '0;
      end else if (est_valid[lane]) begin
        shift[lane] <= {est_shift_y[lane], est_shift_x[lane]};
      end
    end
  end

  // READ MULTIPLEXERS
  // The table and the other registers are selected apart and joined in the
  // response cycle.
  logic [31:0] register_read;
  logic [31:0] register_read_q;
  logic [15:0] threshold_read_q;
  logic        threshold_hit_q;
  logic        error_q;

  always_comb begin
    register_read = '0;
    if (hit_id) begin
      register_read = ID_VALUE;
    end
    if (hit_status) begin
      register_read = {28'd0, site_open, sticky};
    end
    if (hit_tiles) begin
      register_read = tiles;
    end
    if (hit_discards) begin
      register_read = discards;
    end
    if (hit_candidates) begin
      register_read = candidates;
    end
    if (hit_shift) begin
      register_read = {16'd0, shift[access_address[1:0]]};
    end
  end

  always_ff @(posedge clk) begin
    if (access_q) begin
      register_read_q <= access_write ? 32'd0 : register_read;
      threshold_read_q <= {count_threshold[threshold_select], exceed_threshold[threshold_select]};
      threshold_hit_q <= hit_threshold & ~access_write;
      error_q <= ~mapped;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
      response_error <= 1'b0;
      response_read_data <= '0;
    end else if (respond_q) begin
      acknowledge <= 1'b1;
      response_error <= error_q;
      response_read_data <= threshold_hit_q ? {10'd0, threshold_read_q[15:10], 6'd0, threshold_read_q[9:0]} : register_read_q;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
