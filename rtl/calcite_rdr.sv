// Top level of the repeater-defect stack registrar with four lanes.
module calcite_rdr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic [28:0]  in_header,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  localparam int BEAT_WIDTH = 159;       // data 128, first, last, side 29

  // RESETS
  logic core_async_n;
  logic core_sync_n;
  logic axi_async_n;
  logic axi_sync_n;

  rdr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .async_n   (core_async_n),
    .sync_n    (core_sync_n)
  );

  rdr_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .test_mode (test_mode),
    .async_n   (axi_async_n),
    .sync_n    (axi_sync_n)
  );

  // Top chains are stitched after placement.
  assign scan_out[9:8] = 2'b00;

  // FRAMER
  logic         framer_valid;
  logic         framer_ready;
  logic [127:0] framer_data;
  logic         framer_first;
  logic         framer_last;
  logic [28:0]  framer_side;
  logic         lookup_valid;
  logic [5:0]   lookup_index;
  logic         result_valid;
  logic [15:0]  result_data;
  logic         tile_started;
  logic         tile_discarded;
  logic         short_tile;
  logic         long_tile;
  logic         orphan_tile;
  logic         site_open;

  rdr_ingress_framer u_framer (
    .clk             (clk),
    .rst_n           (core_sync_n),
    .async_n         (core_async_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_first        (in_first),
    .in_header       (in_header),
    .beat_valid      (framer_valid),
    .beat_ready      (framer_ready),
    .beat_data       (framer_data),
    .beat_first      (framer_first),
    .beat_last       (framer_last),
    .beat_side       (framer_side),
    .lookup_valid    (lookup_valid),
    .lookup_index    (lookup_index),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .tile_started    (tile_started),
    .tile_discarded  (tile_discarded),
    .short_tile      (short_tile),
    .long_tile       (long_tile),
    .orphan_tile     (orphan_tile),
    .site_open       (site_open)
  );

  // INGRESS STATIONS
  // Station 1 feeds lanes 0 and 1 and station 2, station 2 feeds lanes 2 and 3.
  // Each pops only when all of its consumers take the beat.
  logic                  station0_valid;
  logic                  station0_ready;
  logic [BEAT_WIDTH-1:0] station0_data;
  logic [2:0]            station1_valid;
  logic [2:0]            station1_ready;
  logic [BEAT_WIDTH-1:0] station1_data;
  logic [1:0]            station2_valid;
  logic [1:0]            station2_ready;
  logic [BEAT_WIDTH-1:0] station2_data;

  rdr_ingress_station #(
    .WIDTH     (BEAT_WIDTH),
    .CONSUMERS (1)
  ) u_station0 (
    .clk           (clk),
    .rst_n         (core_sync_n),
    .in_valid      (framer_valid),
    .in_ready      (framer_ready),
    .in_data       ({framer_data, framer_first, framer_last, framer_side}),
    .out_valid     (station0_valid),
    .out_ready     (station0_ready),
    .out_data      (station0_data)
  );

  rdr_ingress_station #(
    .WIDTH     (BEAT_WIDTH),
    .CONSUMERS (3)
  ) u_station1 (
    .clk           (clk),
    .rst_n         (core_sync_n),
    .in_valid      (station0_valid),
    .in_ready      (station0_ready),
    .in_data       (station0_data),
    .out_valid     (station1_valid),
    .out_ready     (station1_ready),
    .out_data      (station1_data)
  );

  rdr_ingress_station #(
    .WIDTH     (BEAT_WIDTH),
    .CONSUMERS (2)
  ) u_station2 (
    .clk           (clk),
    .rst_n         (core_sync_n),
    .in_valid      (station1_valid[2]),
    .in_ready      (station1_ready[2]),
    .in_data       (station1_data),
    .out_valid     (station2_valid),
    .out_ready     (station2_ready),
    .out_data      (station2_data)
  );

  // LANES
  logic [3:0]        pix_valid;
  logic [3:0]        pix_ready;
  logic [3:0][31:0]  pix_data;
  logic [3:0]        pix_first;
  logic [3:0]        pix_last;
  logic [3:0][28:0]  pix_side;
  logic [3:0]        est_valid;
  logic [3:0][7:0]   est_shift_x;
  logic [3:0][7:0]   est_shift_y;
  logic [3:0]        cand_valid;
  logic [3:0]        cand_ready;
  logic [3:0][61:0]  cand_data;

  assign pix_valid = {station2_valid, station1_valid[1:0]};
  assign station1_ready[1:0] = pix_ready[1:0];
  assign station2_ready = pix_ready[3:2];

  for (genvar lane = 0; lane < 4; lane++) begin : g_beat
    logic [BEAT_WIDTH-1:0] beat;

    assign beat = (lane < 2) ? station1_data : station2_data;
    assign pix_data[lane] = beat[31 + 32 * lane +: 32];
    assign pix_first[lane] = beat[30];
    assign pix_last[lane] = beat[29];
    assign pix_side[lane] = beat[28:0];
  end

  rdr_lane u_lane0 (
    .clk         (clk),
    .rst_n       (core_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0]),
    .pix_valid   (pix_valid[0]),
    .pix_ready   (pix_ready[0]),
    .pix_data    (pix_data[0]),
    .pix_first   (pix_first[0]),
    .pix_last    (pix_last[0]),
    .pix_header  (pix_side[0]),
    .pix_trailer (pix_side[0][16:0]),
    .est_valid   (est_valid[0]),
    .est_shift_x (est_shift_x[0]),
    .est_shift_y (est_shift_y[0]),
    .cand_valid  (cand_valid[0]),
    .cand_ready  (cand_ready[0]),
    .cand_data   (cand_data[0])
  );

  rdr_lane u_lane1 (
    .clk         (clk),
    .rst_n       (core_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .pix_valid   (pix_valid[1]),
    .pix_ready   (pix_ready[1]),
    .pix_data    (pix_data[1]),
    .pix_first   (pix_first[1]),
    .pix_last    (pix_last[1]),
    .pix_header  (pix_side[1]),
    .pix_trailer (pix_side[1][16:0]),
    .est_valid   (est_valid[1]),
    .est_shift_x (est_shift_x[1]),
    .est_shift_y (est_shift_y[1]),
    .cand_valid  (cand_valid[1]),
    .cand_ready  (cand_ready[1]),
    .cand_data   (cand_data[1])
  );

  rdr_lane u_lane2 (
    .clk         (clk),
    .rst_n       (core_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .pix_valid   (pix_valid[2]),
    .pix_ready   (pix_ready[2]),
    .pix_data    (pix_data[2]),
    .pix_first   (pix_first[2]),
    .pix_last    (pix_last[2]),
    .pix_header  (pix_side[2]),
    .pix_trailer (pix_side[2][16:0]),
    .est_valid   (est_valid[2]),
    .est_shift_x (est_shift_x[2]),
    .est_shift_y (est_shift_y[2]),
    .cand_valid  (cand_valid[2]),
    .cand_ready  (cand_ready[2]),
    .cand_data   (cand_data[2])
  );

  rdr_lane u_lane3 (
    .clk         (clk),
    .rst_n       (core_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .pix_valid   (pix_valid[3]),
    .pix_ready   (pix_ready[3]),
    .pix_data    (pix_data[3]),
    .pix_first   (pix_first[3]),
    .pix_last    (pix_last[3]),
    .pix_header  (pix_side[3]),
    .pix_trailer (pix_side[3][16:0]),
    .est_valid   (est_valid[3]),
    .est_shift_x (est_shift_x[3]),
    .est_shift_y (est_shift_y[3]),
    .cand_valid  (cand_valid[3]),
    .cand_ready  (cand_ready[3]),
    .cand_data   (cand_data[3])
  );

  // CANDIDATE MERGE
  logic candidate_sent;

  rdr_cand_merge u_merge (
    .clk            (clk),
    .rst_n          (core_sync_n),
    .async_n        (core_async_n),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_data      (cand_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .candidate_sent (candidate_sent)
  );

  // REGISTERS AND AXI4-LITE
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_strobe;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_read_data;

  rdr_regs u_regs (
    .clk                (clk),
    .rst_n              (core_sync_n),
    .scan_en            (scan_en),
    .axi_rst_n          (axi_sync_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_read_data (response_read_data),
    .lookup_valid       (lookup_valid),
    .lookup_index       (lookup_index),
    .result_valid       (result_valid),
    .result_data        (result_data),
    .tile_started       (tile_started),
    .tile_discarded     (tile_discarded),
    .short_tile         (short_tile),
    .long_tile          (long_tile),
    .orphan_tile        (orphan_tile),
    .site_open          (site_open),
    .candidate_sent     (candidate_sent),
    .est_valid          (est_valid),
    .est_shift_x        (est_shift_x),
    .est_shift_y        (est_shift_y)
  );

  rdr_axil_slave u_axil (
    .axi_clk            (axi_clk),
    .rst_n              (axi_sync_n),
    .async_n            (axi_async_n),
    .core_rst_n         (core_sync_n),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_read_data (response_read_data)
  );

endmodule
