1.2 GHz grade: first closure
============================

The 1.2 GHz grade runs ``clk`` at 833 ps and ``axi_clk`` at 1666 ps at SS,
with the same function, ports, outlines, pins and pin order as the 1.06 GHz
grade. It is built from the released RTL with the detection change's
patches applied, in folders of its own (``make GRADE=1200 ...``), and signed
off as ``rdr_lane_1200``, ``calcite_rdr_1200`` (the top as built) and
``calcite_rdr_1200_eco`` (the top as handed over, after its hold ECO). The
1.06 GHz grade stays as released: after the flow changes below, its lane,
top, top ECO and changed lane rebuild to the same DEF bytes as release
1.4's build.

All builds below ran on one machine. The first ones ran at 8 threads. The
grade was then built again from empty folders at 6 threads, the count of
``make``'s default and of the release runs, and gave the same flow figures
at every stage.

Timing classes of the 1.06 GHz databases at 833 ps
--------------------------------------------------

We first timed the routed lane and top of release 1.4 at 833 ps, with the
sign-off's SS parasitics and the grade's constraint sets (static timing
only), and sorted every endpoint by class (``make timing-classes``, columns
1.06 below). The lane missed by up to 88.5 ps in the intake, the estimator
and the resampler, and by less in the stack update and the detection pass.
The top met 833 ps everywhere, with +22 ps left at its ingress ports.

Endpoints of the lane by class, with the worst path to each endpoint
(``runs/grade_1200_lane_classes.rst``):

.. include:: grade_1200_lane_classes.rst

Endpoints of the top, timed against each grade's lane view
(``runs/grade_1200_top_classes.rst``):

.. include:: grade_1200_top_classes.rst

A class is named by the unit of the path's endpoint, and a path that starts
at a stack SRAM and ends in the stack update is the stack read. The worst
path to most stack update endpoints starts at a register, so that class
holds only four endpoints. The 1.06 columns use the grade's revised lane
set, whose port budgets are tighter than the first set's, so some lane
ports fail there.

The classes share one cause. The lane's netlist was synthesized for 943 ps,
and synthesis had left no slack in the long adders and comparators of the
intake, the estimator and the resampler. Since the grade is built from the
patched sources anyway, its synthesis reads its own 833 ps set. The first
placed lane of the grade then showed +24.8 ps, at 52.7% utilisation against
the 1.06 GHz lane's 52.5%, with 10.7% of its cells in SLVT before the
threshold swap. No RTL change was needed, and the means that followed were
the clock tree, the rebudget and the top's ECO.

Lane constraint set and its rebudget
------------------------------------

The lane's set started with half a period, 416.5 ps, as the maximum delay
outside every port, and with the minimum delays of the 1.06 GHz set. The
first assembly of the grade (lane and top routed at 8 threads) was timed
flat with extracted parasitics, and ``checks/hierarchy.py budgets`` turned
its port tables into the revised set by the rule of the 1.06 GHz rebudget
(run record *Lane port rebudget from flat timing*): the worst external delay
over the four copies plus 10% or 20 ps, rounded outwards to 5 ps. The table
is in ``runs/rebudget_1200.rst``. Each port's worst slack in every copy
before and after, the after column from flat timing of the assembly as
handed over, is in ``runs/rebudget_1200_port_slack.rst``. No port has
negative slack after the rebudget.

===================  ===========  ==========
group                before (ps)  after (ps)
===================  ===========  ==========
``pix_`` inputs      416.5 / -20  490 / 20
``pix_ready``        416.5 / 30   515 / 35
``est_`` outputs     416.5 / -5   520 / -20
``cand_ready``       416.5 / 0    250 / 15
``cand_`` outputs    416.5 / -5   265 / -20
``rst_n``            416.5 / 40   470 / 95
scan inputs          416.5 / -5   525 / 5
``scan_out``         416.5 / 35   490 / 20
===================  ===========  ==========

The figures are the maximum and minimum delays outside the lane. The lane
was built again to the revised set and closed at +10.2 ps of setup at SS
and +6.6 ps of hold at FF in its sign-off.

The lane clock pins
-------------------

The lane's flow and its set carry one figure, 212 ps, and the top's tree
must deliver it at every lane clock pin within 10 ps at SS. The tree
builder balances the pins against the lane's own insertion, and put them
at 190 ps by its estimate and about 198 ps by extraction. The top's tree
step now puts delay stages in front of each pin until the estimated
arrival reaches the figure, choosing among the smallest LVT, SLVT and RVT
buffers. The route step then tries each stage's threshold flavour, which
share a footprint, on the extracted layout, and keeps the set whose late
arrival at SS lies nearest 212 ps, with no wire changed.

=======  ======  ===========================  ==========================
lane     stages  route step, extracted (ps)   flat timing, sign-off (ps)
=======  ======  ===========================  ==========================
u_lane0  2       204.1, trimmed to 211.1      214.3
u_lane1  2       210.7                        213.8
u_lane2  1       211.1                        216.5
u_lane3  2       216.9, trimmed to 211.2      216.8
=======  ======  ===========================  ==========================

Two earlier settings failed. One LVT stage put the pins at 220.4 to
222.2 ps (one outside the window), and stages chosen on the estimate alone
put them at 200.3 to 208.1 ps (one outside). Flat timing reads 2 to 6 ps
above the route step's extraction, because it uses the sign-off's
parasitics of the lane copies.

The top's hold ECO
------------------

The top as built meets its own sign-off, but flat timing of the assembly
read -4.1 ps of hold at FF on the ``cand_data`` outputs of ``u_lane1`` into
the merge's skid registers, and found several lane outputs outside the
revised set's minimum delays. The top therefore takes a hold ECO as in the
1.06 GHz grade (``eco/top_hold.tcl``). Three settings were tried:

