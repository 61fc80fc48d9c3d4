=========================
Calcite-RDR specification
=========================

Calcite-RDR registers repeater defects across the dies of a reticle. It receives
die images as 64x64 tiles of 8-bit pixels, aligns every tile to the first die of
its reticle site, keeps per-pixel statistics over up to 63 dies and reports the
pixels whose exceedance count reaches a die-count threshold. It is built in
ASAP7 for 1.06 GHz (943 ps) at the SS corner, as a top level that holds four
hardened copies of one partition, one for each sensor tap. A second grade
runs at 1.2 GHz (833 ps) with the same function, ports, outlines and pins
(section Implementation state).

=========  ============  ==================================================  =============  =======
level      module        instances                                           planned cells  macros
=========  ============  ==================================================  =============  =======
top        calcite_rdr   1                                                   12,000         none
partition  rdr_lane      u_lane0 (SW), u_lane1 (SE), u_lane2 (NW), u_lane3   24,000 each    9 each
                         (NE)
=========  ============  ==================================================  =============  =======

The four lanes share one ingress handshake, so they run in lockstep on four
tiles of the same die. Ports, formats, registers and the reset behaviour seen
at the ports are given in the interface specification, and the bench runs and
checks in the verification notes.

Lane data flow
==============

Each lane is a fixed pipeline of five units:

- ``rdr_intake`` packs two ingress beats into one 64-bit tile-buffer word and
  accumulates the 64 row and 64 column projections of the tile.
- ``rdr_shift_est`` matches the projections with the reference projections of
  the site and estimates the shift of the tile on each axis in 1/16 pixel. It
  holds the reference memory.
- ``rdr_resampler`` reads the tile back in raster order and produces four
  bilinear samples a cycle at the estimated shift.
- ``rdr_stack_update`` reads the stack word of those four pixels, updates
  median, sum and count, and writes the word back.
- ``rdr_detect`` tests the updated counts of a last-die tile against the
  die-count threshold and queues the candidates.

The lane itself holds the four tile-buffer banks and the ``buffer_phase``
toggle that shares them between intake and resampler.

A tile with die index 0 is the reference of its site. Its projections go to the
reference memory and it initialises the stack. Every later die of the site is
aligned to it and accumulated. The per-tile fields travel with the tile as one
record (``tile_info_t``, 46 bits):

====================  ====  ===================================================
field                 bits  meaning
====================  ====  ===================================================
``site``              22    reticle site
``die``               6     die index within the site, 0 to 63
``last_die``          1     last die of the site
``discard``           1     set by the framer, the tile changes nothing
``exceed_threshold``  10    exceedance threshold, compared with the residual in 8.2 grey levels
``count_threshold``   6     die-count threshold
====================  ====  ===================================================

Algorithms
==========

The reference model and the RTL must agree bit for bit on every rule of this
section. R is the search range (``SEARCH_RANGE`` in the package).

Shift estimate
--------------

The x shift is estimated from the column projections and the y shift from the
row projections, in the same way. With ``cur`` the projection of the tile and
``ref`` that of the reference:

1. SAD(s) = sum over i = R+1 .. 62-R of \|cur[i+s] - ref[i]\|, for every s in
   -(R+1) .. +(R+1). Every shift sums the same 62-2R terms and i+s stays within
   0..63. At R = 2 the window is i = 3 .. 60 (58 terms) and s runs from -3 to
   +3. The accumulators are 20 bits wide, since 58 terms of at most 16,320 stay
   below 2^20.
2. s* is the s in -R .. +R with the smallest SAD. Ties go to the smallest \|s\|,
   then to the negative s.
3. A = SAD(s*-1), B = SAD(s*), C = SAD(s*+1).
4. The fraction is found as follows:

   - if s* = +R and C < B, frac = +8;
   - else if s* = -R and A < B, frac = -8;
   - else den = A - 2B + C, which is never negative here. If den = 0, frac = 0.
     Otherwise q = floor(16 \|A - C\| / den), mag = min(8, floor((q + 1) / 2))
     and frac = sign(A - C) mag.

5. shift = 16 s* + frac, as 8-bit two's complement in 1/16 pixel.

The edge rules and the clamp of the magnitude keep \|shift\| within 16R + 8
(40 sixteenths at R = 2) even when the true shift lies outside the search range
or the fit is degenerate. The tile buffer schedule relies on that bound.

A die-0 tile that is not discarded writes its projections to the reference
memory and has shift 0. A discarded tile has shift 0 and writes nothing.
``est_valid`` pulses once for every tile with its shift.

The tile is taken as displaced by the shift relative to the reference, so that
cur(x) is close to ref(x - shift), and the resampler samples the tile at
(y + sy/16, x + sx/16).

Resampling
----------

For output pixel (y, x) at shift (sx, sy):

- ix = x + (sx >>> 4), fx = sx & 15, iy = y + (sy >>> 4), fy = sy & 15, with an
  arithmetic shift (floor);
