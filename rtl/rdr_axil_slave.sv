// AXI4-Lite slave on axi_clk handing one access at a time to the core registers.
module rdr_axil_slave (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        async_n,
  input  logic        core_rst_n,            // core domain level, synchronized here

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_write_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // CORE DOMAIN RESET FLAG
  logic core_in_reset;

  rdr_sync_bit u_core_in_reset (
    .clk      (axi_clk),
    .rst_n    (rst_n),
    .data_in  (~core_rst_n),
    .data_out (core_in_reset)
  );

  // STATE
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [9:0]  aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic [9:0]  ar_address;
  logic        write_poisoned;         // held through a core reset
  logic        read_poisoned;
  logic        request_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  // PORT HANDSHAKES
  // Every ready, valid and response output is forced low by the asynchronous
  // reset level, and the transfers below use the same forced values.
  logic aw_accept;
  logic w_accept;
  logic ar_accept;
  logic b_done;
  logic r_done;

  assign s_axil_awready = awready_q & async_n;
  assign s_axil_wready = wready_q & async_n;
  assign s_axil_arready = arready_q & async_n;
  assign s_axil_bvalid = bvalid_q & async_n;
  assign s_axil_bresp = bresp_q & {2{async_n}};
  assign s_axil_rvalid = rvalid_q & async_n;
  assign s_axil_rresp = rresp_q & {2{async_n}};
  assign s_axil_rdata = rdata_q;

  assign aw_accept = s_axil_awvalid & s_axil_awready;
  assign w_accept = s_axil_wvalid & s_axil_wready;
  assign ar_accept = s_axil_arvalid & s_axil_arready;
  assign b_done = s_axil_bvalid & s_axil_bready;
  assign r_done = s_axil_rvalid & s_axil_rready;

  // ACCESS SELECTION
  // A complete write goes ahead of a pending read. A new request waits until
  // the core has dropped acknowledge from the previous one.
  logic idle;
  logic start_write;
  logic start_read;
  logic start_fail;

  assign idle = ~request_q & ~bvalid_q & ~rvalid_q & ~acknowledge;
  assign start_write = idle & aw_full & w_full;
  assign start_read = idle & ar_full & ~(aw_full & w_full);
  assign start_fail = core_in_reset | (start_write ? write_poisoned : read_poisoned);

  // HOLDING REGISTERS
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;

  assign aw_full_next = (aw_full & ~start_write) | aw_accept;
  assign w_full_next = (w_full & ~start_write) | w_accept;
  assign ar_full_next = (ar_full & ~start_read) | ar_accept;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      write_poisoned <= 1'b0;
      read_poisoned <= 1'b0;
    end else begin
      awready_q <= ~aw_full_next & ~core_in_reset;
      wready_q <= ~w_full_next & ~core_in_reset;
      arready_q <= ~ar_full_next & ~core_in_reset;
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      write_poisoned <= ~start_write & (write_poisoned | (core_in_reset & (aw_full | w_full)));
      read_poisoned <= ~start_read & (read_poisoned | (core_in_reset & ar_full));
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_accept) begin
      aw_address <= s_axil_awaddr[11:2];
    end
    if (w_accept) begin
      w_data <= s_axil_wdata;
      w_strobe <= s_axil_wstrb;
    end
    if (ar_accept) begin
      ar_address <= s_axil_araddr[11:2];
    end
  end

  // REQUEST TO THE CORE
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      request_write <= 1'b0;
    end else if ((start_write || start_read) && !start_fail) begin
      request_q <= 1'b1;
      request_write <= start_write;
    end else if (request_q && (acknowledge || core_in_reset)) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (start_write) begin
      request_address <= aw_address;
      request_write_data <= w_data;
      request_strobe <= w_strobe;
    end else if (start_read) begin
      request_address <= ar_address;
    end
  end

  assign request = request_q;

  // RESPONSES
  // A request still open when the core enters reset ends with SLVERR. An
  // acknowledge seen in the same cycle wins, since the core finished first.
  logic finish;
  logic finish_error;

  assign finish = request_q & (acknowledge | core_in_reset);
  assign finish_error = acknowledge ? response_error : 1'b1;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q <= OKAY;
      rvalid_q <= 1'b0;
      rresp_q <= OKAY;
      rdata_q <= '0;
    end else begin
      if (start_write && start_fail) begin
        bvalid_q <= 1'b1;
        bresp_q <= SLVERR;
      end else if (finish && request_write) begin
        bvalid_q <= 1'b1;
        bresp_q <= finish_error ? SLVERR : OKAY;
      end else if (b_done) begin
        bvalid_q <= 1'b0;
        bresp_q <= OKAY;
      end
      if (start_read && start_fail) begin
        rvalid_q <= 1'b1;
        rresp_q <= SLVERR;
        rdata_q <= '0;
      end else if (finish && !request_write) begin
        rvalid_q <= 1'b1;
        rresp_q <= finish_error ? SLVERR : OKAY;
        rdata_q <= acknowledge ? response_read_data : 32'd0;
      end else if (r_done) begin
        rvalid_q <= 1'b0;
        rresp_q <= OKAY;
      end
    end
  end

endmodule