- A margin of 5 ps everywhere and the kit's delay cell (HB1xp67, counted
  10 ps at FF) gave 226 targets, and flat setup in the top fell from +34.9
  to -2.3 ps on the ingress paths, where one such cell took 78 ps at SS.
- A margin of 2 ps gave flat setup of +5.5 ps on the flow's lane parasitics
  but +4.7 ps on the sign-off's, and the ``pix_ready`` output of
  ``u_lane0`` stayed 0.7 ps outside its set's minimum delay, because one
  cell gave only 5.1 ps at FF.
- A margin of 2 ps at endpoints and 5 ps at lane outputs, with the smallest
  RVT buffer counted 5 ps a cell, gave 46 endpoint and 84 lane output
  targets and 356 cells. Flat timing reads setup +30.3 ps in the top and
  +16.0 ps in the lanes, and hold +7.5 ps in the top and +6.5 ps in the
  lanes, and ``make eco-check`` passes with the grade's period, its pin
  window and its setup target of +5 ps.

The ECO check of the 1.06 GHz grade holds the handed-over top within 5 ps
of the top as built. The grade has no earlier release to stay near, so its
check holds the grade's own target of +5 ps instead.

Sign-off and own checks
-----------------------

Sign-off of the work build of commit b09b781's design files, at 6 threads:

========================  ======  ==========  =========  ============
configuration             checks  setup (ps)  hold (ps)  verdict
========================  ======  ==========  =========  ============
``rdr_lane_1200``         28      +10.2       +6.6       SIGNOFF PASS
``calcite_rdr_1200``      29      +58.4       +8.7       SIGNOFF PASS
``calcite_rdr_1200_eco``  30      +53.1       +8.7       SIGNOFF PASS
========================  ======  ==========  =========  ============

The grade's own checks on that build all passed: flat timing at SS and FF
(setup +30.3 ps in the top and +16.0 ps in the lanes, hold at FF +7.5 and
+6.5 ps, insertion 537.0 ps and skew 73.1 ps at SS, lane clock pins at
213.8 to 216.8 ps), the ECO check, the floorplan check (lane utilisation
53.41%, 630 spares in the lane at 2.40% and 22.2 um, 228 in the top at
1.63% and 42.3 um), the equivalence proof of the routed lane with its clock
gate clones folded, the SLVT shares (3.7% and 2.3%), the static drops
(0.535% in the lane, 1.316% on VDD and 1.242% on VSS in the top, 1.851% and
1.777% added), the power table, the hand-off's GDS check and the scan shift
check.

The patched bench ran its twelve runs at 833 ps, with 100% of lines and
branches, and the mutants caught 28 of 30 in the lane with 15 of 20 in its
control logic, and 29 of 30 at the top with 18 of 20, as for the changed
lane of release 1.4.

Power at TT with the workload at 833 ps, from the lane's power table
against the 1.06 GHz lane of the same build: the lane's logic draws
8.761 mW against 7.738 mW (+13.2%, as the clock), its SRAMs 61.0 mW on
Liberty and estimate against 54.0 mW, and the lane 69.8 mW in all against
61.8 mW. Leakage is 0.039 mW of the logic's 8.761 mW, with 3.7% of the
lane's cells in SLVT, against 0.037 mW with 3.0% in the 1.06 GHz lane. The
logic's leakage at TT therefore rose by 0.002 mW a lane with the SLVT share
and the 217 more cells; leakage at SS, about seven times TT's, was not
measured.

The sign-off's power figures of both levels at the workload, in mW at TT,
the 1.06 GHz grade's from the release run of release 1.4:

=====  ===========================  ========  =======  ======
level  group                        1.06 GHz  1.2 GHz  change
=====  ===========================  ========  =======  ======
lane   clock                        2.169     2.422    +11.7%
lane   sequential                   3.538     4.002    +13.1%
lane   combinational                2.031     2.336    +15.0%
lane   SRAMs, Liberty and estimate  54.020    61.026   +13.0%
lane   leakage, SRAMs included      1.197     1.199    +0.2%
lane   total                        61.758    69.787   +13.0%
top    clock                        2.247     2.564    +14.1%
top    sequential                   4.232     4.785    +13.1%
top    combinational                2.161     1.996    -7.6%
top    four lanes as macros         247.033   279.150  +13.0%
top    leakage of the top's cells   0.016     0.019    +18.8%
top    total                        255.673   288.495  +12.8%
=====  ===========================  ========  =======  ======

The groups are the sign-off's (clock, sequential and combinational power
of the level's own cells, and its macros); leakage is part of them. We
did not trace why the top's combinational power falls.

The checks added for the grade were each seen to fail: flat timing's lane
pin window on run 80 (u_lane0 at 222.2 ps), the ECO check's setup target on
run 83 (+4.7 ps against +5), and ``checks/timing_classes.py`` on an
unparsed line, an empty endpoint list and a missing file. The new
``make signoff``, which runs up to three sign-off runs side by side and
ends on its exit status, was run on this build with ``--only lock`` on all
eight configurations (``make signoff: exit status 0``) and with a check name
that the command does not know (every run ``exit status 2``, ``make
signoff: exit status 1``), with the own checks left out of both.

A clean checkout of commit 292f82b with an empty build folder ran ``make
all`` at 6 threads in 1,280 s (exit status 0). Its DEFs of both grades,
eight in all, are the same bytes as the work build's above, and those of
the 1.06 GHz grade the same as release 1.4's build.

What was not run: a release run of the grade (``make signoff`` in a clean
checkout, then ``--release``). The figures above come from the work build.
