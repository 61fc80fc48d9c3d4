// Tile framing, site validity and threshold lookup at the ingress port.
module rdr_ingress_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         async_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic [28:0]  in_header,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         beat_first,
  output logic         beat_last,
  output logic [28:0]  beat_side,        // header with the first beat, trailer with the last

  output logic         lookup_valid,
  output logic [5:0]   lookup_index,
  input  logic         result_valid,
  input  logic [15:0]  result_data,

  output logic         tile_started,
  output logic         tile_discarded,
  output logic         short_tile,
  output logic         long_tile,
  output logic         orphan_tile,
  output logic         site_open
);

  localparam logic [9:0] LAST_BEAT = 10'd1023;
  localparam int PORT_WIDTH = 158;       // data 128, first, header 29

  // LOCAL RESET
  // The core reset is registered again beside the framer, so that its reset
  // net starts from a flop in this region. The port slice does the same.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // PORT SLICE
  // The port lands in a register slice, so the framing decisions below start
  // from registers and in_valid reaches only the slice's own valid flags.
  logic                  port_ready;
  logic                  head_valid;
  logic                  head_ready;
  logic [PORT_WIDTH-1:0] head;
  logic [127:0]          head_data;
  logic                  head_first;
  logic [28:0]           head_header;

  rdr_ingress_station #(
    .WIDTH     (PORT_WIDTH),
    .CONSUMERS (1)
  ) u_port_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid & in_ready),
    .in_ready  (port_ready),
    .in_data   ({in_data, in_first, in_header}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head)
  );

  assign in_ready = port_ready & async_n;
  assign head_data = head[157:30];
  assign head_first = head[29];
  assign head_header = head[28:0];

  // STATE
  logic         active_q;                // a tile is open
  logic         complete_q;              // the last tile reached 1024 beats
  logic [9:0]   beat_q;                  // index of the next beat of the open tile
  logic         last_q;                  // the next beat is the last of the tile
  logic [28:0]  header_q;
  logic         discard_q;
  logic         check_q;                 // site check one cycle after the start
  logic [15:0]  threshold_q;
  logic         site_open_q;
  logic [21:0]  open_site_q;

  logic [21:0]  header_site;
  logic [5:0]   header_die;
  logic         header_last_die;

  assign header_site = header_q[28:7];
  assign header_die = header_q[6:1];
  assign header_last_die = header_q[0];

  // SITE CHECK
  // A die other than 0 is kept only while its site has a complete die 0 that
  // no discarded die 0, last die or reset has closed since.
  logic orphan;

  assign orphan = (header_die != 6'd0) & ~(site_open_q & (header_site == open_site_q));

  // FRAMING DECISIONS
  // An in_first beat that meets an open tile stays in the slice while the
  // tile is padded to its full length, and then starts the next tile.
  logic start;
  logic body_beat;
  logic pad_beat;
  logic drop;
  logic end_beat;
  logic end_discard;

  assign start = head_valid & head_first & ~active_q & beat_ready;
  assign body_beat = head_valid & ~head_first & active_q & beat_ready;
  assign pad_beat = head_valid & head_first & active_q & beat_ready;
  assign drop = head_valid & ~head_first & ~active_q;
  assign end_beat = (body_beat | pad_beat) & last_q;
  assign end_discard = discard_q | pad_beat;

  assign head_ready = start | body_beat | drop;

  // BEAT TO STATION 0
  assign beat_valid = start | body_beat | pad_beat;
  assign beat_first = ~active_q;
  assign beat_last = active_q & last_q;
  assign beat_data = (active_q & head_first) ? '0 : head_data;
  assign beat_side = active_q ? {12'd0, end_discard, threshold_q} : head_header;

  // TILE STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q <= 1'b0;
      complete_q <= 1'b0;
      beat_q <= '0;
      last_q <= 1'b0;
      discard_q <= 1'b0;
      check_q <= 1'b0;
    end else begin
      check_q <= start;
      if (start) begin
        active_q <= 1'b1;
        complete_q <= 1'b0;
        beat_q <= 10'd1;
        last_q <= 1'b0;
        discard_q <= 1'b0;
      end else begin
        if (body_beat || pad_beat) begin
          beat_q <= beat_q + 10'd1;
          last_q <= beat_q == LAST_BEAT - 10'd1;
        end
        if (end_beat) begin
          active_q <= 1'b0;
          complete_q <= body_beat;
        end
        if (pad_beat || (check_q && orphan)) begin
          discard_q <= 1'b1;
        end
      end
    end
  end

  // The header register follows the slice until a tile opens.
  always_ff @(posedge clk) begin
    if (!active_q) begin
      header_q <= head_header;
    end
  end

  // SITE VALIDITY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      site_open_q <= 1'b0;
    end else if (end_beat) begin
      if (header_last_die) begin
        site_open_q <= 1'b0;
      end else if (header_die == 6'd0) begin
        site_open_q <= ~end_discard;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_beat && !header_last_die && header_die == 6'd0 && !end_discard) begin
      open_site_q <= header_site;
    end
  end

  // THRESHOLD LOOKUP
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= check_q;
    end
  end

  always_ff @(posedge clk) begin
    if (check_q) begin
      lookup_index <= header_die + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      threshold_q <= '0;
    end else if (result_valid) begin
      threshold_q <= result_data;
    end
  end

  // EVENTS
  logic padding_q;                       // the open tile is being padded

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      padding_q <= 1'b0;
    end else if (start) begin
      padding_q <= 1'b0;
    end else if (pad_beat) begin
      padding_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_started <= 1'b0;
      tile_discarded <= 1'b0;
      short_tile <= 1'b0;
      long_tile <= 1'b0;
      orphan_tile <= 1'b0;
    end else begin
      tile_started <= start;
      tile_discarded <= end_beat & end_discard;
      short_tile <= pad_beat & ~padding_q;
      long_tile <= drop & complete_q;
      orphan_tile <= check_q & orphan;
    end
  end

  assign site_open = site_open_q;

endmodule