- clamp(v) = min(63, max(0, v)), so edge pixels are replicated outside the tile;
- p00 = cur(clamp(iy), clamp(ix)), p01 = cur(clamp(iy), clamp(ix+1)),
  p10 = cur(clamp(iy+1), clamp(ix)), p11 = cur(clamp(iy+1), clamp(ix+1));
- out = ((16-fx)(16-fy) p00 + fx(16-fy) p01 + (16-fx) fy p10 + fx fy p11 + 128) >> 8,
  which is 8 bits and never exceeds 255.

Because of the shift bound, output row y reads input rows y-R-1 to y+R+1 at
most.

Stack update and detection
--------------------------

Each stack entry holds a median m (10 bits, unsigned 8.2 grey levels), a sum
(16 bits) and a count (6 bits). With P = 4 out:

- discarded tile: no read, no write, no candidate;
- die 0: no read, write {m = P, sum = 0, count = 0};
- die > 0: read the old entry, r = \|P - m\|, sum' = min(65535, sum + r),
  count' = min(63, count + 1) if r > exceed_threshold and count otherwise,
  m' = m + 4 if P > m + 4, m - 4 if m > P + 4, and P otherwise.

A last-die tile that is not discarded gives a candidate for every pixel with
count' >= count_threshold, carrying count' and sum'. A die-0 tile that is also
the last die gives count' = 0 and sum' = 0.

The meaning of a die-count threshold of 0 depends on the design:

- In the 1.06 GHz grade as built (the base layers), a threshold of 0 makes
  every pixel of the tile a candidate, 4,096 a lane, which fill the candidate
  stream and hold the ingress while they drain.
- With the detection change of release 1.4 (the metal-only ECO of the lane,
  which the hand-off's ``change`` views carry, and the base layers of the
  1.2 GHz grade), a threshold of 0 means no detection for the tile. The
  stack is updated exactly as before and no candidate is made. Thresholds 1
  to 63 work as before.

With the change, a tile at threshold 0 is still a detecting tile for the tile
records and the queue: it takes a tag, needs ``queue_free`` >= 4 and waits for
its tag like a tile that finds no candidate. A single-die site gives count'
= 0, so with the change it gives no candidate at any threshold. After a reset
every entry of the threshold table holds 63, so only a pixel that exceeded on
63 dies is a candidate and an in-order site of up to 63 dies gives none, in
both releases. The rule is the patch ``eco/change/rtl.patch`` of
``rdr_detect``, whose four hit terms take ``count_threshold != 0``.

A site adds at most 62 residuals of at most 1020 to a sum (63,240), so the sum
saturates only on corrupt input.

Memories
========

===========  ===================  ====================  ========  ==========
use          macro                wrapper               per lane  size (um)
===========  ===================  ====================  ========  ==========
stack        ``fakeram_256x128``  ``rdr_sram_256x128``  4         16.72 x 84
tile buffer  ``fakeram_256x64``   ``rdr_sram_256x64``   4         16.72 x 42
reference    ``fakeram7_64x28``   ``rdr_sram_64x28``    1         14.63 x 6
===========  ===================  ====================  ========  ==========

The nine macros take 8,515 um2 in a lane. They are organised as follows:

- stack: word w = y*16 + x/4 sits in bank w mod 4 at address w/4. Pixel
  n = x mod 4 is at [32n+31:32n], as {median at [31:22], sum at [21:6], count
  at [5:0]}.
- tile buffer: word m of row y holds x = 8m .. 8m+7, pixel n = x mod 8 at
  [8n+7:8n]. It sits in bank 2 slot + (y mod 2) at address (y/2)*8 + m.
- reference: word i = {row_projection[i] at [27:14], column_projection[i] at
  [13:0]}. row_projection[i] is the sum of row i and column_projection[j] the
  sum of column j, 14 bits each (at most 64 x 255 = 16,320). On flat buses
  element i sits at [14i+13:14i].

Every macro is reached through its wrapper only. Read data are valid exactly in
the cycle after a read (enable high, write low) and unknown in any other cycle,
so no unit uses them later. The kit's simulation models OR a write into the old
word, so the project supplies overwrite models of all three, and sign-off
simulates with them.

Tile buffer schedule
--------------------

- The intake fills the two slots alternately, tile by tile, from slot 0 after
  reset. The slot is the tile parity.
- ``buffer_phase`` toggles every cycle and is 0 after reset. A bank takes intake
  writes in cycles with ``buffer_phase`` = 1 and resampler reads in cycles with
  ``buffer_phase`` = 0. Read data return in the next cycle.
- The intake writes one word every two beats. The resampler reads the even-row
  and the odd-row bank of its slot once every two cycles each, and it fetches
  the first word of the next row ahead, so a row change costs no extra read.

A tile takes 1024 cycles to arrive and 1024 to resample. The resampler starts
tile N once its shift is known, E cycles after the tile has ended. Meanwhile the
intake begins tile N+2 in the slot that the resampler is still reading. We guard
this by position, not by time, because a resampler held up by candidates can
fall behind without bound.

