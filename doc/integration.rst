=================
Integration notes
=================

Calcite-RDR is a hard block of about 314 x 380 um in ASAP7. The 128-bit pixel
stream enters on its south edge, and candidates leave on the north edge, where
the AXI4-Lite port also sits. Inside are four hardened lanes around a spine that
carries the top logic. The size is an estimate until RTL freeze.

None of the hand-off views below is built yet. The figures in these notes are
the plan's and will be replaced by measured ones at sign-off.

Clocks
======

- ``clk`` has a period of 943 ps (1.06 GHz).
- ``axi_clk`` must be ``clk`` divided by two in the chip's clock controller, with
  its rising edges aligned with every second rising edge of ``clk``. The block
  times the two as related clocks and passes data between them without
  synchronizers, so the relation must hold at the block's pins.
- The ``s_axil_`` ports are timed on ``axi_clk`` at the boundary.
- Inside the block, insertion delay from the ``clk`` pin to any register is at
  most 600 ps and skew at most 100 ps. The ``axi_clk`` tree is balanced to the
  ``clk`` arrival at the top's registers. The measured mean arrival at the port
  registers will be handed over with the views, so that the chip can balance the
  adjacent blocks to it.
- In ``shift`` mode both clock pins run at 10 ns.

Resets
======

- ``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain.
  Both are active low, asserted asynchronously and released through
  synchronizers inside the block.
- Minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``axi_clk`` cycles for
  ``axi_rst_n``. Both clocks must run during a reset.
- No order is required. The two may be asserted together at power-up or each
  alone at any time.
- An AXI4-Lite reset alone leaves pixel processing and every register value as
  they are.
- A core reset alone clears the threshold table to its reset values, so
  software must write the thresholds again afterwards. Until the next
  ``in_first`` the block accepts and drops ingress beats.

The interface specification, section Resets, gives the outcome of every
access that meets a reset.

Port timing
===========

Budgets are the external delay allowed at the block's pins, counted from the
mean clock arrival at the block's own registers. Ingress and egress are
register to port on both sides.

============  ===========  ========  =============
ports         clock        each way  minimum delay
============  ===========  ========  =============
``in_``       ``clk``      420 ps    0 ps
``out_``      ``clk``      380 ps    0 ps
``s_axil_``   ``axi_clk``  940 ps    0 ps
============  ===========  ========  =============

Resets are asynchronous. ``scan_en`` and ``test_mode`` are static in ``func``.

Pins and floorplan
==================

- Ingress pins (``in_``) are on the south edge at the foot of the spine, between
  x 136.5 and 147.5 um.
- Egress (``out_``) and AXI4-Lite pins are on the north edge above the top's
  north region, between x 137 and 177 um.
- ``axi_clk`` and ``axi_rst_n`` are on the north edge beside the AXI4-Lite pins.
- ``clk`` and ``rst_n`` are on the west edge and ``scan_en``, ``test_mode`` and
  the scan ports on the east edge, both between y 186 and 194 um, where the
  channel between the pairs meets the edge.
- The pin order will be handed over as a list of pins with edge and position.

The block keeps a 30 x 30 um keep-out for the die's process monitor at x 136 to
166 um and y 195 to 225 um from its lower left corner. It places no cell or pin
there and routes no signal through it on M1 to M7.

Power
=====

- The block routes signals up to M7. M8 and M9 carry its power mesh, which
  lands on the lanes' M6 straps.
- The chip must feed the mesh on M9 at a pitch of about 50 um.
- Static IR drop inside the block is at most 2% per rail, 1.5% in the top and
  0.5% in a lane. The chip's drop above M9 comes on top of that.
- The macros draw an estimated 106 mW in all (36 fakeram macros).

Test
====

The block has ten scan chains on ``scan_in[9:0]`` and ``scan_out[9:0]``, two
for each lane, one for the top's ``clk`` flops and one for its ``axi_clk`` flops.
Shift runs with ``test_mode`` and ``scan_en`` high at 10 ns. The chains invert at
every flop, so a chain's polarity follows its length, which is known after
stitching. ``test_mode`` also hands the resets straight from the pins to the
logic.

Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - view
     - content
     - state
   * - GDS
     - merged layout of the top with the four lanes
     - not built
   * - LEF
     - abstract of ``calcite_rdr`` with pins, keep-out and blockages
     - not built
   * - Liberty
     - timing model of ``calcite_rdr`` at the SS and FF corners
     - not built
   * - netlists
     - ``calcite_rdr`` and ``rdr_lane``, with scan chains
     - not built
   * - SPEF
     - parasitics of both levels
     - not built
   * - SDC
     - constraint set by mode, with its rebudget record
     - not built
   * - pin order
     - pin, edge and position
     - not built

The views will be built from the repository's Makefile.
