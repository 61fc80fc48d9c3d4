Release 1.4
===========

Release 1.4 is the commit tagged ``v1.4``. Its design files, flow, ECO
scripts, patches, constraints, sign-off configurations and pending list are
those of commit 7062328, on which the release's ``make signoff`` ran. The
commits after it change documents, run records, the recorded figures, the
report excerpts and the pictures.

Both levels carry spare cells in their base layers, and the detection
change (a die-count threshold of 0 means no detection for the tile) is built
from the lane's spares as a metal-only ECO. The sign-off has five
configurations: ``rdr_lane`` (the base lane), ``rdr_lane_change`` (the lane
after the ECO, with a ``[frozen]`` table against the base lane),
``calcite_rdr`` (the top as built), ``calcite_rdr_eco`` (the top as handed
over, after its hold ECO) and ``calcite_rdr_change`` (the top as handed over
with the changed lanes).

How it was run
--------------

1. ``make signoff THREADS=6 SIGNOFF_CORES=6`` on commit 7062328, in a clean
   clone beside the specification's lock with ``build/`` empty, built both
   levels to GDS, the top's hold ECO, the lane's metal-only ECO and the
   hand-off views of the base and of the change (in about 10 minutes), then ran the
   five whole sign-off runs with ``--record``, one after the other, and then
   the project's own checks. It took 3 h 38 min, the five runs
   and every own check ran, and the only part that failed is the frozen
   check of ``calcite_rdr_change`` (below). The make's own exit status was
   not captured, because the shell that logged it was stopped while the
   make ran on; its log shows every own check passing.
2. The ``--release`` runs of ``rdr_lane`` and ``rdr_lane_change`` started on
   the same build as soon as their ``--record`` runs had finished, with 4
   cores and their own output folders. That of ``calcite_rdr_change``
   started during the record run of ``calcite_rdr``, since it reads only the
   build and the changed lane's record run, and those of ``calcite_rdr`` and
   ``calcite_rdr_eco`` after their record runs. The machine ran two or three
   sign-off runs at a time, and CI (``runs/ci.rst``) during the first hour.

The build is the same as the work build of the same commit, byte for byte in
the DEF of every level and ECO, and the lane's figures are those of the
first release run of release 1.4 (below), whose lane layout it repeats.

The first release run
---------------------

A first release run of release 1.4, on commit 98de55f, gave SIGNOFF PASS for
four configurations and left three parts open, which this run closes or
keeps:

- ``make eco-check`` failed one item of 104: setup at SS through the
  ``est_`` outputs of ``u_lane2`` at +429.5 ps against +458.5 ps before the
  top's hold ECO. The ECO had put a delay cell ahead of each of four
  ``u_regs.shift`` captures for ``est_valid``, whose hold outside the lane
  (-0.6 ps) met the set's -5 ps and missed only the ECO's 5 ps margin.
  Those four captures carry the worst setup of the whole group, and each
  cell cost 33 ps at SS. The ECO now records the setup of the top and of
  every lane port group before its cells, and takes out again the cells of
  a target that only lacks margin where they sit on the worst path of a
  group that lost more than 3 ps. In this build it took out exactly those
  four cells, and 271 remain (275 before).
- ``make equiv-change`` gave no answer (6,240 registers without partner).
  The registers that hang under the clock gate clones, which the flow makes
  before its tree, find no partner. Folded back into their gates, after a
  check that each clone's clock, enable and test enable reach its gate's
  sources through buffers and inverters alone, the routed base lane proved
  equal to the RTL in about a minute (``make equiv-final``). The changed lane
  then still had no answer after 13 minutes while guided by the base
  synthesis's register names, and proved in under a minute guided by the
  patched synthesis, whose register names are the base's.
- ``calcite_rdr_change`` failed its frozen check on the command's refusal
  of a start that is the final layout itself. Run again in this session with
  the command's version 1.6d, the check refused it in the same words, so
  the pending row stands.

The patched bench's zero run now also covers the lost write-backs, a site at
the threshold table's reset values and the discarded last dies at
thresholds 0 and 1 (design review rows E2, E4 and E9).

Verdicts
--------