**Position rule.** The intake may write row j of slot s only if slot s holds no
tile still to be resampled, or the resampler is working on slot s and has
passed output row j+R+2 (``resample_row`` > j+R+2). ``pix_ready`` is low while
the next beat could not be written. A slot is full from the intake's
``tile_valid`` until the resampler's ``resample_done`` for it. Output row j+R+1
is the last to read row j, and the extra row covers the fetch ahead.

At full rate the rule never holds the intake. Row j of tile N+2 arrives
1024 + 16j cycles after tile N ends, and the resampler has passed output row
j+R+2 by E + 16(j+R+3) cycles, so no stall occurs while E <= 16(61-R), which is
944 cycles at R = 2. The estimator is designed for about 100 cycles, and we hold
E under 400.

Stack bank schedule
-------------------

- The update pipeline never stalls once a word has been read, and every bank
  takes one access a cycle.
- A word read in cycle c is due for write-back in cycle c+5. In steady state the
  read bank is w mod 4 and the write bank (w-5) mod 4, which always differ.
- After a bubble in the input the two can meet. The read then goes ahead and
  the write waits one cycle in a one-word write buffer, so the read-to-write-back
  latency is 5 or 6 cycles. The requirements allow 6.
- A cycle model with random bubbles from 1% to 80% never needed a second buffer
  word. Refusing the read instead locks the lane at two thirds of full rate
  after two bubbles four cycles apart.
- A word is read once a tile, and the next tile of a lane comes at least 1024
  cycles later, so a read never meets a pending write-back of its own word.
- The write buffer acts after any gap in the update's input. In the lane the
  resampler sends a tile without gaps, so it acts where a detecting tile's
  read is held (queue admission and tag wait) or where a gap between two
  resampler jobs meets the last write-backs of a tile. A detecting tile's
  write-backs are never read again, so a fault of the buffer there reaches no
  port (see the verification notes, section Known gaps).

The read register sits in the middle of the stack channel. The farthest bank
pin is then about 95 um away.

Throughput and stalls
=====================

At full rate each lane accepts four pixels a cycle and the block 16, which is
16,000 pixels per kcycle or 16.97 Gpixel/s at 943 ps. The sustained workload
run prints ``FIGURE pixels_per_kcycle N`` with N = 1000 x pixels accepted /
cycles between the first and the last accepted ingress beat, with ``out_ready``
held high. The specification's limit is N >= 15,940 (16.9 Gpixel/s).

These are the only stalls:

====================  =========================================  ==============================================
stall                 where it shows                             while
====================  =========================================  ==============================================
padding a short tile  ``in_ready`` low                           the framer pads the tile to 1024 beats
position rule         ``pix_ready`` low                          the resampler has not passed output row j+R+2 of the old tile
queue admission       stack read held                            ``queue_free`` < 4 (1 + words accepted but not yet delivered)
tag wait              first stack read of a detecting tile held  ``tag_busy`` of its tag is high
egress backpressure   ``cand_ready`` low                         ``out_ready`` is low or the merge serves another lane
reset                 ``in_ready``, the AXI4-Lite readies        ``in_ready`` low while the core is in reset, the AXI4-Lite readies while either domain is
====================  =========================================  ==============================================

A station pops only when every consumer is ready, so a stall in one lane holds
``in_ready`` low for all four. With ``out_ready`` high, only candidates that
come faster than the merge takes them (one a cycle for the block) stall a lane.

Candidate queue and tile records
--------------------------------

- ``rdr_detect`` holds a 32-entry queue that takes up to four candidates a cycle.
  An entry holds the pixel fields (y, x, count, sum) and a 1-bit tag.
- Tags go to detecting tiles only (last die and not discarded) and alternate
  from tile to tile. Two tile records, one for each tag, hold site and die count
  (``dies`` = (die + 1) mod 64). They are joined with the entry at the queue
  output.
- The stack update accepts a word of a detecting tile only if ``queue_free`` >=
  4 (1 + words accepted but not yet delivered to ``rdr_detect``). At most 7
  words are in flight, so at most 28 entries are reserved, the queue never
  overflows and an empty queue always admits a word.
- ``tag_busy[t]`` is high from the first word of a tile with tag t until its last
  word has passed and no queued or output-register candidate carries tag t. The
  first word of a detecting tile waits until ``tag_busy`` of its tag is low.

So a record is never rewritten while a candidate still refers to it. A third
detecting tile waits until every candidate of the first has left the lane.

Top level
=========

Framing
-------

``rdr_ingress_framer`` sits ahead of station 0 and cuts the ingress stream into
tiles of 1024 beats:

- every beat with ``in_first`` starts a tile, and its ``in_header`` is sampled;
- beat 1023 of a tile leaves with ``pix_last`` and the trailer;
- after reset, and after a tile has reached 1024 beats, beats without
  ``in_first`` are accepted and dropped. If a tile runs past 1024 beats, the
  sticky ``STATUS.long_tile`` is set. Its first 1024 beats are processed
  normally.
