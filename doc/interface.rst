=====================
Calcite-RDR interface
=====================

The block takes tiles of pixels on a 128-bit valid/ready stream, returns defect
candidates on a 64-bit valid/ready stream and is configured over AXI4-Lite. The
pixel and candidate streams run on ``clk`` and the AXI4-Lite port on ``axi_clk``,
which is ``clk`` divided by two with aligned rising edges. A transfer takes
place on a rising edge of its clock at which valid and ready are both high.
The pixel source may drop ``in_valid`` before its beat is taken. Except in
reset, the block holds ``out_valid`` and ``out_data`` until they are
accepted.

Top ports
=========

``calcite_rdr``. Port timing is given in the integration notes.

================  ===  =====  ========  ===============================================
port              dir  width  clock     meaning
================  ===  =====  ========  ===============================================
clk               in   1                core clock, 943 ps
rst_n             in   1      async     core reset, active low
axi_clk           in   1                AXI4-Lite clock, ``clk`` / 2, rising edges aligned
axi_rst_n         in   1      async     AXI4-Lite reset, active low
in_valid          in   1      clk       ingress beat valid
in_ready          out  1      clk       ingress beat accepted, common to the four lanes
in_data           in   128    clk       four pixels for each lane (section Tile format)
in_first          in   1      clk       first beat of a tile
in_header         in   29     clk       tile header, sampled with ``in_first``
out_valid         out  1      clk       candidate valid
out_ready         in   1      clk       candidate accepted
out_data          out  64     clk       candidate (section Candidate format)
s_axil_awvalid    in   1      axi_clk   write address valid
s_axil_awready    out  1      axi_clk   write address ready
s_axil_awaddr     in   12     axi_clk   write byte address
s_axil_wvalid     in   1      axi_clk   write data valid
s_axil_wready     out  1      axi_clk   write data ready
s_axil_wdata      in   32     axi_clk   write data
s_axil_wstrb      in   4      axi_clk   write byte strobes
s_axil_bvalid     out  1      axi_clk   write response valid
s_axil_bready     in   1      axi_clk   write response ready
s_axil_bresp      out  2      axi_clk   write response, OKAY (00) or SLVERR (10)
s_axil_arvalid    in   1      axi_clk   read address valid
s_axil_arready    out  1      axi_clk   read address ready
s_axil_araddr     in   12     axi_clk   read byte address
s_axil_rvalid     out  1      axi_clk   read data valid
s_axil_rready     in   1      axi_clk   read data ready
s_axil_rdata      out  32     axi_clk   read data
s_axil_rresp      out  2      axi_clk   read response, OKAY (00) or SLVERR (10)
scan_en           in   1      static    scan shift enable (section Test ports)
test_mode         in   1      static    test mode (section Test ports)
scan_in           in   10     shift     scan chain inputs
scan_out          out  10     shift     scan chain outputs
================  ===  =====  ========  ===============================================

Lane ports
==========

``rdr_lane``. Every port is synchronous to ``clk``.

