=================
Integration notes
=================

Calcite-RDR is a hard block of about 314 x 386 um in ASAP7. The 128-bit pixel
stream enters on its south edge, and candidates leave on the north edge, where
the AXI4-Lite port also sits. Inside are four hardened lanes around a spine that
carries the top logic.

The block is 314.01 x 386.37 um, with lanes of 136 x 188 um. It is handed
over as release 1.5, whose 1.06 GHz layouts are those of release 1.4.
Figures in these notes are from release 1.5's release runs (run record
*Release 1.5*), unless another run record is named.

Clocks
======

- ``clk`` has a period of 943 ps (1.06 GHz).
- ``axi_clk`` must be ``clk`` divided by two in the chip's clock controller, with
  its rising edges aligned with every second rising edge of ``clk``. The block
  times the two as related clocks and passes data between them without
  synchronizers, so the relation must hold at the block's pins.
- The ``s_axil_`` ports are timed on ``axi_clk`` at the boundary.
- Inside the block, insertion delay from the ``clk`` pin to any register is at
  most 600 ps and skew at most 100 ps. Flat timing measures up to 509.7 ps
  at SS and 324.0 ps at FF, with 67.0 ps and 48.1 ps of skew. The
  ``axi_clk`` tree is balanced to the ``clk`` arrival at the top's
  registers.
- For balancing the adjacent blocks, the top's Liberty views carry the clock
  tree paths to its port registers, over both edges and without OCV
  derates.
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

Resets are asynchronous. ``scan_en`` and ``test_mode`` are static in ``func``,
and the scan ports keep 94 ps outside there. In ``shift`` every port has 4 ns
of its 10 ns period outside. The top's views were checked against flat timing
at SS and FF (``make liberty-check``): the setup and hold arcs of all 332
``in_``, ``out_`` and ``s_axil_`` ports agree within 1.1 ps. In flat timing
with 0 ps of minimum delay at every input, hold at FF inside the block is at
least +7.1 ps (+9.9 ps in the top's own logic).

The lanes' ports are internal. Their constraint set, rebudgeted once from
flat timing, is part of the hand-off as ``constraints/rdr_lane.*.sdc`` (run
record *Lane port rebudget from flat timing*). Its source latency, 212 ps,
is the latest arrival of the top's ``clk`` at a lane's clock pin at SS
(201.8 to 211.7 ps, run record *Release 1.4*), so that a lane's own report
of its clock latency counts the whole insertion. The lane's flow reads the set with the
fixed figure of 178 ps that the base lane was closed with, which moves no
path. Every port of every lane copy lies within the set in flat timing of
the assembly (``make eco-check``).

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
- Every pin's edge, layer and position stands in the pin order tables
  (``doc/pin_order_calcite_rdr.rst`` and ``doc/pin_order_rdr_lane.rst``),
  generated from the routed layouts by ``make pin-order``. The floorplan check
  holds the layouts to them.

The block keeps a 30 x 30 um keep-out for the die's process monitor at x 136 to
166 um and y 198 to 228 um from its lower left corner, beside the lowest 30 um
of the north pair. It places no cell there and routes no signal through it on
M1 to M7.

Power
=====

- The block routes signals up to M7. M8 and M9 carry its power mesh, which
  lands on the lanes' M6 straps. Both layers have 2 um straps. On M9, each
  rail runs every 25/3 um (VSS at x = 4.167 + 8.333k um, VDD halfway
  between), and these straps are the block's supply pins. On M8, each rail
  runs every 50/7 um (VSS at y = 7.143k um, VDD halfway between).
- The chip must feed the mesh from an upper grid of straps running east to
  west, each rail every 50 um, VSS at y = 50k um and VDD at y = 25 + 50k um
  from the block's lower left corner, with vias at least where a strap
  crosses the M9 straps of its rail at x = 12.5 + 25k um (VSS) or 25k um
  (VDD). M8 has a strap of each rail under each of these rows. A grid at
  another offset leaves the feed current to run along M9 to M8, which cost
  up to 4 mV in the block (run record *Top power grid under the feed rows*).
- Static IR drop inside the block is at most 2% per rail, 1.5% in the top and
  0.5% in a lane. Fed at those crossings only, the sign-off measures 1.178%
  on VDD and 1.089% on VSS in the top, and 0.474% in a lane, so 1.652% and
  1.563% through the hierarchy. Vias at more crossings would only lower
  these. The chip's drop above M9 comes on top.
- The sign-off adds the estimated macro power (4, 2.5 and 0.5 mW a macro,
  106 mW in all) to each macro's own Liberty power of about 3 mW, so the
  drops above are judged at 255 mW for the block, of which 216 mW is in the
  36 macros.

The 1.2 GHz grade
=================

The 1.2 GHz grade has the function of the changed design (section Detection
change of release 1.4) and the same ports, outline, pins, pin order,
keep-out and power grid as the 1.06 GHz grade, so it drops into the same
chip floorplan. Its views are handed over in ``build/handoff/1200/``. The
figures below are from release 1.5's release runs, but for the Liberty
clock paths, which are from the grade's work build (run record *1.2 GHz
grade: first closure*), whose layouts the release rebuilt byte for byte.
An integrator changes the following.

