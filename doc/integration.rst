=================
Integration notes
=================

Calcite-RDR is a hard block of about 314 x 386 um in ASAP7. The 128-bit pixel
stream enters on its south edge, and candidates leave on the north edge, where
the AXI4-Lite port also sits. Inside are four hardened lanes around a spine that
carries the top logic.

The lane is being rebuilt at 136 x 188 um, which sets the block's height, so
the positions in these notes follow the specification's plan for that outline.
Nothing is signed off at the top yet, and the views below come from the build
at the earlier 136 x 185 um lane.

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
- ``in_ready`` rises 4 ``clk`` cycles after ``rst_n`` is released. The AXI4-Lite
  readies rise up to 10 ``clk`` cycles after a release (8 after ``rst_n``
  alone). An access may be offered at once and waits for its ready.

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
  x 136.5 and 147.5 um, alternating between M3, M5 and M7.
- Egress (``out_``) and AXI4-Lite pins are on the north edge above the top's
  north region, between x 137 and 177 um, on M5 and M7.
- ``axi_clk`` and ``axi_rst_n`` are on the north edge beside the AXI4-Lite pins.
- ``clk`` and ``rst_n`` enter at the west end and ``scan_en``, ``test_mode`` and
  the scan ports at the east end of the channel between the pairs (y 188 to
  198 um), on M4 and M6.
- The top's floorplan script places every port, and the placed layout gives
  each pin's edge and position. The lane's pin order comes from the lane's
  floorplan script, which places the pins by interface from south to north.

The block keeps a 30 x 30 um keep-out for the die's process monitor at x 136 to
166 um and y 198 to 228 um from its lower left corner, beside the lowest 30 um
of the north pair. It places no cell there and routes no signal through it on
M1 to M7.

Power
=====

- The block routes signals up to M7. M8 and M9 carry its power mesh, which
  lands on the lanes' M6 straps.
- The chip must feed the mesh on M9 at a pitch of about 50 um.
- Static IR drop inside the block is at most 2% per rail, 1.5% in the top and
  0.5% in a lane. The build at the 185 um lane measured 1.32% in the top and
  0.474% in a lane. The chip's drop above M9 comes on top of that.
- The macros draw an estimated 106 mW in all (36 fakeram macros), and the
  drops rest on that estimate.

Test
====

The block has ten scan chains on ``scan_in[9:0]`` and ``scan_out[9:0]``, two
for each lane, one for the top's ``clk`` flops and one for its ``axi_clk`` flops.
Shift runs with ``test_mode`` and ``scan_en`` high at 10 ns. The chains are
stitched by clock leaf after the clock tree and invert at every flop, so a
chain's polarity follows its length, which the final netlist gives. The
project's scan shift check traces and shifts every chain of both netlists.
``test_mode`` also hands the resets from the pins to the synchronized levels
and the lanes, and the top's units take them one ``clk`` edge later.

Hand-off views
==============

``make`` builds the views below from the repository and the installed tools.
The lane's Liberty files are written one corner a session from the functional
constraints.

.. list-table::
   :header-rows: 1

   * - view
     - ``rdr_lane``
     - ``calcite_rdr``
   * - GDS
     - built
     - built, with the lane's GDS at the four places
   * - LEF
     - abstract, built
     - not built
   * - Liberty
     - SS, TT and FF, built
     - not built
   * - netlist
     - final netlist with scan chains, built
     - built
   * - SPEF
     - built
     - not written by the flow, extracted by the flat timing check
   * - SDC
     - functional constraints, built
     - constraint sets by mode, kept in the repository
   * - pin order
     - from the lane's floorplan script
     - from the top's floorplan script

None of these views is signed off. They will be rebuilt at the 136 x 188 um
lane.
