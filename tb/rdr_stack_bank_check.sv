// Stack bank schedule check, bound into every stack macro of the bench.
module rdr_stack_bank_check (
  input logic         clk,
  input logic         enable,
  input logic         write,
  input logic [7:0]   address,
  input logic [127:0] write_data,
  input logic [127:0] read_data,
  input logic         core_reset_n     // the bench's rst_n port
);

  localparam int PENDING = 4;
  localparam int RESET_GUARD = 8;      // cycles around a reset in which a write-back may be lost

  // A bank sees the read of a word and, 5 or 6 cycles later, the write-back
  // of that word. A read and a write-back that met on the bank in one cycle
  // leave one of them out, which shows below as a read without its
  // write-back by the sixth cycle, or as a write that no read accounts for.
  typedef struct {
    bit           valid;
    int unsigned  cycle;
    logic [7:0]   address;
    logic [127:0] data;
  } read_t;

  read_t       reads [PENDING];
  int unsigned cycle;
  int unsigned reset_cycle;            // last cycle with the reset asserted
  bit          armed;                  // the reset has been released once
  bit          reset_seen;
  bit          last_write;
  bit          last_enable;

  string       path;

  initial begin
    path = $sformatf("%m");
    cycle = 0;
    reset_cycle = 0;
    armed = 1'b0;
    reset_seen = 1'b0;
    last_enable = 1'b0;
    last_write = 1'b0;
    for (int index = 0; index < PENDING; index++) begin
      reads[index].valid = 1'b0;
    end
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: stack bank %s: %s (cycle %0d of the bank)", path, message, cycle);
    $error("stack bank schedule check failed");
    $finish;
  endtask

  // PIXEL RULE
  // The median moves toward the target by one grey level, or onto it when
  // it is that close.
  function automatic int median_step(input int median, input int target);
    if (target > median + 4) begin
      return median + 4;
    end
    if (median > target + 4) begin
      return median - 4;
    end
    return target;
  endfunction

  // Whether a target pixel (8.2, a multiple of 4 up to 1020) exists that takes
  // the old median to the new one with a residual of exactly, or at least,
  // the given value.
  function automatic bit median_fits(input int median, input int next, input int residual, input bit at_least);
    if (!at_least) begin
      for (int sign = -1; sign <= 1; sign += 2) begin
        int target;
        target = median + sign * residual;
        if (target >= 0 && target <= 1020 && target % 4 == 0 && median_step(median, target) == next) begin
          return 1'b1;
        end
      end
      return 1'b0;
    end
    if (next == median + 4 && median + 4 <= 1020 && 1020 - median >= residual) begin
      return 1'b1;
    end
    if (next == median - 4 && median >= residual) begin
      return 1'b1;
    end
    return next % 4 == 0 && next <= 1020 && (next - median <= 4) && (median - next <= 4)
           && ((next > median) ? next - median : median - next) >= residual;
  endfunction

  // The new word against the old one. Sum and median must come from one
  // target pixel, the count rises by one at most, and within the word a
  // larger residual never leaves a count where a smaller one raised it.
  function automatic string update_fault(input logic [127:0] old_word, input logic [127:0] new_word);
    int lowest_raised;
    int highest_kept;
    lowest_raised = 2000;
    highest_kept = -1;
    for (int n = 0; n < 4; n++) begin
      int median;
      int total;
      int count;
      int next_median;
      int next_total;
      int next_count;
      int residual;
      bit saturated;
      median = int'(old_word[32*n+22 +: 10]);
      total = int'(old_word[32*n+6 +: 16]);
      count = int'(old_word[32*n +: 6]);
      next_median = int'(new_word[32*n+22 +: 10]);
      next_total = int'(new_word[32*n+6 +: 16]);
      next_count = int'(new_word[32*n +: 6]);
      saturated = next_total == 65535;
      residual = saturated ? 65535 - total : next_total - total;
      if (next_total < total || (!saturated && residual > 1020)) begin
        return $sformatf("pixel %0d: sum %0d after %0d is no residual of at most 1020", n, next_total, total);
      end
      if (!median_fits(median, next_median, residual, saturated)) begin
        return $sformatf("pixel %0d: median %0d after %0d fits no target with residual %0d", n, next_median, median,
                         residual);
      end
      if (next_count != count && !(count < 63 && next_count == count + 1)) begin
        return $sformatf("pixel %0d: count %0d after %0d", n, next_count, count);
      end
      if (!saturated && count < 63) begin
        if (next_count == count + 1 && residual < lowest_raised) begin
          lowest_raised = residual;
        end
        if (next_count == count && residual > highest_kept) begin
          highest_kept = residual;
        end
      end
    end
    if (highest_kept >= lowest_raised) begin
      return $sformatf("a residual of %0d raised a count that one of %0d left", lowest_raised, highest_kept);
    end
    return "";
  endfunction

  // A die-0 word is written without a read: median on a target, sum and count 0.
  function automatic bit reference_word(input logic [127:0] word);
    for (int n = 0; n < 4; n++) begin
      if (word[32*n +: 22] != 22'd0 || word[32*n+22 +: 2] != 2'd0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // MONITOR
  // Sampled at the rising edge, before the macro and the pipeline change.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!core_reset_n) begin
      reset_cycle = cycle;
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      armed = 1'b1;
    end

    if (armed) begin
      bit guarded;
      guarded = cycle - reset_cycle <= RESET_GUARD;

      // read data of the last cycle's read
      for (int index = 0; index < PENDING; index++) begin
        if (reads[index].valid && reads[index].cycle == cycle - 1) begin
          reads[index].data = read_data;
        end
      end

      if ($isunknown({enable, write})) begin
        fail("enable or write unknown");
      end

      if (enable && write) begin
        int found;
        found = -1;
        for (int index = 0; index < PENDING; index++) begin
          if (found < 0 && reads[index].valid && reads[index].address == address) begin
            found = index;
          end
        end
        if (found >= 0) begin
          int    latency;
          string fault;
          latency = int'(cycle - reads[found].cycle);
          if (latency != 5 && latency != 6) begin
            fail($sformatf("address %0d written %0d cycles after its read", address, latency));
          end
          if (!$isunknown(reads[found].data)) begin
            if ($isunknown(write_data)) begin
              fail($sformatf("address %0d written with unknown data after a known read", address));
            end
            fault = update_fault(reads[found].data, write_data);
            if (fault != "") begin
              fail($sformatf("address %0d: the write-back is no update of the word read, %s", address, fault));
            end
          end
          reads[found].valid = 1'b0;
        end else if (!guarded && !$isunknown(write_data) && !reference_word(write_data)) begin
          fail($sformatf("address %0d written with %h, which no read 5 or 6 cycles before accounts for", address,
                         write_data));
        end
      end

      if (enable && !write) begin
        int free;
        free = -1;
        for (int index = 0; index < PENDING; index++) begin
          if (reads[index].valid && reads[index].address == address) begin
            fail($sformatf("address %0d read again before its write-back", address));
          end
          if (free < 0 && !reads[index].valid) begin
            free = index;
          end
        end
        if (free < 0) begin
          fail($sformatf("more than %0d reads wait for their write-backs", PENDING));
        end
        reads[free] = '{1'b1, cycle, address, 'x};
      end

      for (int index = 0; index < PENDING; index++) begin
        if (reads[index].valid && cycle - reads[index].cycle >= 6) begin
          if (reads[index].cycle - reset_cycle <= RESET_GUARD || reset_cycle >= reads[index].cycle) begin
            reads[index].valid = 1'b0;
          end else begin
            fail($sformatf("address %0d read in cycle %0d has no write-back by the sixth cycle, %s", reads[index].address,
                           reads[index].cycle,
                           (enable || last_enable) ? $sformatf("the bank did a %s and a %s in its last two cycles",
                                                               last_enable ? (last_write ? "write" : "read") : "rest",
                                                               enable ? (write ? "write" : "read") : "rest")
                                                   : "the bank rested in both"));
          end
        end
      end
    end
    last_enable = enable;
    last_write = write;
  end

endmodule

bind fakeram_256x128 rdr_stack_bank_check u_stack_bank_check (
  .clk          (clk),
  .enable       (ce_in),
  .write        (we_in),
  .address      (addr_in),
  .write_data   (wd_in),
  .read_data    (rd_out),
  .core_reset_n (calcite_rdr_tb.rst_n)
);
