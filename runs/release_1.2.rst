Release 1.2
===========

Release 1.2 is the commit tagged ``v1.2``. Its design files, flow, ECO
scripts, constraints, sign-off configurations and pending list are those of
commit f408536, on which every run below was made. The commits after
f408536 change only documents, run records, the recorded figures, the report
excerpts and the make rule that writes the ECO's record tables
(``make eco-record``), which is no input of the build.

Since release 1.1 the design is handed over after an ECO (run record *Hold
ECO of the released top*): the released layouts are built by the unchanged
flow, the top gets 30 delay cells against its thinnest hold paths in flat
timing, and the lane keeps its layout and takes a constraint set whose
source latency is what the top delivers. Each level has a sign-off
configuration as released (``rdr_lane``, ``calcite_rdr``) and one as handed
over (``rdr_lane_eco``, ``calcite_rdr_eco``), with a ``[frozen]`` table
against the release and the ECO's targets as goals. ``make`` now runs 6
threads by default, the count at which these figures were made, and the scan
shift check reads the final netlists.

How it was run
--------------

All runs were made in one clean clone of the project beside the
specification's lock, with ``build/`` empty at the start:

1. ``make signoff THREADS=6 SIGNOFF_CORES=10`` on commit f408536 built both
   levels to GDS, the ECO of both and the hand-off views (9 minutes), then
   ran the four whole sign-off runs with ``--record``, one after the other,
   since each writes ``runs/signoff.csv``, and then the project's own
   checks. It exited 0 after 7,524 s.
2. Each configuration's ``--release`` run, in a folder of its own
   (``build/signoff/NAME_release``), started once its record run had passed,
   beside the later record runs.

The released layouts came out byte for byte the same as release 1.1's
(``6_final.def`` of both levels), and the ECO's DEF the same as in the work
build at 8 threads.

Verdicts
--------

=============================  ======  ===========================================
run                            time    verdict
=============================  ======  ===========================================
build, ``make all``            9 min   both levels, their ECO and the hand-off views
``rdr_lane``, ``--record``     19 min  SIGNOFF PASS, 28 passed
``rdr_lane_eco``, ``--record`` 23 min  SIGNOFF PASS, 29 passed
``calcite_rdr``, ``--record``  36 min  SIGNOFF PASS, 29 passed
``calcite_rdr_eco``,           36 min  SIGNOFF PASS, 30 passed
``--record``
own checks                     3 min   all passed (below)
``rdr_lane``, ``--release``    55 min  SIGNOFF PASS, 29 passed
``rdr_lane_eco``,              71 min  SIGNOFF PASS, 30 passed
``--release``
``calcite_rdr``, ``--release`` 74 min  SIGNOFF PASS, 30 passed
``calcite_rdr_eco``,           45 min  SIGNOFF PASS, 31 passed
``--release``
=============================  ======  ===========================================

The release runs ran beside the record runs and each other, with 3 to 6
cores each against the record runs' 10, so their times are longer than on
an idle machine. CI ran beside the first 18 minutes of this build
(``runs/ci.rst``).

::

    SIGNOFF PASS rdr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rdr_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS calcite_rdr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS calcite_rdr_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rdr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rdr_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS calcite_rdr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS calcite_rdr_eco: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check of the top's ECO: 30 cells added, none removed, moved or
resized, 63 nets routed again; ports, pins, pin order, outline, clock tree,
placement and logic as released. The lane's ECO configuration holds the
released netlist (ports, netlist, clock tree, logic): the check refuses a
start that is the final layout itself, and the lane's layout is the
release's, so ``make eco-lane-check`` compares its DEF, GDS, database,
netlist and parasitics with the release's byte for byte instead. The lane's
ECO run notes that the design's flow constraints name
``constraints/rdr_lane.func.sdc`` while the configuration times ``eco/``'s
set; that is the change.

Figures
-------

=================================  ==================  ==================
figure (sign-off)                  ``rdr_lane_eco``    ``calcite_rdr_eco``
=================================  ==================  ==================
setup at SS                        +16.0 ps            +130.0 ps
hold at FF                         +6.0 ps             +8.7 ps (+5.4 as
                                                       released)
clock latency / skew               450.5 / 21.6 ps     429.0 / 21.8 ps
static IR drop, VDD / VSS          0.474% / 0.474%     1.199% / 1.112%
coverage, lines / branches         100% / 100%         100% / 100%
mutants, all / control             28/30, 15/20        29/30, 18/20
throughput, pixels per kcycle      16,001              16,001
power, workload                    62.7 mW             259.8 mW with lanes
cell area                          4,896.2 um2         2,566.8 um2 (+1.7)
die area                           25,568 um2          121,324 um2
=================================  ==================  ==================

The lane's clock latency counts its constraint set's source latency, now
221 ps (399.5 ps with the released set's 170 ps); it is the only lane
figure that the corrected set moves, since every port delay counts from the
mean register arrival. The released configurations gave the figures of
release 1.1 (``runs/signoff.csv``). The power figures count each SRAM at the
specification's estimate added to its own Liberty power (pending row
``macro_power``). Excerpts of the reports are in ``signoff/reports/``.

Own checks on f408536
---------------------

==============================  =========================================================
check                           result
==============================  =========================================================
floorplan and pin tables        13 passed, 0 failed (lane utilisation 52.88%)
flat timing, SS                 setup +23.7 ps (lanes), +125.3 ps (top); insertion
                                471.2 ps, skew 39.4 ps
flat timing, FF                 hold +9.1 ps (lanes), +8.2 ps (top); insertion
                                313.8 ps, skew 37.7 ps
ECO targets                     103 passed, 0 failed; the released assembly with the
                                released set fails 3, as it should
lane layout as released         5 files equal to the release's
hierarchy (SLVT, IR sum)        SLVT 8.0% and 1.3%; IR sum VDD 1.673%, VSS 1.587%
Liberty against flat timing     622 arcs at SS and at FF, none off by more than 3 ps;
                                largest difference 1.0 ps
top GDS holds the lane's GDS    3 passed
scan shift, final netlists      10 chains of the top after its ECO, 2 of the routed lane
four-state reset                passed
==============================  =========================================================

The ECO's target pins before and after are in ``runs/eco_targets.rst`` and
the lane ports' flat slack before and after in ``runs/eco_port_slack.rst``,
both from ``make eco-record`` on this build.

Not run: a second rebudget of the lane's constraint set.
