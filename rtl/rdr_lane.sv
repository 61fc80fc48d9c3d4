// One lane of the registrar, hardened as a partition.
module rdr_lane
  import rdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,
  input  logic        pix_first,
  input  logic        pix_last,
  input  logic [28:0] pix_header,
  input  logic [16:0] pix_trailer,

  output logic        est_valid,
  output logic [7:0]  est_shift_x,
  output logic [7:0]  est_shift_y,

  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [61:0] cand_data
);

  // RESET
  // The port is already synchronous to clk. It is registered once more at the
  // lane boundary, and test mode takes the port directly.
  logic reset_q;
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign lane_rst_n = test_mode ? rst_n : reset_q;

  // Chains are stitched after placement, so scan_in is read only there.
  assign scan_out = 2'b00;

  // TILE BUFFER PHASE
  // The intake writes in odd cycles and the resampler reads in even cycles.
  logic buffer_phase;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      buffer_phase <= 1'b0;
    end else begin
      buffer_phase <= ~buffer_phase;
    end
  end

  // UNIT WIRING
  logic              intake_ready;
  logic              estimate_valid;
  logic              detect_valid;
  logic              buffer_write;
  logic [1:0]        buffer_bank;
  logic [7:0]        buffer_address;
  logic [63:0]       buffer_data;
  logic              resample_busy;
  logic              resample_slot;
  logic [5:0]        resample_row;
  logic              resample_done;
  logic              tile_valid;
  logic              tile_slot;
  tile_info_t        tile_info;
  logic [895:0]      row_projection;
  logic [895:0]      column_projection;
  logic              job_valid;
  logic              job_ready;
  logic              job_slot;
  tile_info_t        job_info;
  logic [7:0]        job_shift_x;
  logic [7:0]        job_shift_y;
  logic              read_enable_even;
  logic              read_enable_odd;
  logic              read_slot;
  logic [7:0]        read_address_even;
  logic [7:0]        read_address_odd;
  logic [63:0]       read_data_even;
  logic [63:0]       read_data_odd;
  logic              sample_valid;
  logic              sample_ready;
  logic [31:0]       sample_pixels;
  logic [9:0]        sample_word;
  logic              sample_first;
  logic              sample_last;
  tile_info_t        sample_info;
  logic [5:0]        queue_free;
  logic [1:0]        tag_busy;
  logic              update_valid;
  logic [9:0]        update_word;
  logic [23:0]       update_count;
  logic [63:0]       update_sum;
  logic              update_first;
  logic              update_last;
  logic              update_detect;
  logic              update_tag;
  logic [21:0]       update_site;
  logic [5:0]        update_dies;
  logic [5:0]        update_threshold;

  // INTAKE
  rdr_intake u_intake (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .pix_valid         (pix_valid),
    .pix_ready         (intake_ready),
    .pix_data          (pix_data),
    .pix_first         (pix_first),
    .pix_last          (pix_last),
    .pix_header        (pix_header),
    .pix_trailer       (pix_trailer),
    .buffer_phase      (buffer_phase),
    .buffer_write      (buffer_write),
    .buffer_bank       (buffer_bank),
    .buffer_address    (buffer_address),
    .buffer_data       (buffer_data),
    .resample_busy     (resample_busy),
    .resample_slot     (resample_slot),
    .resample_row      (resample_row),
    .resample_done     (resample_done),
    .tile_valid        (tile_valid),
    .tile_slot         (tile_slot),
    .tile_info         (tile_info),
    .row_projection    (row_projection),
    .column_projection (column_projection)
  );

  // SHIFT ESTIMATOR
  rdr_shift_est u_shift_est (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .tile_valid        (tile_valid),
    .tile_slot         (tile_slot),
    .tile_info         (tile_info),
    .row_projection    (row_projection),
    .column_projection (column_projection),
    .busy              (),
    .est_valid         (estimate_valid),
    .est_shift_x       (est_shift_x),
    .est_shift_y       (est_shift_y),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_slot          (job_slot),
    .job_info          (job_info),
    .job_shift_x       (job_shift_x),
    .job_shift_y       (job_shift_y)
  );

  // TILE BUFFER BANKS
  // Bank index is {slot, row parity}. The resampler holds read_slot from the
  // read cycle through the data cycle, so it also selects the read data.

  logic [63:0] bank_read_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_tile_bank
    logic       bank_enable;
    logic       bank_write;
    logic [7:0] bank_address;
    logic       bank_is_read;

    assign bank_is_read = (read_slot == bank[1]) && (bank[0] ? read_enable_odd : read_enable_even);
    assign bank_enable = buffer_phase ? (buffer_write && (buffer_bank == bank[1:0])) : bank_is_read;
    assign bank_write = buffer_phase;
    assign bank_address = buffer_phase ? buffer_address : (bank[0] ? read_address_odd : read_address_even);

    rdr_sram_256x64 u_tile_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (buffer_data),
      .read_data  (bank_read_data[bank])
    );
  end

  assign read_data_even = read_slot ? bank_read_data[2] : bank_read_data[0];
  assign read_data_odd = read_slot ? bank_read_data[3] : bank_read_data[1];

  // RESAMPLER
  rdr_resampler u_resampler (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_slot          (job_slot),
    .job_info          (job_info),
    .job_shift_x       (job_shift_x),
    .job_shift_y       (job_shift_y),
    .buffer_phase      (buffer_phase),
    .read_enable_even  (read_enable_even),
    .read_enable_odd   (read_enable_odd),
    .read_slot         (read_slot),
    .read_address_even (read_address_even),
    .read_address_odd  (read_address_odd),
    .read_data_even    (read_data_even),
    .read_data_odd     (read_data_odd),
    .resample_busy     (resample_busy),
    .resample_slot     (resample_slot),
    .resample_row      (resample_row),
    .resample_done     (resample_done),
    .out_valid         (sample_valid),
    .out_ready         (sample_ready),
    .out_pixels        (sample_pixels),
    .out_word          (sample_word),
    .out_first         (sample_first),
    .out_last          (sample_last),
    .out_info          (sample_info)
  );

  // STACK UPDATE
  rdr_stack_update u_stack_update (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .in_valid         (sample_valid),
    .in_ready         (sample_ready),
    .in_pixels        (sample_pixels),
    .in_word          (sample_word),
    .in_first         (sample_first),
    .in_last          (sample_last),
    .in_info          (sample_info),
    .queue_free       (queue_free),
    .tag_busy         (tag_busy),
    .update_valid     (update_valid),
    .update_word      (update_word),
    .update_count     (update_count),
    .update_sum       (update_sum),
    .update_first     (update_first),
    .update_last      (update_last),
    .update_detect    (update_detect),
    .update_tag       (update_tag),
    .update_site      (update_site),
    .update_dies      (update_dies),
    .update_threshold (update_threshold)
  );

  // DETECTION
  rdr_detect u_detect (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .update_valid     (update_valid),
    .update_word      (update_word),
    .update_count     (update_count),
    .update_sum       (update_sum),
    .update_first     (update_first),
    .update_last      (update_last),
    .update_detect    (update_detect),
    .update_tag       (update_tag),
    .update_site      (update_site),
    .update_dies      (update_dies),
    .update_threshold (update_threshold),
    .queue_free       (queue_free),
    .tag_busy         (tag_busy),
    .cand_valid       (detect_valid),
    .cand_ready       (cand_ready),
    .cand_data        (cand_data)
  );

  // PORT HANDSHAKES
  // Registered handshakes are masked by the lane's reset, so that no port
  // offers or takes a transfer in the first cycle of a reset.
  assign pix_ready = intake_ready & lane_rst_n;
  assign est_valid = estimate_valid & lane_rst_n;
  assign cand_valid = detect_valid & lane_rst_n;

endmodule
