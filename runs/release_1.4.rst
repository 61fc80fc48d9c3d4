Release 1.4
===========

Release 1.4 is the commit tagged ``v1.4``. Its design files, flow, ECO
scripts, patches, constraints, sign-off configurations and pending list are
those of commit 98de55f, on which the release's ``make signoff`` ran. The
commits after it change documents, run records, the recorded figures, the
report excerpts and the pictures.

Both levels now carry spare cells in their base layers, and the detection
change (a die-count threshold of 0 means no detection for the tile) is built
from the lane's spares as a metal-only ECO. The sign-off has five
configurations: ``rdr_lane`` (the base lane), ``rdr_lane_change`` (the lane
after the ECO, with a ``[frozen]`` table against the base lane),
``calcite_rdr`` (the top as built), ``calcite_rdr_eco`` (the top as handed
over, after its hold ECO) and ``calcite_rdr_change`` (the top as handed over
with the changed lanes).

How it was run
--------------

1. ``make signoff THREADS=6 SIGNOFF_CORES=6`` on commit 98de55f, in a clean
   clone beside the specification's lock with ``build/`` empty, built both
   levels to GDS, the top's hold ECO, the lane's metal-only ECO and the
   hand-off views of the base and of the change, then ran the five whole
   sign-off runs with ``--record``, one after the other, and then the
   project's own checks. It exited 2 after 2 h 37 min: the five runs and every own check ran, and three parts failed (below).
2. Each ``--release`` run started on the same build as soon as its
   ``--record`` run had finished, beside the next record run, with 4 cores
   and its own output folder.

A first ``make signoff`` of commit dea727f, the commit before, stopped in
its flow: the patched lane's synthesis read the patched RTL before the copy
that holds it was made, which the work build, where the copy stood, had not
shown. Commit 7fd2170 orders the two, and a build of the change from an
empty folder then passed. That attempt's lane record run passed and is not
used. CI ran on dea727f (``runs/ci.rst``); the commits after it change only
the change's build order, a picture rule and documents.

Verdicts
--------

=====================================  ======  ===============================================
run                                    time    verdict
=====================================  ======  ===============================================
``rdr_lane``, ``--record``             16 min  SIGNOFF PASS, 28 passed
``rdr_lane_change``, ``--record``      20 min  SIGNOFF PASS, 29 passed
``calcite_rdr``, ``--record``          29 min  SIGNOFF PASS, 29 passed
``calcite_rdr_eco``, ``--record``      25 min  SIGNOFF PASS, 30 passed
``calcite_rdr_change``, ``--record``   24 min  SIGNOFF FAIL, 29 passed, failed: frozen
``rdr_lane``, ``--release``            29 min  SIGNOFF PASS, 29 passed
``rdr_lane_change``, ``--release``     27 min  SIGNOFF PASS, 30 passed
``calcite_rdr``, ``--release``         38 min  SIGNOFF PASS, 30 passed
``calcite_rdr_eco``, ``--release``     37 min  SIGNOFF PASS, 31 passed
``calcite_rdr_change``, ``--release``  35 min  SIGNOFF FAIL, 30 passed, failed: frozen
=====================================  ======  ===============================================

The frozen check of ``calcite_rdr_change`` stops with "frozen.start is the
final layout itself": the top with the changed lanes is the handed-over
top's own DEF, as the release intends. ``make change-top-compare``, run on
the release build afterwards, found the top's netlist, netlist with
supplies, abstract, SPEF and both constraint sets in the change's hand-off
the same bytes as the base's, and fails on a copy with one line of the
netlist altered; the top GDS check of the change passed 3 of 3.

Spare cells
-----------

From the floorplan check of the release build (``make top-check``):

======================  =============================  ============================
item                    ``rdr_lane`` (routed)          ``calcite_rdr`` (placed)
======================  =============================  ============================
islands                 47                             21
spare cells, ties in    658, 2.56% of 25,747 logic     252, 1.79% of 14,105 logic
                        cells                          cells
mix                     INVx2 47, NAND2x1 94, NOR2x1   one of each kind an island,
                        47, AND2x2 94, OR2x2 47,       TIELOx1 42
                        NAND3x1 47, NOR3x1 47, AO22x1
                        47, XNOR2x1 47, DFFHQNx1 47,
                        TIELOx1 94
farthest logic cell     22.0 um (limit 25)             39.4 um (limit 50)
inputs tied, outputs    all                            all
open
area                    74.7 um2, 0.29 points of the   -
                        lane's utilisation
======================  =============================  ============================

Islands are placed after placement and repair, before legalisation
(``flow/spares.tcl``). Placed at global placement, the top's islands missed
the port and repair buffers that came after, and the farthest top cell was
170.7 um from an island; placed after repair, 39.4 um. At the lane's reach of
25 um the top's islands made 9% of its cells (84 islands), because its cells
lie along some 700 um of narrow channels; the top therefore has a reach of
50 um and one cell of each kind an island.

The spare flip-flops have their clock and data tied low. The sign-off's
checks accept them: an early run of the constraint checks on a lane with
such a register passed, and so did every whole run of this release. The
project's own checks count them apart (power table, flat timing, hold
margin), since they have no clock.

The detection change
--------------------

``eco/lane_change.tcl`` rewires 13 spares of the base lane: two NAND3 and an
OR2 for the nonzero flag of each tile record's die-count threshold, an AO22
and two inverters for the flag of the record in the output stage, and an
AND2 at each of the four capture registers of the hit test. The spares, the
pins rewired and the paths before and after are in ``runs/lane_change.rst``.
The record index's register drives only a short stub to an inverter beside
it: a first version wired the index to a distant inverter, and the long wire
on the index's output cost the setup-critical compare path 82 ps (flow
extraction, -1.6 ps).

