// Unit testbench of the stack update's bank schedule and read-modify-write.
module rdr_stack_update_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rdr_pkg::*;

  localparam int WORDS = 1024;             // stack words of a tile, four pixels each
  localparam int QUEUE_DEPTH = 32;
  localparam int IN_FLIGHT_LIMIT = 7;
  localparam int CYCLE_LIMIT = 400_000;
  localparam int IDLE_LIMIT = 20_000;

  // DUT PORTS
  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_pixels;
  logic [9:0]  in_word;
  logic        in_first;
  logic        in_last;
  tile_info_t  in_info;
  logic [5:0]  queue_free;
  logic [1:0]  tag_busy;
  logic        update_valid;
  logic [9:0]  update_word;
  logic [23:0] update_count;
  logic [63:0] update_sum;
  logic        update_first;
  logic        update_last;
  logic        update_detect;
  logic        update_tag;
  logic [21:0] update_site;
  logic [5:0]  update_dies;
  logic [5:0]  update_threshold;

  rdr_stack_update dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_pixels        (in_pixels),
    .in_word          (in_word),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_info          (in_info),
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

  // BANK PORTS
  // The four stack macros, as their pins see each access.
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_address [4];
  logic [127:0] bank_write_data [4];

  assign bank_enable = {dut.u_bank3.u_macro.ce_in, dut.u_bank2.u_macro.ce_in, dut.u_bank1.u_macro.ce_in,
                        dut.u_bank0.u_macro.ce_in};
  assign bank_write = {dut.u_bank3.u_macro.we_in, dut.u_bank2.u_macro.we_in, dut.u_bank1.u_macro.we_in,
                       dut.u_bank0.u_macro.we_in};
  assign bank_address[0] = dut.u_bank0.u_macro.addr_in;
  assign bank_address[1] = dut.u_bank1.u_macro.addr_in;
  assign bank_address[2] = dut.u_bank2.u_macro.addr_in;
  assign bank_address[3] = dut.u_bank3.u_macro.addr_in;
  assign bank_write_data[0] = dut.u_bank0.u_macro.wd_in;
  assign bank_write_data[1] = dut.u_bank1.u_macro.wd_in;
  assign bank_write_data[2] = dut.u_bank2.u_macro.wd_in;
  assign bank_write_data[3] = dut.u_bank3.u_macro.wd_in;

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  // REPORTING
  int unsigned cycle;
  int unsigned last_progress;
  int          seed;

  task automatic fail(input string message);
    $display("UNIT FAIL: %s (seed %0d, cycle %0d)", message, seed, cycle);
    $error("stack update unit testbench failed");
    $finish;
  endtask

  // REFERENCE RULES
  // One pixel of a stack word, {median 10, sum 16, count 6}, after a die.
  function automatic logic [31:0] pixel_update(input logic [31:0] old, input logic [7:0] pixel, input tile_info_t info);
    int target;
    int median;
    int total;
    int count;
    int residual;
    target = 4 * int'(pixel);
    if (info.die == 6'd0) begin
      return {10'(target), 16'd0, 6'd0};
    end
    median = int'(old[31:22]);
    total = int'(old[21:6]);
    count = int'(old[5:0]);
    residual = (target > median) ? target - median : median - target;
    total = (total + residual > 65535) ? 65535 : total + residual;
    if (residual > int'(info.exceed_threshold) && count < 63) begin
      count++;
    end
    if (target > median + 4) begin
      median += 4;
    end else if (median > target + 4) begin
      median -= 4;
    end else begin
      median = target;
    end
    return {10'(median), 16'(total), 6'(count)};
  endfunction

  function automatic logic [127:0] word_update(input logic [127:0] old, input logic [31:0] pixels,
                                               input tile_info_t info);
    logic [127:0] result;
    for (int n = 0; n < 4; n++) begin
      result[32*n +: 32] = pixel_update(old[32*n +: 32], pixels[8*n +: 8], info);
    end
    return result;
  endfunction

  function automatic int hits(input logic [23:0] counts, input logic [5:0] threshold);
    int found;
    found = 0;
    for (int n = 0; n < 4; n++) begin
      if (counts[6*n +: 6] >= threshold) begin
        found++;
      end
    end
    return found;
  endfunction

  // STACK MODEL
  logic [127:0] stack [WORDS];

  // TILE PLAN
  typedef enum {PIXELS_RANDOM, PIXELS_NEAR, PIXELS_SPARSE, PIXELS_EXTREME} pixel_kind_t;

  typedef struct {
    tile_info_t  info;
    pixel_kind_t kind;
    int          bubble_percent;      // chance of an idle cycle before each word
    int          gap;                 // idle cycles before the tile
    int          egress_percent;      // chance of a queue entry leaving in a cycle
    int          egress_hold;         // cycles the queue is held from the tile's first word
    int          defects;             // sparse tiles: pixels far from the median
  } tile_plan_t;

  tile_plan_t plan [$];

  function automatic tile_info_t tile_info(input int site, input int die, input bit last_die, input bit discard,
                                           input int exceed, input int count);
    tile_info_t info;
    info.site = 22'(site);
    info.die = 6'(die);
    info.last_die = last_die;
    info.discard = discard;
    info.exceed_threshold = 10'(exceed);
    info.count_threshold = 6'(count);
    return info;
  endfunction

  task automatic add_tile(input tile_info_t info, input pixel_kind_t kind, input int bubble, input int gap,
                          input int egress, input int hold, input int defects);
    tile_plan_t tile;
    tile.info = info;
    tile.kind = kind;
    tile.bubble_percent = bubble;
    tile.gap = gap;
    tile.egress_percent = egress;
    tile.egress_hold = hold;
    tile.defects = defects;
    plan.push_back(tile);
  endtask

  // Pixels of one word. Sparse tiles sit on the median except for a few
  // defects in the last rows, so their candidates are known in number.
  function automatic logic [31:0] word_pixels(input tile_plan_t tile, input int word);
    logic [31:0] pixels;
    for (int n = 0; n < 4; n++) begin
      int median;
      int value;
      median = int'(stack[word][32*n+22 +: 10]) / 4;
      case (tile.kind)
        PIXELS_NEAR: value = median + int'($urandom % 5) - 2;
        PIXELS_SPARSE: value = (4 * word + n >= 4096 - tile.defects) ? (median + 128) % 256 : median;
        PIXELS_EXTREME: value = (median < 128) ? 255 : 0;
        default: value = int'($urandom % 256);
      endcase
      value = (value < 0) ? 0 : (value > 255) ? 255 : value;
      pixels[8*n +: 8] = 8'(value);
    end
    return pixels;
  endfunction

  // DRIVER
  // Words are presented at the falling edge and held until taken.
  int  tile_index;
  int  word_index;
  bit  word_taken;                        // the monitor saw the presented word taken
  bit  driving_done;
  int  egress_percent;
  int  egress_hold_until;

  initial begin
    int idle;
    in_valid = 1'b0;
    in_pixels = '0;
    in_word = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_info = '0;
    driving_done = 1'b0;
    tile_index = 0;
    word_index = 0;
    idle = 0;
    wait (rst_n);
    idle = plan[0].gap;
    forever begin
      @(negedge clk);
      if (in_valid && word_taken) begin
        in_valid = 1'b0;
        word_index++;
        if (word_index == WORDS) begin
          word_index = 0;
          tile_index++;
          if (tile_index == plan.size()) begin
            break;
          end
          idle = plan[tile_index].gap;
        end
      end
      if (!in_valid) begin
        if (idle > 0 || int'($urandom % 100) < plan[tile_index].bubble_percent) begin
          idle = (idle > 0) ? idle - 1 : 0;
          in_pixels = $urandom;
          in_word = 10'($urandom);
          in_first = 1'($urandom);
          in_last = 1'($urandom);
          in_info = tile_info_t'({$urandom, $urandom});
        end else begin
          in_valid = 1'b1;
          in_info = plan[tile_index].info;
          in_word = 10'(word_index);
          in_first = word_index == 0;
          in_last = word_index == WORDS - 1;
          in_pixels = word_pixels(plan[tile_index], word_index);
        end
      end
    end
    in_valid = 1'b0;
    driving_done = 1'b1;
  end

  // QUEUE AND TAGS
  // The bench stands in for the detection unit. A delivered detecting word
  // reserves four entries and gives back those its hits leave empty in the
  // next cycle. A tag is busy while its tile is open or any entry carries it.
  int unsigned queue_tags [$];
  bit          tile_open [2];

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_free <= 6'(QUEUE_DEPTH);
      tag_busy <= 2'b00;
      queue_tags.delete();
      tile_open[0] = 1'b0;
      tile_open[1] = 1'b0;
    end else begin
      int reserved;
      bit delivered [2];
      reserved = 0;
      delivered[0] = 1'b0;
      delivered[1] = 1'b0;
      if (queue_tags.size() > 0 && int'(cycle) >= egress_hold_until && int'($urandom % 100) < egress_percent) begin
        void'(queue_tags.pop_front());
      end
      if (update_valid && update_detect) begin
        int wanted;
        wanted = hits(update_count, update_threshold);
        reserved = 4 - wanted;
        repeat (wanted) begin
          queue_tags.push_back(update_tag);
        end
        if (queue_tags.size() > QUEUE_DEPTH) begin
          fail($sformatf("word %0d overflows the queue with %0d candidates", update_word, queue_tags.size()));
        end
        delivered[update_tag] = 1'b1;
        if (update_first) begin
          tile_open[update_tag] = 1'b1;
        end
        if (update_last) begin
          tile_open[update_tag] = 1'b0;
        end
      end
      queue_free <= 6'(QUEUE_DEPTH - queue_tags.size() - reserved);
      for (int tag = 0; tag < 2; tag++) begin
        bit queued;
        queued = 1'b0;
        foreach (queue_tags[index]) begin
          queued |= queue_tags[index] == tag;
        end
        tag_busy[tag] <= tile_open[tag] | delivered[tag] | queued;
      end
    end
  end

  // MONITOR
  // Everything is sampled at the rising edge, before the flops change.
  typedef struct {
    int unsigned  cycle;
    int           word;
    logic [127:0] data;
  } writeback_t;

  typedef struct {
    int unsigned  cycle;
    int           word;
    logic [127:0] data;
    bit           written;
    bit           first;
    bit           last;
    bit           detect;
    logic [21:0]  site;
    logic [5:0]   dies;
    logic [5:0]   threshold;
  } delivery_t;

  writeback_t  writebacks [$];
  delivery_t   deliveries [$];
  int          in_flight;
  int          refused_with_room;
  int          next_tag;                   // -1 until the first detecting tile

  // figures
  int unsigned reads;
  int unsigned writes;
  int unsigned late_writes;
  int unsigned held_cycles;
  int unsigned tag_waits;
  int unsigned detecting_words;

  always @(posedge clk) begin
    bit          accept;
    bit          detecting;
    bit          needs_read;
    bit          room;
    bit          tag_free;
    int           read_bank;
    logic [127:0] expected;
    cycle <= cycle + 1;
    if (rst_n) begin
      accept = in_valid && in_ready;
      word_taken = accept;
      detecting = in_info.last_die && !in_info.discard;
      needs_read = accept && !in_info.discard && in_info.die != 6'd0;
      read_bank = int'(in_word[1:0]);

      if ($isunknown({in_ready, update_valid, bank_enable})) begin
        fail("unknown handshake or bank enable");
      end

      // Admission. Only a detecting word may wait, for queue room or for its tag.
      room = int'(queue_free) >= 4 * (1 + in_flight);
      tag_free = !in_first || next_tag < 0 || !tag_busy[next_tag];
      if (in_valid && !in_ready) begin
        if (!detecting) begin
          fail($sformatf("word %0d of a tile that detects nothing was refused", in_word));
        end
        held_cycles++;
        if (in_first && room && !tag_free) begin
          tag_waits++;
        end
        // A refused read may cost one more cycle while its bank takes the
        // write-back that yielded to it. A second cycle with room and a free
        // tag is a stall that the schedule does not allow.
        if (room && tag_free) begin
          refused_with_room++;
          if (refused_with_room > 1) begin
            fail($sformatf("word %0d held for %0d cycles with queue room and its tag free", in_word,
                           refused_with_room));
          end
        end else begin
          refused_with_room = 0;
        end
      end else begin
        refused_with_room = 0;
      end
      if (accept && detecting && !room) begin
        fail($sformatf("word %0d taken with %0d queue entries free and %0d words in flight", in_word, queue_free,
                       in_flight));
      end
      if (accept && detecting && !tag_free) begin
        fail($sformatf("first word of a detecting tile taken while tag %0d is busy", next_tag));
      end

      // Bank accesses: the read of the word taken in this cycle, and each
      // write-back in the fifth or sixth cycle after its read.
      for (int bank = 0; bank < 4; bank++) begin
        bit read_here;
        read_here = needs_read && read_bank == bank;
        if (read_here) begin
          if (!(bank_enable[bank] && !bank_write[bank] && bank_address[bank] == in_word[9:2])) begin
            fail($sformatf("read of word %0d missing on bank %0d (%s)", in_word, bank,
                           !bank_enable[bank] ? "bank idle" :
                           bank_write[bank] ? $sformatf("bank writes address %0d", bank_address[bank]) :
                           $sformatf("bank reads address %0d", bank_address[bank])));
          end
          reads++;
        end else if (bank_enable[bank] && !bank_write[bank]) begin
          fail($sformatf("bank %0d reads address %0d, which no word taken in this cycle needs", bank,
                         bank_address[bank]));
        end
        if (bank_enable[bank] && bank_write[bank]) begin
          int found;
          int word;
          int latency;
          found = -1;
          word = 4 * int'(bank_address[bank]) + bank;
          foreach (writebacks[index]) begin
            if (found < 0 && writebacks[index].word == word) begin
              found = index;
            end
          end
          if (found < 0) begin
            fail($sformatf("bank %0d writes address %0d, which no write-back is due for", bank,
                           bank_address[bank]));
          end
          latency = int'(cycle - writebacks[found].cycle);
          if (latency != 5 && latency != 6) begin
            fail($sformatf("write-back of word %0d %0d cycles after its read", word, latency));
          end
          if (bank_write_data[bank] !== writebacks[found].data) begin
            fail($sformatf("write-back of word %0d: %h, expected %h", word, bank_write_data[bank],
                           writebacks[found].data));
          end
          writes++;
          if (latency == 6) begin
            late_writes++;
          end
          writebacks.delete(found);
        end
      end
      foreach (writebacks[index]) begin
        if (cycle - writebacks[index].cycle >= 6) begin
          int bank;
          bank = writebacks[index].word % 4;
          fail($sformatf("write-back of word %0d not made by the sixth cycle after its read (bank %0d %s)",
                         writebacks[index].word, bank, read_here_text(bank, needs_read, read_bank)));
        end
      end

      // Update outputs, in order, for the detection unit.
      if (deliveries.size() > 0 && cycle - deliveries[0].cycle > IN_FLIGHT_LIMIT) begin
        fail($sformatf("no update of word %0d %0d cycles after it was taken", deliveries[0].word,
                       cycle - deliveries[0].cycle));
      end
      if (update_valid) begin
        delivery_t delivery;
        if (deliveries.size() == 0) begin
          fail($sformatf("update of word %0d without a word taken", update_word));
        end
        delivery = deliveries.pop_front();
        if (update_word != 10'(delivery.word) || update_first != delivery.first || update_last != delivery.last
            || update_detect != delivery.detect) begin
          fail($sformatf("update of word %0d (first %0b last %0b detect %0b), expected word %0d (%0b %0b %0b)",
                         update_word, update_first, update_last, update_detect, delivery.word, delivery.first,
                         delivery.last, delivery.detect));
        end
        for (int n = 0; n < 4 && delivery.written; n++) begin
          if (update_count[6*n +: 6] !== delivery.data[32*n +: 6]
              || update_sum[16*n +: 16] !== delivery.data[32*n+6 +: 16]) begin
            fail($sformatf("update of word %0d pixel %0d: count %0d sum %0d, expected %0d and %0d", delivery.word, n,
                           update_count[6*n +: 6], update_sum[16*n +: 16], delivery.data[32*n +: 6],
                           delivery.data[32*n+6 +: 16]));
          end
        end
        if (delivery.detect) begin
          if (update_site != delivery.site || update_dies != delivery.dies
              || update_threshold != delivery.threshold) begin
            fail($sformatf("update of word %0d: site %06h dies %0d threshold %0d, expected %06h %0d %0d",
                           delivery.word, update_site, update_dies, update_threshold, delivery.site, delivery.dies,
                           delivery.threshold));
          end
          if (update_first) begin
            if (next_tag >= 0 && int'(update_tag) != next_tag) begin
              fail($sformatf("detecting tile took tag %0d, expected %0d", update_tag, next_tag));
            end
            next_tag = 1 - int'(update_tag);
          end
          in_flight--;
        end
      end

      // The word taken now: its write-back and its update are due.
      if (accept) begin
        tile_info_t info;
        info = in_info;
        expected = word_update(stack[in_word], in_pixels, info);
        if (!info.discard) begin
          writebacks.push_back('{cycle, int'(in_word), expected});
          stack[in_word] = expected;
        end
        deliveries.push_back('{cycle, int'(in_word), expected, !info.discard, in_first, in_last, detecting,
                               info.site, info.die + 6'd1, info.count_threshold});
        if (detecting) begin
          in_flight++;
          detecting_words++;
          if (in_flight > IN_FLIGHT_LIMIT) begin
            fail($sformatf("%0d detecting words in flight", in_flight));
          end
        end
        if (in_first && in_word == 10'd0) begin
          egress_percent = plan[tile_index].egress_percent;
          if (int'(cycle) + plan[tile_index].egress_hold > egress_hold_until) begin
            egress_hold_until = int'(cycle) + plan[tile_index].egress_hold;
          end
        end
        last_progress = cycle;
      end
    end
  end

  function automatic string read_here_text(input int bank, input bit needs_read, input int read_bank);
    return (needs_read && read_bank == bank) ? "reads in this cycle" : "has no read in this cycle";
  endfunction

  // WATCHDOG
  initial begin
    forever begin
      @(posedge clk);
      if (cycle > CYCLE_LIMIT) begin
        fail("cycle limit reached");
      end
      if (rst_n && cycle - last_progress > IDLE_LIMIT) begin
        fail($sformatf("no word taken for %0d cycles, at tile %0d word %0d", IDLE_LIMIT, tile_index, word_index));
      end
    end
  end

  // PLAN
  function automatic int pick_bubble();
    int choice;
    choice = int'($urandom % 6);
    return (choice == 0) ? 0 : (choice == 1) ? 1 + int'($urandom % 5) : 1 + int'($urandom % 80);
  endfunction

  function automatic int pick_exceed();
    return ($urandom % 2 == 0) ? int'($urandom % 48) : int'($urandom % 1024);
  endfunction

  task automatic make_plan(input int random_tiles);
    int site;
    site = int'($urandom % 4096) << 8;

    // Random stack contents, a quarter of them close to saturation
    for (int word = 0; word < WORDS; word++) begin
      logic [127:0] value;
      value = {$urandom, $urandom, $urandom, $urandom};
      if ($urandom % 4 == 0) begin
        for (int n = 0; n < 4; n++) begin
          value[32*n+6 +: 16] = 16'hFFFF - 16'($urandom % 700);
          value[32*n +: 6] = 6'd63 - 6'($urandom % 2);
        end
      end
      stack[word] = value;
    end

    // Saturation from the random contents, then a site from die 0
    add_tile(tile_info(site, 9, 1'b1, 1'b0, 0, 62), PIXELS_EXTREME, pick_bubble(), 0, 60, 0, 0);
    add_tile(tile_info(site + 1, 0, 1'b0, 1'b0, 40, 63), PIXELS_RANDOM, pick_bubble(), 3, 100, 0, 0);
    add_tile(tile_info(site + 1, 1, 1'b0, 1'b0, 8, 63), PIXELS_NEAR, pick_bubble(), 0, 100, 0, 0);

    // Tag wait: the first detecting tile leaves 20 candidates in a held
    // queue, the second detects nothing, and the third has the first one's
    // tag, so its first read waits until the queue moves.
    add_tile(tile_info(site + 1, 2, 1'b1, 1'b0, 40, 1), PIXELS_SPARSE, pick_bubble(), 0, 100, 6000, 20);
    add_tile(tile_info(site + 2, 0, 1'b1, 1'b0, 40, 1), PIXELS_RANDOM, 0, 0, 100, 0, 0);
    add_tile(tile_info(site + 2, 1, 1'b1, 1'b0, 40, 0), PIXELS_RANDOM, pick_bubble(), 0, 100, 0, 0);

    // Random tiles, every pixel a candidate in some of them
    for (int index = 0; index < random_tiles; index++) begin
      int die;
      int count;
      bit last_die;
      die = ($urandom % 5 == 0) ? 0 : 1 + int'($urandom % 62);
      last_die = $urandom % 5 < 2;
      count = ($urandom % 3 == 0) ? 0 : int'($urandom % 64);
      add_tile(tile_info(site + 3 + index, die, last_die, $urandom % 8 == 0, pick_exceed(), count),
               pixel_kind_t'($urandom % 2), pick_bubble(), int'($urandom % 25), 30 + int'($urandom % 71), 0, 0);
    end
  endtask

  // SEQUENCE
  initial begin
    int tiles;
    seed = 1;
    tiles = 8;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tiles=%d", tiles));
    void'($urandom(seed));
    cycle = 0;
    last_progress = 0;
    in_flight = 0;
    refused_with_room = 0;
    next_tag = -1;
    egress_percent = 100;
    egress_hold_until = 0;
    reads = 0;
    writes = 0;
    late_writes = 0;
    held_cycles = 0;
    tag_waits = 0;
    detecting_words = 0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    make_plan(tiles);
    for (int address = 0; address < 256; address++) begin
      dut.u_bank0.u_macro.memory[address] = stack[4 * address];
      dut.u_bank1.u_macro.memory[address] = stack[4 * address + 1];
      dut.u_bank2.u_macro.memory[address] = stack[4 * address + 2];
      dut.u_bank3.u_macro.memory[address] = stack[4 * address + 3];
    end
    repeat (8) begin
      @(posedge clk);
    end
    #2;
    rst_n = 1'b1;

    wait (driving_done);
    egress_hold_until = 0;
    egress_percent = 100;
    while (deliveries.size() > 0 || writebacks.size() > 0 || queue_tags.size() > 0) begin
      @(posedge clk);
    end
    repeat (8) begin
      @(posedge clk);
    end
    if (in_flight != 0 || queue_free != 6'(QUEUE_DEPTH) || tag_busy != 2'b00) begin
      fail($sformatf("not idle at the end: %0d words in flight, queue_free %0d, tag_busy %b", in_flight, queue_free,
                     tag_busy));
    end
    for (int address = 0; address < 256; address++) begin
      logic [127:0] stored [4];
      stored[0] = dut.u_bank0.u_macro.memory[address];
      stored[1] = dut.u_bank1.u_macro.memory[address];
      stored[2] = dut.u_bank2.u_macro.memory[address];
      stored[3] = dut.u_bank3.u_macro.memory[address];
      for (int bank = 0; bank < 4; bank++) begin
        if (stored[bank] !== stack[4 * address + bank]) begin
          fail($sformatf("stack word %0d differs from the model at the end", 4 * address + bank));
        end
      end
    end
    if (tag_waits == 0) begin
      fail("no first read waited for its tag");
    end
    if (late_writes == 0) begin
      fail("no write-back waited in the buffer");
    end
    $display("seed %0d: %0d tiles in %0d cycles, %0d reads, %0d write-backs (%0d after 6 cycles), %0d detecting words",
             seed, plan.size(), cycle, reads, writes, late_writes, detecting_words);
    $display("seed %0d: %0d cycles with a detecting word held, %0d of them waiting for its tag", seed, held_cycles,
             tag_waits);
    $display("UNIT PASS");
    $finish;
  end

endmodule