================  ===  =====  ==========================================================
port              dir  width  meaning
================  ===  =====  ==========================================================
clk               in   1      core clock
rst_n             in   1      synchronous reset, active low (the top's synchronized core reset)
scan_en           in   1      scan shift enable
test_mode         in   1      test mode, bypasses the lane's reset register
scan_in           in   2      scan chain inputs
scan_out          out  2      scan chain outputs (low until chains are stitched)
pix_valid         in   1      beat valid
pix_ready         out  1      beat accepted, registered
pix_data          in   32     the lane's four pixels of the beat
pix_first         in   1      first beat of a tile
pix_last          in   1      beat 1023 of a tile
pix_header        in   29     tile header, valid with ``pix_first``
pix_trailer       in   17     thresholds and discard flag, valid with ``pix_last``
est_valid         out  1      one-cycle pulse, once for every tile
est_shift_x       out  8      x shift, two's complement, 1/16 pixel
est_shift_y       out  8      y shift, two's complement, 1/16 pixel
cand_valid        out  1      candidate valid
cand_ready        in   1      candidate accepted
cand_data         out  62     candidate without the lane number
================  ===  =====  ==========================================================

The top drives every lane with ``pix_first`` on beat 0 and ``pix_last`` on beat
1023 of each tile. A lane's ``est_valid`` shift is 0 for a die-0 tile and for a
discarded tile.

Tile format
===========

A tile is 1024 beats. Beat b carries row y = b / 16. Lane k takes
``in_data[32k+31:32k]``, and within those 32 bits pixel x = 4 (b mod 16) + n is
at bits [8n+7:8n]. The four lanes receive four tiles that share one header.

=============  ======  =========================================================
field          bits    meaning
=============  ======  =========================================================
site           [28:7]  reticle site
die            [6:1]   die index within the site, 0 to 63; 0 is the reference
last_die       [0]     last die of the site
=============  ======  =========================================================

``in_header`` and ``pix_header`` have this layout. The dies of a site are
expected in order, die 0 first, ending with the tile that has ``last_die``.
Framing, padding of short tiles and the discard of tiles from a site without a
complete die 0 follow the specification, sections Framing and Site validity.

``pix_trailer`` holds {discard at [16], exceed_threshold at [15:6],
count_threshold at [5:0]}, looked up as described in the specification, section
Stations and threshold lookup.

Candidate format
================

=========  =========  =========  ================================================
field      out_data   cand_data  meaning
=========  =========  =========  ================================================
site       [63:42]    [61:40]    reticle site
lane       [41:40]               lane that found the candidate
y          [39:34]    [39:34]    pixel row
x          [33:28]    [33:28]    pixel column
count      [27:22]    [27:22]    exceedance count after the last die
dies       [21:16]    [21:16]    (die index of the last-die tile + 1) mod 64
sum        [15:0]     [15:0]     residual sum after the last die, 8.2 grey levels
=========  =========  =========  ================================================

Register map
============

Addresses are byte addresses of 32-bit words. Bits not listed read as 0 and
ignore writes.

=============  ==========  ======  ==================================================================
address        name        access  content
=============  ==========  ======  ==================================================================
0x000          ID          RO      0x52445231
0x004          STATUS      RO/W1C  [0] short_tile, [1] long_tile, [2] orphan_tile (sticky, write 1 to clear), [3] site_open (RO)
0x008          TILES       RO      tiles started since reset
0x00C          DISCARDS    RO      tiles marked discard since reset
0x010          CANDIDATES  RO      candidates accepted on ``out_`` since reset
0x020 + 4k     SHIFT_k     RO      [7:0] shift_x, [15:8] shift_y of lane k's last estimate, k = 0..3
0x100 + 4i     THRESH_i    RW      [9:0] exceedance threshold, [21:16] die-count threshold, i = 0..63
=============  ==========  ======  ==================================================================

- Every register resets to 0, except ID and THRESH_i, whose reset value is
  0x003F0028 (exceedance threshold 40, die-count threshold 63).
- A die-count threshold of 0 has two meanings. In the 1.06 GHz grade as
  built it makes every pixel of a last-die tile a candidate, 4,096 a lane,
  and ``in_ready`` is held while they drain. With the detection change of
  release 1.4, which the changed 1.06 GHz design and the 1.2 GHz grade
  carry, it means no detection for the tile: the stack is updated as before
  and no candidate is made (specification, section Stack update and
  detection). ID reads 0x52445231 with either rule, so software takes the
  rule from the chip's revision. The reset value, 63, gives no candidate
  with either rule for an in-order site of up to 63 dies.
- The three counters are 32 bits wide and wrap. TILES counts a tile when
  its header leaves the framer, and DISCARDS counts a discarded tile when
  its last beat leaves it, once even when the tile is both short and
  orphaned. SHIFT_k is loaded at each ``est_valid`` of lane k.
- THRESH_i honours ``wstrb`` byte by byte. A write to STATUS clears only the
  bits written as 1 in bytes whose strobe is set.
- A write to a read-only register is ignored and answered OKAY. An unmapped
  address reads 0 with SLVERR, and a write to it is ignored with SLVERR.
- Address bits [1:0] are ignored.

Ordering
========

Inside the block one AXI4-Lite access is carried out at a time, and the next
starts only after the response of the last has been accepted. The slave holds
at most one write address, one write data and one read address. AW and W may
arrive in either order, and a write is pending once both have been received.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - THRESH_i write and the lookup of entry i in the same cycle
     - The lookup gets the old value. Lookups from the next cycle get the new one.
   * - THRESH_i write while a tile that uses entry i is in the lanes
     - The tile keeps the thresholds looked up when its header passed the
       framer. A write answered before the tile's ``in_first`` beat is taken
       applies to the tile. A write whose AW or W is taken at or after the
       edge that takes the second beat after the tile's ``in_first`` beat
       does not. Between the two, the outcome is free.
   * - a write and a read both pending when the next access starts
     - The write goes first, whichever arrived first, so a read of the same
       register returns the new value.
   * - a read pending while only AW or only W of a write has arrived
     - The read goes first.
   * - STATUS write 1 to clear and the event that sets the bit, in the same cycle
     - The bit stays set.
   * - counter or SHIFT_k read and its update in the same cycle
     - The read returns the value before the update. SHIFT_k never mixes two
       estimates.
   * - candidates of different lanes
     - The order is free (round robin, one candidate a cycle on ``out_``).
   * - candidates of one lane
     - Tiles in arrival order, and within a tile raster order (y, then x).
   * - ``in_first`` while a short tile is padded
     - The ``in_first`` beat that cuts the tile, and the beat after it, are
       taken at once and wait while the framer pads. ``in_ready`` is then low
       until the padding ends.
   * - a tile both orphaned and short
     - Both STATUS bits are set and the tile is counted once in DISCARDS.
   * - AXI4-Lite access and a reset of either domain
     - As in section Resets.

Resets
======

Each reset port is asserted asynchronously and may be released in any order.
The ready, valid and response outputs of a domain go low as soon as its reset
port is asserted, without waiting for the clock. After release they rise as
follows, in ``clk`` cycles from a release just after a rising edge common to
both clocks, with every synchronizer flop resolving at the first edge:

=========================  ================  ==========================================
released                   ``in_ready``      ``awready``, ``wready``, ``arready``
=========================  ================  ==========================================
``rst_n`` alone            4                 8
``axi_rst_n`` alone        not affected      10
both together              4                 10
=========================  ================  ==========================================

With ``test_mode`` high, ``in_ready`` rises 2 cycles after ``rst_n`` is
released, and the AXI4-Lite readies rise no later than the table gives.

``in_ready`` waits for the two synchronizer flops, the framer's copy of the core
reset and the ready register of its port slice. The AXI4-Lite readies wait for
their domain's release and for the in-reset flag of the other domain to clear
through two flops. Released one ``clk`` cycle after an ``axi_clk`` edge, they
rise one cycle earlier. A synchronizer flop that resolves late adds one cycle.

Core reset alone (``rst_n``):

- ``in_ready`` and ``out_valid`` are low. Beats and candidates inside the block
  are lost.
- Framer, stations, lanes and ``rdr_regs`` are cleared. THRESH returns to its
  reset value, the counters, STATUS and SHIFT to 0, and the site is closed. The
  stack memories keep their contents, but the closed site keeps them from giving
  candidates.
- After release, beats without ``in_first`` are accepted and dropped. A beat
  with ``in_first`` offered in the first cycle after release waits until
  ``in_ready`` rises and then starts a tile.
- ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` go low once the
  AXI side has seen the core in reset (within 9 ``clk`` cycles) and stay low until
  it has seen the release. An access whose handshake with ``rdr_regs`` has not
  completed by then ends with SLVERR (read data 0). A write of which only AW
  or only W had been taken ends the same way when its other half arrives.
  An access completed before keeps its response, and a write it made is
  cleared by the reset.

AXI4-Lite reset alone (``axi_rst_n``):

- The ``s_axil_`` ready and valid outputs and ``s_axil_bresp`` and
  ``s_axil_rresp`` are low. A response not yet accepted is lost.
- A write whose request ``rdr_regs`` had taken before the reset reached it is
  applied. Any other pending write is not. Nothing else in the core changes.
- The core keeps processing pixels and keeps every register value.
- After release, an access offered in the first cycle waits until the ready
  rises and then completes normally.

Minimum reset lengths
---------------------

``rst_n`` must be held low for at least 16 ``clk`` cycles and ``axi_rst_n`` for at
least 8 ``axi_clk`` cycles (also 16 ``clk`` cycles). Each reset is timed from its
assertion, with the rising edges of ``clk`` counted 1, 2, 3 after it. The first
synchronizer flop may resolve late, so each synchronizer is counted at three
edges.

Every unit of the top on ``clk`` (framer, stations, ``rdr_regs`` and the merge)
resets from its own registered copy of the core ``sync_n``, as the lane does, so
the top's registers are reset one edge later than a direct connection would
give. The AXI4-Lite slave uses its domain's ``sync_n`` directly.

.. list-table:: Core reset, latest ``clk`` edge of each step
   :header-rows: 1

   * - step
     - edge
   * - core ``sync_n`` low
     - 3
   * - local reset copies of the top's units and the lane's reset register
       low, the lane's ``pix_ready``, ``est_valid`` and ``cand_valid`` masked,
       clock gates forced open
     - 4
   * - top core registers, THRESH and lane registers reset
     - 5
   * - core in-reset flag through two ``axi_clk`` flops
     - 7
   * - AXI side holds its readies low, ends a pending access and drops its request
     - 9
   * - ``rdr_regs`` sees the request low
     - 10

Held for 16 cycles, the core reset keeps the local copies low up to edge 18 at
least, so ``rdr_regs`` leaves reset with the request low and no stale access,
eight edges after the last step.

.. list-table:: AXI4-Lite reset, latest ``clk`` edge of each step
   :header-rows: 1

   * - step
     - edge
   * - AXI ``sync_n`` low (three ``axi_clk`` edges)
     - 6
   * - AXI registers reset, request low
     - 8
   * - AXI in-reset flag through two ``clk`` flops
     - 8
   * - ``rdr_regs`` ignores the request and drops its acknowledge
     - 9
   * - AXI side sees the acknowledge low
     - 10

Held for 8 ``axi_clk`` cycles, the AXI reset keeps its registers in reset up to
edge 18 at least, so the 4-phase handshake is back at rest, with request and
acknowledge low, before either side can start a new access.

No pipeline needs draining. Each stage's valid bit, the stations and the
threshold lookup included, is reset at the same edge. These lengths also clear
the block from an unknown power-up state. Every control register is reset by
edge 5, the clock gates are open while it is, and the stack and tile-buffer
data are read only after they have been written.

A lane's own ``rst_n`` is synchronous, and the lane registers it once. Its
registers are reset at every edge from the one after ``rst_n`` is first sampled
low up to the one at which it is first sampled high. ``pix_ready``,
``est_valid`` and ``cand_valid`` are masked with the registered reset, so they
are low from the edge at which ``rst_n`` is first sampled low until the lane
leaves reset. The top's stations take the core reset through their own
register at the same edge as the lanes, and since ``pix_ready`` is masked from
that edge, no beat passes to a lane in reset.

Test ports
==========

- ``test_mode`` is 0 in ``func``. When 1, both outputs of each reset synchronizer
  and the lane's reset register follow the reset port, so a tester controls the
  resets directly. The local reset copies of the top's units stay in the path,
  so those units follow ``rst_n`` one ``clk`` edge later.
- ``scan_en`` is 0 in ``func``. When 1, every scan flop takes its scan input and
  every clock gate is open.
- ``scan_in[2k+1:2k]`` and ``scan_out[2k+1:2k]`` are the two chains of lane k.
  Chain 8 holds the top's ``clk`` flops and chain 9 its ``axi_clk`` flops. In
  ``shift`` both clocks run at 10 ns.
- The reset synchronizer flops are on no chain. ASAP7 scan flops give QN only,
  so each chain inverts at every flop and its polarity follows its length.
- In the RTL ``scan_out`` is tied low and ``scan_in`` is unused. Chains are
  stitched in the layout, by location after placement and again by clock leaf
  after the clock tree, so a chain's length and polarity are known from the
  netlist only.
