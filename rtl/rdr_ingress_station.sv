// Full-rate register slice on the ingress path with a joint ready for its consumers.
module rdr_ingress_station #(
  parameter int WIDTH = 159,
  parameter int CONSUMERS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [WIDTH-1:0]     in_data,

  output logic [CONSUMERS-1:0] out_valid,
  input  logic [CONSUMERS-1:0] out_ready,
  output logic [WIDTH-1:0]     out_data
);

  // LOCAL RESET
  // The reset is registered again inside the station, so that each station's
  // reset net starts from a flop in its own region.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // STATE
  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready_q;

  // HANDSHAKES
  // A beat leaves only when every consumer can take it, so each consumer sees
  // valid qualified by the readiness of all the others.
  logic push;
  logic pop;
  logic main_free;

  assign push = in_valid & ready_q;
  assign pop = main_valid & (&out_ready);
  assign main_free = ~main_valid | pop;

  always_comb begin
    for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
      out_valid[consumer] = main_valid;
      for (int other = 0; other < CONSUMERS; other++) begin
        if (other != consumer) begin
          out_valid[consumer] = out_valid[consumer] & out_ready[other];
        end
      end
    end
  end

  // NEXT STATE
  logic main_valid_next;
  logic skid_valid_next;
  logic ready_next;

  always_comb begin
    main_valid_next = main_valid;
    skid_valid_next = skid_valid;
    if (main_free) begin
      main_valid_next = skid_valid | push;
      skid_valid_next = 1'b0;
    end else if (push) begin
      skid_valid_next = 1'b1;
    end
  end

  assign ready_next = ~skid_valid_next;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      ready_q <= ready_next;
    end
  end

  // DATA REGISTERS
  // The data registers load without regard to in_valid, so the port valid
  // does not fan out to the wide enables. The valid flags say what they hold.
  always_ff @(posedge clk) begin
    if (main_free) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_data = main_data;

endmodule