=====================================  ======  ===================================================
run                                    time    verdict
=====================================  ======  ===================================================
``rdr_lane``, ``--record``             30 min  SIGNOFF PASS, 28 passed
``rdr_lane_change``, ``--record``      33 min  SIGNOFF PASS, 29 passed
``calcite_rdr``, ``--record``          47 min  SIGNOFF PASS, 29 passed
``calcite_rdr_eco``, ``--record``      43 min  SIGNOFF PASS, 30 passed
``calcite_rdr_change``, ``--record``   48 min  SIGNOFF OPEN, 29 passed, open: frozen (pending row)
``rdr_lane``, ``--release``            43 min  SIGNOFF PASS, 29 passed
``rdr_lane_change``, ``--release``     48 min  SIGNOFF PASS, 30 passed
``calcite_rdr``, ``--release``         63 min  SIGNOFF PASS, 30 passed
``calcite_rdr_eco``, ``--release``     70 min  SIGNOFF PASS, 31 passed
``calcite_rdr_change``, ``--release``  65 min  SIGNOFF FAIL, 30 passed, failed: frozen
=====================================  ======  ===================================================

Each time is the last check's finishing time in the run's summary. The runs
took up to twice as long as in the first release run because two or three
of them shared the machine.

The frozen check of ``calcite_rdr_change`` stops with "frozen.start is the
final layout itself": the top with the changed lanes is the handed-over
top's own DEF, as the release intends. ``make change-top-compare`` on the
release build afterwards (``make change-top-compare
change-top-compare-bad``) found the top's netlist, netlist with supplies,
abstract, SPEF and both constraint sets in the change's hand-off the same
bytes as the base's, and failed on a copy with one line of the netlist
altered; the top GDS check of the change passed 3 of 3.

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
tree, placement and base layers) and its 7 goals: 0 cells added, removed,
moved or resized, and 43 nets rerouted, the 40 that the ECO routed again
and 3 neighbours that the router moved. The changed wires lie on M1 to M6
and their vias; no cell, fill cell or base layer changed.

==========================  ==============  ===================
figure (sign-off)           ``rdr_lane``    ``rdr_lane_change``
==========================  ==============  ===================
worst setup at SS           +19.0 ps        +19.1 ps
worst hold at FF            +7.1 ps         +7.1 ps
logic power, workload       7.738 mW        7.739 mW
==========================  ==============  ===================

The worst setup path of both is in the intake (``u_intake.header[23]``);
the paths through the ECO's spares are not among the sign-off's worst. The
flow's extraction gives them +33.3 to +61.7 ps of setup, against +80.8 to
+110.3 ps before the change (``runs/lane_change.rst``).

Top hold ECO
------------

The top's hold ECO (``eco/top_hold.tcl``) starts from the top as built and
takes its targets from flat timing of that assembly at FF: 240 pins, top
endpoints whose flat hold is under 5 ps plus a 5 ps margin and lane outputs
whose hold outside the lane is under the set's -5 ps plus the same margin.
It put 275 delay cells ahead of them, one for each 10 ps of each shortfall.

In the first release run 4 of them cost the ``est_`` port group of
``u_lane2`` 29 ps of setup in flat timing, which the ECO check holds to
5 ps. ``est_valid`` of ``u_lane2`` reaches the 16 registers of
``u_regs.shift[47:32]`` through one buffer of fanout 16, and those paths are
the group's worst, all within 1 ps of each other (flat, before the ECO)::

    Startpoint: u_lane2/u_shift_est.est_valid$_DFF_P_
    Endpoint: u_regs.shift[47]$_DFFE_PP_
       81.8  712.6 ^ u_lane2/output1866/Y (BUFx2_ASAP7_75t_R)
       56.1  803.2 v load_slew1559/Y (BUFx2_ASAP7_75t_R)
       61.7  864.9 v _16617_/Y (AO32x1_ASAP7_75t_R)
             458.5   slack (MET)

and after it, at one of the four captures that took a cell::

       59.8  863.7 v _16613_/Y (AO32x1_ASAP7_75t_R)
       33.6  897.3 v eco_hold_109/Y (HB1xp67_ASAP7_75t_R)
             427.2   slack (MET)