- ``clk`` has a period of 833 ps (1.2 GHz) and ``axi_clk`` of 1666 ps,
  still ``clk`` divided by two with aligned rising edges. ``shift`` mode
  stays at 10 ns.
- The constraint sets are ``constraints/calcite_rdr_1200.func.sdc`` and the
  common ``constraints/calcite_rdr.shift.sdc``. The port budgets are the
  same in ps: 420 ps for ``in_``, 380 ps for ``out_`` and 940 ps for
  ``s_axil_`` each way, 0 ps minimum, and 94 ps outside the scan ports in
  ``func``.
- Flat timing measures up to 537.0 ps of insertion at SS and 338.3 ps at FF,
  with 73.1 ps and 59.5 ps of skew. The top's Liberty views carry clock
  tree paths to its port registers of 394 to 537 ps for ``clk`` and 421 to
  504 ps for ``axi_clk`` at SS, and 243 to 334 ps and 217 to 258 ps at FF.
- Inside the block, the top's tree holds every lane clock pin at the lane
  set's source latency of 212 ps within 10 ps at SS (213.8 to 216.8 ps).
  The lane's set (``constraints/rdr_lane_1200.func.sdc``) is its own,
  rebudgeted once from flat timing of the grade's assembly, and the lane's
  flow reads the same figure, so a lane view and the top agree on it. A
  chip that places the grade's lane under a top of its own must deliver
  ``clk`` at the lane's clock pin at 212 ps at SS within 10 ps, and meet
  the lane set's port budgets, which are not those of the 1.06 GHz set.
- Power rises with the clock: the sign-off reads 288.5 mW for the block at
  the workload, against 255.7 mW at 1.06 GHz, and 69.8 mW for a lane
  against 61.8 mW, with the specification's macro estimates of 4.53, 2.83
  and 0.57 mW a macro added to the macros' own Liberty power. The chip's
  supply and its package budget take about 13% more current.
- The static drop inside the block is shared 0.6% to a lane and 1.4% to the
  top, 2% per rail in all. The sign-off measures 0.535% in a lane and
  1.316% on VDD and 1.242% on VSS in the top, 1.851% and 1.777% through the
  hierarchy, with the chip's upper grid as in section Power. The chip's
  drop above M9 comes on top, and leaves less headroom than at 1.06 GHz.

Test
====

The block has ten scan chains on ``scan_in[9:0]`` and ``scan_out[9:0]``, two
for each lane, one for the top's ``clk`` flops and one for its ``axi_clk`` flops.

=========================  ===========  ==========  ==============
chains                     clock        flops each  polarity
=========================  ===========  ==========  ==============
0, 2, 4, 6 (lane chain 0)  ``clk``      3,981       inverting
1, 3, 5, 7 (lane chain 1)  ``clk``      3,980       non-inverting
8                          ``clk``      3,522       non-inverting
9                          ``axi_clk``  118         non-inverting
=========================  ===========  ==========  ==============

