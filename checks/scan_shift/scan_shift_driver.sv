// Shifts a pseudo-random pattern into every scan chain and checks it at the chain outputs.
module scan_shift_driver #(
  parameter int CHAINS = 2
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PATTERN_BITS = 600;     // bits checked at each output at least
  localparam int REPORT_LIMIT = 10;

  // CHAIN TABLE
  // Length and polarity of every chain come from the netlist trace as
  // plusargs. Each flop with only QN inverts, so a chain's polarity is the
  // parity of its QN flops and inverters.
  int unsigned lengths [CHAINS];
  bit          inverts [CHAINS];
  int unsigned longest;
  int unsigned errors;

  initial begin
    int unsigned chains;
    int unsigned value;
    string       name;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan shift: the chain table is missing or not for %0d chains", CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value == 0) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      lengths[chain] = value;
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $fatal(1, "scan shift: no polarity for chain %0d", chain);
      end
      inverts[chain] = value[0];
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
  end

  // CLOCK
  // Shift mode runs both clocks at 10 ns.
  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  // PATTERN
  // One xorshift generator a chain, seeded from its index, so every run
  // shifts the same bits.
  function automatic logic [31:0] next_state(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // SHIFT AND CHECK
  // Bit n enters before rising edge n and leaves the last flop of a chain of
  // length L after rising edge n + L - 1.
  initial begin
    logic [31:0] state [CHAINS];
    bit          sent [CHAINS][$];
    int unsigned total;
    int unsigned checked;
    errors = 0;
    checked = 0;
    #1;
    total = longest + PATTERN_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E3779B9 ^ (32'h01000193 * (chain + 1));
      sent[chain].push_back(state[chain][0]);
      scan_in[chain] = state[chain][0];
    end
    for (int unsigned cycle = 0; cycle < total; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= lengths[chain]) begin
          logic expected;
          expected = sent[chain][cycle + 1 - lengths[chain]] ^ inverts[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= REPORT_LIMIT) begin
              $display("scan shift: chain %0d gives %b after %0d shifts, expected %b (bit %0d of the pattern)",
                       chain, scan_out[chain], cycle + 1, expected, cycle + 1 - lengths[chain]);
            end
          end
        end
        state[chain] = next_state(state[chain]);
        sent[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
    end
    if (errors > 0) begin
      $error("scan shift: %0d of %0d output bits differ", errors, checked);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d output bits checked after %0d shifts", CHAINS, checked, total);
    end
    $finish;
  end

endmodule