- an ``in_first`` before beat 1024 ends the current tile early. The framer pads
  the tile to 1024 beats with zero pixels, marks it discard and sets the
  sticky ``STATUS.short_tile``. The ``in_first`` beat that cuts the tile, and
  the beat after it, are taken at once and wait in the framer's port slice,
  and ``in_ready`` is then low until the padding ends. The ``in_first`` beat
  then starts the next tile.

Site validity
-------------

No candidate may come from a site whose die 0 has not been stacked completely
since the last reset. The framer keeps ``site_open`` and ``open_site`` (22 bits)
for this:

- a die-0 tile that completes without discard opens its site (``site_open``
  set, ``open_site`` = its site);
- a tile with die != 0 is marked discard, and sets the sticky
  ``STATUS.orphan_tile``, unless ``site_open`` is set and its site equals
  ``open_site``;
- a discarded die-0 tile closes the site, the end of a last-die tile closes it
  and reset closes it.

``STATUS.site_open`` shows the flag.

Stations and threshold lookup
-----------------------------

- ``rdr_ingress_station`` is a full-rate register slice with a 2-entry skid
  buffer and registered valid and ready. Station 0 holds the framer output,
  station 1 feeds lanes 0 and 1 and station 2, and station 2 feeds lanes 2 and
  3. A station pops only when all its consumers are ready.
- When a header passes the framer, ``THRESH[(die+1) mod 64]`` is looked up in
  ``rdr_regs`` by a pipelined round trip of fixed latency below 16 cycles. The
  result is attached to the last beat of that tile as the trailer, together with
  the discard flag, and travels with that beat through the stations.

A tile therefore uses the table as it stands two edges after its header
leaves the framer's port slice (interface specification, section Ordering).
The last die of a site with n dies uses entry n mod 64 for both thresholds,
and every other die uses its own entry for the exceedance threshold.

Candidate merge and registers
-----------------------------

- ``rdr_cand_merge`` serves the four lanes' candidate streams round robin, one
  candidate a cycle at most, with registered ``out_valid`` and ``out_data``, and
  inserts the lane number. Lanes 0 and 1 first pass an extra register slice,
  since they are far from the north region.
- ``rdr_regs`` holds the status, the counters, the ``SHIFT`` registers fed by the
  lanes' ``est_`` ports and the 64-entry threshold table.
- ``rdr_axil_slave`` runs the AXI4-Lite protocol on ``axi_clk`` and hands each
  access to ``rdr_regs``.

Clocks, resets and modes
========================

===========  =======  ===========================================================
clock        period   source and domain
===========  =======  ===========================================================
``clk``      943 ps   port, drives everything but the AXI4-Lite protocol logic
``axi_clk``  1886 ps  port, drives ``rdr_axil_slave``. It is ``clk`` divided by two in the chip's clock controller, its rising edges aligned with every second rising edge of ``clk``.
===========  =======  ===========================================================

- The two clocks are timed together as related clocks, so data passing between
  them need no synchronizer. ``rdr_axil_slave`` hands each access to
  ``rdr_regs`` by a 4-phase request and acknowledge handshake that carries about
  80 bits, held stable by the requester.
- The ``axi_clk`` tree is balanced to the ``clk`` arrival at the top's
  registers.
- ``rdr_reset_sync`` gives each domain two levels. ``async_n`` is asserted
  asynchronously and released through two flops, and it only forces the ready,
  valid and response outputs at the ports low. ``sync_n`` is the port level
  through two plain flops, for both edges. It drives every synchronous reset and
  every clock-gate override, directly or through the local copies below, and
  the in-reset flag passed to the other domain.
- Each in-reset flag crosses to the other domain through ``rdr_sync_bit`` (two
  flops).
- No other flop has an asynchronous reset, because ASAP7 has no scan flop with
  one. Every register that holds control state is reset, and wide datapath
  registers are not.