Shift runs with ``test_mode`` and ``scan_en`` high at 10 ns. The chains are
stitched by clock leaf after the clock tree and invert at every flop, so a
chain's polarity follows its length, which the final netlist gives. The
project's scan shift check traces and shifts every chain of both final netlists.
``test_mode`` also hands the resets from the pins to the synchronized levels
and the lanes, and the top's units take them one ``clk`` edge later.

Hand-off views
==============

``make all`` builds both levels and the top's ECO, and ``make handoff``
gathers the views as handed over in ``build/handoff/`` with a manifest that
names each file, its level, the commit and the stage that made it. The
lane's views come from its routed layout; the top's from its layout after
the hold ECO.

=======================  =====================================  ===========================================
view                     ``rdr_lane``                           ``calcite_rdr``
=======================  =====================================  ===========================================
GDS                      routed lane                            top with the lane's GDS at the four places
LEF abstract             pins and supply pins on M6, M1 to M6   pins, supply pins on M9, M1 to M9 blocked
                         blocked over the outline               over the outline but for the keep-out on
                                                                M1 to M7
Liberty                  SS, TT, FF                             SS, TT, FF, against the lanes' views
netlist                  final, with scan chains, and one       final, with scan chains, and one with
                         with supply connections                supply connections
SPEF                     one, from the final stage              one, from the views stage
SDC                      ``func`` and ``shift`` sets            ``func`` and ``shift`` sets
pin order                ``doc/pin_order_rdr_lane.rst``         ``doc/pin_order_calcite_rdr.rst``
=======================  =====================================  ===========================================

- Each Liberty view is written in a session of its own for its corner, from
  the functional constraints without driving cells. The setup and hold arcs
  carry the 5% OCV derates, and the clock-to-output arcs do not, so a user
  applies the chip's own derates to those.
- The kit's extraction rules have one corner, so one SPEF per level serves
  SS, TT and FF, as in sign-off.
- The functional SDCs take their port delays from the mean register arrival
  through the sign-off command's helper script, which a user must have.
- The top's abstract blocks every layer it uses over the whole outline, but
  leaves the process monitor's keep-out free on M1 to M7 and on the threshold
  layers, so the chip can place the monitor there. The M8 and M9 mesh crosses
  the keep-out.

Detection change of release 1.4
===============================

The 1.06 GHz grade is handed over twice. The base (``build/handoff/``) is
the design as built, with spare cells in both levels' base layers and the old
meaning of a die-count threshold of 0. The changed design
(``build/handoff/change/``) gives a threshold of 0 the meaning of no
detection for the tile (interface specification, section Registers). It is a
metal-only ECO of the lane, built from the base lane's spare cells, and the
top is the base top with the changed lanes.

What an integrator does differently for the changed design:

- Take the lane's GDS, netlists, Liberty views and SPEF from ``change/``.
  Every cell of the lane keeps its master, place and orientation, so the
  base layers, the lane's LEF abstract, pins and outline are the base's.
  Only the metal and via layers that the ECO rerouted differ, which the
  release record lists.
- Take the top's GDS from ``change/``: it is the base top's layout with the
  changed lane's GDS at the four places. The top's netlist, LEF and SPEF are
  the base's, and its Liberty views are written again against the changed
  lane's views.
- The lane's ports, port timing budgets, clocks, resets and scan chains do
  not change, so the chip's constraints and scan patterns stay as they are.
  Scan patterns must be generated from the changed netlists, because the
  ECO's gates join the capture logic of the detection pass.
- Software must take the threshold rule from the chip's revision, since the
  ID register reads the same in both.
- The spare cells that the ECO did not use stay in both levels for later
  metal-only fixes.

Estimates
=========

The SRAM views are typical-only abstracts, derated by 10% in timing. The
access and hold figures of the macros, the macro power (4, 2.5 and 0.5 mW a
macro, 106 mW in all, judged with the macros' Liberty power on top) and
the IR drops built on it are estimates.