Those four captures had 36.8 to 43.0 ps of flat hold. The cells were there
for the port's hold outside the lane, -0.6 ps against the set's -5 ps, so
they added margin only. The ECO now measures the setup at SS of the top and
of every lane port group of every copy (the groups of the port budgets)
before its cells and with them, and where a group has lost more than 3 ps
it takes out the cells of the worst path's endpoint if their target only
lacks margin, and puts the endpoint back on its own net. A loss that a
needed cell causes stays and is printed. The session times the top against
the lane's views, so it keeps 2 ps of the check's 5 ps in hand. In the
release build it took out exactly the four cells above, and 271 remain
(``reports/eco_setup.rpt`` of the ECO lists each group before and with the
cells).

=========================================  ==================  ==================
figure                                     first release run   this run
=========================================  ==================  ==================
delay cells                                275                 271
flat setup at SS, ``est_`` of ``u_lane2``  +429.5 ps           +458.5 ps
flat setup at SS, top                      +126.4 ps           +126.4 ps
flat hold at FF, top                       +9.9 ps             +9.9 ps
sign-off setup at SS / hold at FF          +131.4 / +10.0 ps   +131.4 / +10.0 ps
``make eco-check``                         1 of 104 failed     passed
=========================================  ==================  ==================

Base lane: hold at the window
-----------------------------

With the spares placed, the lane took 538 to 751 hold buffers, 241 to 384
of them at the estimator's window, against 85 in release 1.3; CTS's
``-max_skew`` at 10 ps in place of 25 gave the same tree. A probe of the
worst hold path into each of the 1,792 window registers, on the tree of a
build with the spares placed at global placement, found the intake's row
and column sums at the start of 1,618 of them and the window itself of 174.
The sums and the window hang from different branches of the tree, whose
paths part after the second level, and the 5% OCV derate on the rest of
each path (over 300 ps) takes about 25 ps from every sum-to-window path of
some 41 ps. The mean arrivals of the two differed by under 5 ps, so
balancing them did nothing. ``flow/skew_balance.tcl`` now delays each clock
gate of the sums until its registers trail the window registers that they
load by 15 ps at FF (210 BUFx2 cells in 72 gated branches, 4 uW at the
workload): 296 hold buffers, 28 of them at the window.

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
cell area                   4,987.5 um2     4,987.5 um2          2,576.6 um2       2,592.4 um2
==========================  ==============  ===================  ================  ==================

``calcite_rdr_change`` gives the figures of ``calcite_rdr_eco`` (power
255.68 mW). Flat timing on the lanes' sign-off parasitics: setup at SS
+21.5 ps in the lanes and +126.4 ps in the top, hold at FF +7.1 and +9.9 ps;
insertion 509.7 ps and skew 67.0 ps at SS. With the changed lanes: +21.4
and +7.1 ps in the lanes, +126.4 and +10.0 ps in the top, 509.8 and
66.9 ps.

Own checks
----------

All passed in the make: floorplan (19 of 19) and its bad input, flat timing
at both corners for the base and for the changed lanes, the equivalence of
the routed base lane and of the changed lane against the patched RTL (both
equivalent) and the fold's bad input, scan shift of the base and of the
changed netlists, the ECO check (0 of 104 failed) and its bad input,
hierarchy (SLVT 3.0% and 1.1%, IR 0.474%, 1.178% and 1.089%, sums 1.652%
and 1.563%), Liberty against flat timing, hold margin and its bad inputs,
power table (7.738 mW, -11.2%, 296 hold buffers) and its bad inputs, top
GDS checks, four-state reset. ``make change-top-compare`` and its bad input
passed on the same build after the make.

Not closed
----------

- ``calcite_rdr_change`` frozen: the command refuses a start that is the
  final layout itself (pending row ``tool:``); the byte compare above
  stands in.
- The stack's write buffer acts only in detecting tiles in every bench run,
  so a fault in it reaches no port (verification notes, section Known
  gaps).
- The equivalence of a routed lane is proved on a copy with the clock gate
  clones folded, whose own wiring the fold's input check holds.
- The macro_power pending row; a second rebudget was not run.