- Every clock gate is a ``rdr_clock_gate`` (the kit's ICG) with its test enable
  driven by ``scan_en`` and its enable forced on while its domain is in reset,
  so a synchronous reset reaches the flops behind a closed gate.
- Every unit of the top that runs on ``clk`` (framer, stations, ``rdr_regs``
  and the merge) registers the core ``sync_n`` once more beside its own flops
  and resets from that copy, so no single net from the synchronizer reaches
  every register of the top in one cycle. ``rdr_regs`` keeps one copy for every
  eight threshold entries. The AXI4-Lite slave takes its domain's ``sync_n``
  directly.
- The lane's ``rst_n`` is the top's core ``sync_n``, registered once more in the
  lane. The stations and the lanes therefore leave and enter reset at the same
  edge, and the lane masks ``pix_ready``, ``est_valid`` and ``cand_valid`` with
  its registered reset, so no beat passes to a lane in reset.
- In ``test_mode`` the synchronizers and the lane's reset register are
  bypassed. The top's local copies are not, so in ``test_mode`` the top's units
  follow ``rst_n`` one ``clk`` edge later. They are scan flops on the top's
  ``clk`` chain like any other.

==========  =============  ===========  ===================================
mode        ``test_mode``  ``scan_en``  clocks
==========  =============  ===========  ===================================
``func``    0              0            ``clk`` 943 ps, ``axi_clk`` 1886 ps
``shift``   1              1            both clock ports at 10 ns
==========  =============  ===========  ===================================

Every flop but those of the reset synchronizers is on a scan chain. A lane has
two chains, and the top has one on ``clk`` and one on ``axi_clk``, so no chain
crosses clocks. Chains are first stitched by location after placement and are
stitched again by clock leaf after the clock tree, so that neighbours on a chain
share a clock buffer. In the lane that cut the hold buffers from about 6,000 to
about 900. The lane's chains then run through 34 um tiles in a snake and,
within a tile, from the latest leaf to the earliest, so that a step between
leaves is captured no later than it is launched. ASAP7 scan flops have a QN output only, so the data invert along a
chain.

Clock tree budgets
------------------

- Insertion delay is at most 600 ps from the ``clk`` port to every register of
  the top and of the four lanes, and skew at most 100 ps across all of them, so
  one clock latency serves every instance.
- We planned 300 ps inside a lane and the rest in the top's trunk up the spine.
  The first RVT and LVT trees spent 240 ps in the trunk and 342 ps in the
  lane, and SLVT buffers of x8 and up brought the lane's tree to 261 ps (run
  record *Clock trees of SLVT buffers*). For power, the lane's tree is LVT
  again, with x12 drivers at the sink clusters, and clock gates with more
  than four clusters of registers are cloned, one clone a cluster, before
  the tree is built (run record *Lane power recovery*). In release 1.4 the
  top's LVT trunk reaches the lane pins 201.8 to 211.7 ps after the clock
  port at SS, and the lane's constraint set gives 212 ps as source latency.
  The lane's flow reads the set with the fixed figure of 178 ps that the
  base lane was closed with, since the figure moves no path but the tools'
  results moved with it (run record *Release 1.4*).
- The clock gates of the intake's sums take delay buffers after the tree,
  until the sums trail the window registers that they load by 15 ps at FF.
  The two hang from different branches of the tree, and without it the OCV
  derate on the rest of their clock paths cost the window's inputs 100 to
  400 hold buffers, depending on the placement.
- SRAM clock pins were planned up to 50 ps ahead of the registers that feed
  them. The clock tree builds the lead as skew, and on the routed lane it comes
  to at most 40 ps at SS. That covers most of the macros' input hold without
  buffers, adds the same margin to the read path and stays within the skew
  budget.
- The project's own script measures insertion delay and skew on flat timing.

Timing budgets
==============

- A stack read spends 240 ps in the macro (218 ps typical plus 10%, an
  estimate). With 28 ps setup uncertainty and 30 ps for the setup of the read
  register, 943 - 28 - 240 - 30 = 645 ps remain for the wire and the four-way
  select.
- Every SRAM input needs 55 ps of hold at every corner (50 ps plus 10%, an
  estimate). A lane has 884 SRAM inputs (address, data, enable and write of the
  nine macros, 4 x 138 + 4 x 74 + 36), so one buffer on every input costs about
  60 um2.
- Top port budgets are 420 ps each way for ``in_``, 380 ps for ``out_`` and
  940 ps for ``s_axil_`` (on ``axi_clk``). Sign-off counts them from the mean
  clock arrival at the registers, so the insertion delay does not come out of
  them. Ingress and egress are register to port on both sides.
- The lane's ``pix_``, ``cand_`` and ``est_`` budgets start at half a period each
  way, referenced the same way to the mean arrival at the lane's registers. The
  lane's port registers and the top's lie within the common skew budget, which
  flat timing checks. The budgets are revised once from flat timing of the
  assembled top with extracted parasitics, and each port's worst slack in every
  context is recorded before and after.
- ``clk`` and ``axi_clk`` are the only clocks in ``func``.

Floorplan
=========

The outline was sized from the planned cell count and then measured on the
routed lane. The positions below are those of the 136 x 188 um lane.

Lane outline
------------

Utilisation is the area of standard cells, taps and macros over the core, fill
and decap aside, measured on the routed lane. The target is 53%, stated to the
whole percent, so the routed lane must lie between 52.5% and 53.5%. The
floorplan check holds it there.

=================================================================  ======
item                                                               um2
=================================================================  ======
7,000 scan flops at 0.36 um2 and 17,000 other cells at 0.09 um2    4,100
10% growth from synthesis (scan, clock tree, repair, hold)         410
hold buffers on the SRAM inputs (about five an input)              300
macros (4 x 1,404 + 4 x 702 + 88)                                  8,515
total                                                              13,325
core at 53%                                                        25,140
=================================================================  ======