The sign-off of ``rdr_lane_change`` passed its frozen check's 7 items
against the base lane's routed DEF (ports, pins, pin order, outline, clock
tree, placement and base layers) and its goals: 0 cells added, removed,
moved or resized, and 43 nets rerouted, the 40 that the ECO routed again
and 3 neighbours that the router moved. The changed wires lie on M1 to M6
and their vias; no cell, fill cell or base layer changed. The paths into
the capture registers at sign-off:

==========================  ==============  ==============
figure (sign-off)           ``rdr_lane``    ``rdr_lane_change``
==========================  ==============  ==============
worst setup at SS           +19.0 ps        +19.1 ps
worst hold at FF            +7.1 ps         +7.1 ps
logic power, workload       7.738 mW        7.739 mW
==========================  ==============  ==============

The worst setup path of both is in the intake (``u_intake.header[23]``);
the paths through the ECO's spares are not among the sign-off's worst. The
flow's extraction gives them +33.3 to +61.7 ps of setup, against +80.8 to
+110.3 ps before the change (``runs/lane_change.rst``).

Base lane: hold at the window
-----------------------------

With the spares placed, the lane took 538 to 751 hold buffers, 241 to 384
of them at the estimator's window, against 85 in release 1.3; CTS's
``-max_skew`` at 10 ps in place of 25 gave the same tree. A probe of the
worst hold path into each of the 1,792 window registers, on the tree of a
build with the spares placed at global placement, found the intake's row
and column sums at the start of 1,618 of them and the window itself of 174. The sums and the
window hang from different branches of the tree, whose paths part after the
second level, and the 5% OCV derate on the rest of each path (over 300 ps)
takes about 25 ps from every sum-to-window path of some 41 ps. The mean
arrivals of the two differed by under 5 ps, so balancing them did nothing.
``flow/skew_balance.tcl`` now delays each clock gate of the sums until its
registers trail the window registers that they load by 15 ps at FF (210
BUFx2 cells in 72 gated branches, 4 uW at the workload): 296 hold buffers,
28 of them at the window.

Base lane: hold step after routing
----------------------------------

The routed hold margin went from 6 to 8 ps, so that flat hold stays over
5 ps on the sign-off's parasitics, which read the lane's hold about 1.5 ps
lower than the flow's. The first build with it lost 20 ps of setup: the step
put a delay cell on a port path with 10 ps to spare. Delay cells now go only
to endpoints with at least 45 ps of setup (two endpoints were left).

Lane source latency
-------------------

On the new base the top delivers the lane's clock at 201.8 to 211.7 ps at
SS, so the set's source latency is now 212 ps (``make eco-check`` failed the
set's 178 ps). With the flow reading 212 ps, the lane's tree moved, its
views' tree latency rose from 234.7 to 242.5 ps, and the top then delivered
164.1 to 181.8 ps and missed flat setup by 75.3 ps, with 15 lane port groups
outside the set. The slow Liberty view written with 178 and with 212 ps is
the same file, so the flow reads 178 ps, the figure that the base was built
with, and the set carries 212 ps.

Figures
-------

==========================  ==============  ===================  ================  ==================
figure (sign-off)           ``rdr_lane``    ``rdr_lane_change``  ``calcite_rdr``   ``calcite_rdr_eco``
==========================  ==============  ===================  ================  ==================
setup at SS                 +19.0 ps        +19.1 ps             +129.7 ps         +131.4 ps
hold at FF                  +7.1 ps         +7.1 ps              +7.4 ps           +10.0 ps
power, workload             61.758 mW       61.759 mW            255.66 mW         255.67 mW
cell area                   4,987.5 um2     4,987.5 um2          2,576.6 um2       2,592.6 um2
==========================  ==============  ===================  ================  ==================

``calcite_rdr_change`` gives the figures of ``calcite_rdr_eco``. Flat
timing on the lanes' sign-off parasitics: setup at SS +21.5 ps in the lanes
and +126.4 ps in the top, hold at FF +7.1 and +9.9 ps; insertion 509.7 ps
and skew 67.0 ps at SS. With the changed lanes: +21.4 and +7.1 ps in the
lanes.

Own checks
----------

Passed: floorplan (19 of 19) and its bad input, flat timing at both corners
for the base and for the changed lanes, scan shift of the base and of the
changed netlists, ECO check bad input, hierarchy (SLVT 3.0% and 1.1%, IR
0.474%, 1.178% and 1.089%, sums 1.652% and 1.563%), Liberty against flat
timing, hold margin and its bad inputs, power table (7.738 mW, -11.2%, 296
hold buffers) and its bad inputs, top GDS check, four-state reset.

Failed: ``make equiv-change`` (no answer, below) and ``make eco-check``, one
item of 104: setup through the ``est_`` outputs of ``u_lane2`` at +429.5 ps
against +458.5 ps before the top's hold ECO.

Not run or not closed
---------------------

- The own equivalence step gives no answer on routed netlists, base or
  changed: 6,240 registers find no partner after a 1,200 s search. Tried:
  the base synthesis's register names, the reset named, clock gates as
  enables, and in a probe the flow's 60 gate clones merged back (which
  brought the unpaired registers to 52, still with no answer). The sign-off's
  equiv and rtl checks prove the changed lane against the resynthesised
  patched RTL.
- The ECO check's ``est_`` item above, not analysed; the top's hold ECO has
  no setup floor.
- ``calcite_rdr_change`` frozen: a fault of the command for this case
  (pending row ``tool:``).
- The patched bench lacks the bubbles write-back check and a reset-values
  run (design review E2, E4, E9).
- The macro_power pending row; a second rebudget was not run.