We first took 136 x 185 um (25,160 um2). The routed lane at that outline
measured 53.68%, about 13,506 um2, so the outline grows to 136 x 188 um
(25,568 um2, within the specification's goal of 25,650 um2), which brings the
same area to about 52.8%. The height holds two
stack banks or four tile-buffer banks (168 um) with 20 um to spare. Macros sit
flush with a core edge, since short rows beside them get no taps.

For the west instances (R0, spine to the east) the columns run from west to
east as follows:

======  ===============================================================  ==========
column  content                                                          width (um)
======  ===============================================================  ==========
1       two stack banks stacked (MY, pins east)                          16.72
2       stack channel with ``rdr_stack_update`` and its read register    22
3       two stack banks stacked (R0, pins west)                          16.72
gap                                                                      4
4       four tile-buffer banks stacked (MY, pins east)                   16.72
5       intake, estimator with the reference memory, resampler,          59
        detection and queue, against the port edge
total                                                                    135.16
======  ===============================================================  ==========

The wide buses stay local, 128 bits from the stack banks into the channel and
64 bits from the tile banks into the logic column. Only the 32-bit resampled
pixel stream and the update results cross the macro columns, on M5 and M6.

Every lane pin is on the edge that faces the spine, from south to north in this
order: test, ``pix_``, ``clk``, ``rst_n``, ``est_``, ``cand_``. The pins keep
clear of the lowest 40 um of that edge, which faces the keep-out on the
north-west instance. The lane's floorplan script places them by interface in
stretches sized by pin count, and it is the source of the lane's pin order.

Top placement
-------------

The west instances are R0 and the east ones MY, so every lane's port edge faces
the spine.

===================================  ====================  ==========
object                               x (um)                y (um)
===================================  ====================  ==========
``u_lane0`` (SW), ``u_lane1`` (SE)   0 to 136, 148 to 284  0 to 188
south spine                          136 to 148            0 to 188
channel between the pairs            0 to 314              188 to 198
``u_lane2`` (NW), ``u_lane3`` (NE)   0 to 136, 178 to 314  198 to 386
process monitor keep-out             136 to 166            198 to 228
north region (top logic)             136 to 166            228 to 386
north spine                          166 to 178            198 to 386
===================================  ====================  ==========

- The die is 136 + 30 + 12 + 136 = 314 um wide and 188 + 10 + 188 = 386 um high.
  The north pair starts at about 198 um, on a point common to the M4 and M6
  track grids, so its pins and supply straps stay on track.
- The spines are 12 um and the channel between the pairs 10 um wide, within
  the 12 um allowed.
- The 30 um keep-out sits on the line of the south spine, beside the lowest
  30 um of the north pair. The spine jogs 30 um east through the channel
  between the pairs, and the north routes run longer. The strip east of
  ``u_lane1`` (284 to 314) holds no lane and is the cost of the keep-out.
- Ingress pins are on the south edge, egress and AXI4-Lite pins on the north
  edge. The 160 ingress pins must sit at the foot of the south spine, because
  the top cannot route horizontally over a lane. In 11 um of it one layer
  gives at most 152 places at every second track (M3, 36 nm pitch), so the
  pins alternate between M3, M5 and M7. The 174 north pins (egress, AXI4-Lite,
  ``axi_clk`` and ``axi_rst_n``) have the 42 um above the north region and
  spine.
- ``clk`` and ``rst_n`` enter at the west end of the channel between the pairs,
  so that the trunk reaches the clock pins of both pairs over about the same
  length. The test ports enter at the east end of the same channel, the top's
  only route from the east edge to the spines.
- The top's registers are placed in fence regions beside the pins they serve.
  The framer and station 0 sit at the south end of the south spine, station 1
  at the south pair's ``pix_`` pins, the merge's slices for lanes 0 and 1 at
  their ``cand_`` pins, and station 2 at the north pair's ``pix_`` pins.
  ``rdr_regs``, ``rdr_axil_slave``, the rest of the merge and the AXI reset
  synchronizer sit in the north region, next to the egress and AXI4-Lite pins.
- Logic joins the fence of the registers that it alone feeds, and the other
  cells join the nearest fence before the clock tree. The fences are released
  at the clock tree, so that port and repair buffers can stay beside their
  loads.
- Lanes route signals and supplies on M1 to M6 and block them for the top. M7
  runs vertically, so the top routes horizontally only in its own area (the
  spines, the channel and the north region).

Power grid and IR drop
======================

Static IR drop is at most 2% per rail in all. Because the drops of the two
levels add, a lane gets 0.5% and the top 1.5%. Macro power is taken as 4 mW for
a 256x128, 2.5 mW for a 256x64 and 0.5 mW for a 64x28, so 26.5 mW a lane and
106 mW for the block, and the drops below rest on those estimates. The
sign-off adds them to each macro's own Liberty power of about 3 mW, so it
judges a lane at 61.8 mW and the block at 255.7 mW at 1.06 GHz.

- A lane has rails on M1 and M2 and pairs of M5 and M6 straps every 2.7 um. The
  pitch is set by static drop, because a pitch of 5.4 um left 1.2% in the lane.
  The lane's power pins are its M6 straps.
- The top has its own M5 and M6 grid in its own area. M7 crosses the lanes and
  lands on their M6 straps, and M8 and M9 carry the mesh, with 2.0 um straps,
  the widest the layers allow.
- The top is fed from the chip's upper grid on M9, at an assumed 50 um pitch:
  straps of each rail every 50 um running east to west, VSS at y = 50k um and
  VDD at y = 25 + 50k um, with a via at each crossing of an M9 strap of the
  rail at x = 12.5 + 25k um (VSS) or 25k um (VDD).
- M8 runs each rail every 50/7 um, so that a strap of each rail lies under
  every feed row, and M9 runs each rail every 25/3 um, so that every feed
  lies on a strap. These are the densest pitches that do both and keep 1 um
  between 2 um straps. With M8 every 10.8 um, the feed current ran up to
  5 um along M9 to the nearest M8 strap, and the top's drop was 1.70%.
- SLVT cells are at most 35% of all cells, which the project's own script
  measures.

=====  ===============  =====  ===================================
level  grid             share  measured at 1.06 GHz, VDD / VSS
=====  ===============  =====  ===================================
lane   M5/M6 at 2.7 um  0.5%   0.474%
top    M8 at 50/7 um    1.5%   1.178% / 1.089%
sum                     2%     1.652% / 1.563%
=====  ===============  =====  ===================================

Spare cells
===========

Both levels carry spare cells in their base layers, so that a functional fix
found after the base layers are frozen needs new metal only. They are placed
in islands spread over the standard-cell area, denser where a late fix is
most likely: the detection pass, candidate queue and stack update in the
lane, and the register block, AXI4-Lite slave, stations and candidate merge
at the top.

An island of the lane holds 12 gates and the ties for their inputs. The top
takes one of each kind, because its 14,000 cells lie along some 700 um of
narrow channels and islands there are many for the cells they serve.

==============  ====  ===  ==================================================
cell            lane  top  serves
==============  ====  ===  ==================================================
``INVx2``       1     1    inversion, a buffer with a second gate, a mux select
``NAND2x1``     2     1    enables, comparator terms, OR of inverted inputs
``NOR2x1``      1     1    enables, AND of inverted inputs
``AND2x2``      2     1    gating a signal by an enable
``OR2x2``       1     1    joining terms
``NAND3x1``     1     1    three-input terms, OR of three inverted bits
``NOR3x1``      1     1    zero tests of three bits
``AO22x1``      1     1    a 2:1 multiplexer with ``INVx2``
``XNOR2x1``     1     1    equality bits of a comparator
``DFFHQNx1``    1     1    one register stage
``TIELOx1``     2     2    low ties, 16 inputs each at most
==============  ====  ===  ==================================================

- Islands are placed after global placement (``flow/spares.tcl``). One is
  seeded at the centre of the logic in each square of 1.25 times the reach,
  and more are added at the logic cell farthest from every island until every
  logic cell lies within 0.9 of the reach and every cell of the dense groups
  within 0.9 of the dense reach, Manhattan, from cell centre to island
  centre. Legalisation then moves the islands' cells by a row or two.
- The limits, which the floorplan check holds both levels to: spare cells 1%
  to 3% of the level's logic cells, every island with the whole mix, every
  logic cell within 25 um of an island in the lane (18 um for the dense
  groups in the flow) and within 50 um at the top (35 um for the dense
  groups in the flow), every spare input tied low and every output open.
- Spares and their tie nets are kept out of repair and resizing (dont_touch)
  and out of the threshold swap. The spare flip-flops are plain ``DFFHQNx1``
  cells with clock and data tied low, so they join no scan chain and no clock
  tree. The sign-off's checks accept them: an early run of the constraint
  checks on a lane with such a register, and the whole runs of release 1.4,
  passed with them.
- Scan coverage: a spare has constant inputs and no load, so none of its
  stuck-at faults can be detected, and a fault list that counts them loses
  coverage in proportion, about 2.6% in the lane and 1.8% at the top when
  counted by cells. Their
  faults are left out of the testable list as redundant. A spare that an ECO
  uses becomes part of the logic that it joins and is tested through it,
  except a spare flip-flop, which an ECO would use outside the chains.
- The cost is 74.7 um2 in the lane, 0.29 points of its utilisation, and
  0.7 uW at the workload.

Sizing parameter
================

The search range R sets the size of the estimator, which holds 2R+3 difference
units per axis (7 at R = 2). R was planned at 4 and may be set from 2 to 6
without a change in throughput. The shift bound 16R + 8 stays within 8 bits
over that range. Cells are counted at the first synthesis and again at the first
placement, and R is set to the value that brings the placed lane nearest to
24,000 cells. The position rule and the SAD window follow R.

We counted the lane at R = 2, 3 and 4 with the same flow, after global
placement with scan flops and before clock tree and repair (run record
*Search range from the placed cell count*):

====  ================  ============  ===========
R     placed cells      flops         utilisation
====  ================  ============  ===========
2     24,407            7,961         53.0%
3     25,261            8,057         53.4%
4     26,343            8,153         54.0%
====  ================  ============  ===========

R is therefore set to 2. The requirements estimate 24,000 cells a lane and
12,000 at the top. The placed lane comes to 24,407 cells at R = 2 in the count
above and the top to 12,840 cells after synthesis (commit f7ffbc7). The
specification's limit files set the cell ceilings at twice each estimate,
48,000 and 24,000, because synthesis settings alone can move a count by up
to half. The lane searches shifts of up to 2 pixels on each
axis and reports at most 2.5 pixels (40 sixteenths). The review's shift cases
scale with R: R - 0.25, R and R + 0.4 pixels, which are 1.75, 2.0 and 2.4
pixels at R = 2, on both axes and both signs.

Implementation state
====================

Both levels are built from RTL to GDS by ``make all``, with the lane at
136 x 188 um and the top at 314.01 x 386.37 um, spare-cell islands in both.
The top then takes its hold ECO: delay cells against its thinnest hold
paths in flat timing (run record *Hold ECO of the released top*), 271 in
release 1.4. Cells that only add margin above a pin's hold target are taken
out again where they cost a lane port group or the top more than 3 ps of
setup at SS. The detection change is a metal-only ECO of the routed lane
from 13 of its spares (run records *Release 1.4* and *Detection change:
spares and rewiring*), and the top with the changed lanes is the top as
handed over. The figures below are from the release build of commit 7062328:
the flow's reports, the project's own checks and the sign-off runs of the
release record.

=====================================  =================  =================  =================
figure                                 ``rdr_lane``       ``calcite_rdr``    changed lane
=====================================  =================  =================  =================
cells after synthesis                  23,136             12,758             23,136
cells placed, spares included          25,314             14,357             25,314
cells routed                           26,405             17,150             26,405
cells after the ECO                    -                  17,421             26,405 (13 spares
                                                                             rewired)
spare cells                            658 (2.56%)        252 (1.79%)        645 unused
routed utilisation                     53.24%             -                  53.24%
setup at SS, sign-off                  +19.0 ps           +129.7 ps          +19.1 ps
hold at FF, sign-off                   +7.1 ps            +10.0 ps           +7.1 ps
flat setup / hold, worst instance      +21.5 / +7.1 ps    +126.4 / +9.9 ps   +21.4 / +7.1 ps
logic power at the workload            7.738 mW           -                  7.739 mW
=====================================  =================  =================  =================

The top's sign-off setup is the top's as built, and its hold the top's as
handed over. Flat timing reads each lane's parasitics as its sign-off run
extracted them, and gives 509.7 ps of insertion delay at SS and 67.0 ps of
skew through the hierarchy (509.8 and 66.9 ps with the changed lanes).

The 1.2 GHz grade (``make GRADE=1200``) is built from the RTL with the
detection change's patches, which its base layers hold, at 833 ps for
``clk`` and 1666 ps for ``axi_clk``. It keeps the outlines, pins, pin
order, channels, keep-out and power grid, and the port budgets of the top in
ps. Its lane has a constraint set of its own, rebudgeted once from flat
timing of the grade's assembly, whose source latency of 212 ps the lane's
flow reads and the top's tree delivers at every lane clock pin within
10 ps. No RTL parameter differs between the grades. In the release run of
release 1.5 (run record *Release 1.5*), whose layouts are those of the
grade's work build (run record *1.2 GHz grade: first closure*), the lane
has 26,885 cells
routed at 53.41% utilisation and signs off at +10.2 ps of setup and +6.6 ps
of hold, and the top, after a hold ECO of 356 buffers, at +53.1 and
+8.7 ps, with +16.0 / +6.5 ps in the lanes and +30.3 / +7.5 ps in the top in
flat timing, 537.0 ps of insertion and 73.1 ps of skew.

Estimates
=========

The fakeram views are typical-only abstracts. Sign-off derates them by 10%, and
every figure that rests on them is an estimate: the macro sizes and the outline
built on them, the 240 ps access and the 645 ps read budget, the 55 ps hold and
the hold-buffer area, and the macro power with the IR drop that follows from it.

RTL freeze
==========

We declare RTL freeze at commit c799eae, the last RTL change then, which a
sign-off crossing failure called for (run record *Top: first whole sign-off
run*). Release 1.3 changed the RTL once more, for power: clock gates on the
shift estimator's fit registers and job record and on the resampler's tile
records, with the lane's power report as the reason (commit 31d0423, run
record *Lane power recovery*). Coverage then stood at 99.8% of lines and 99.1% of branches, above
the 90% bars, and coverage runs in CI from here on. A later RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit.

The figures at freeze, from the flow's reports on commit b093513:

==========  ================  ==============  ==============  ================
level       synthesized       placed          routed          outline
==========  ================  ==============  ==============  ================
lane        22,940 cells      24,476 cells    27,050 cells    136 x 188 um
            (3,816 um2)       (4,812 um2)     (5,077 um2)     core and die
top         12,846 cells      14,248 cells    17,713 cells    314.01 x 386.37
                              (2,286 um2)     (2,583 um2)     um die
==========  ================  ==============  ==============  ================

Lane areas include the taps and leave out the 8,515 um2 of macros. At freeze
the lane measured 52.2% after placement and 53.19% routed, in the sign-off's
utilisation. The SLVT clock tree that followed brought the routed lane to
52.88% (run record *Clock trees of SLVT buffers*).
