Release 1.5
===========

Release 1.5 is the commit tagged ``v1.5``. Its design files, flow, ECO
scripts, patches, constraints, sign-off configurations and pending list are
those of commit 5234305, on which the release run below was made. The
commits after it change the release script, documents, run records, the
recorded figures, the report excerpts and the pictures.

The release has both grades: the 1.06 GHz grade as released in 1.4, every
one of its DEFs the same bytes as in release 1.4's build, and the 1.2 GHz
grade (833 ps), which takes the detection change into its base layers. The
sign-off has eight configurations: ``rdr_lane``, ``rdr_lane_change``,
``calcite_rdr``, ``calcite_rdr_eco`` and ``calcite_rdr_change`` of the
1.06 GHz grade, and ``rdr_lane_1200``, ``calcite_rdr_1200`` (the top as
built) and ``calcite_rdr_1200_eco`` (the top as handed over, after its hold
ECO) of the 1.2 GHz grade.

How it was run
--------------

The run took three steps, all at 6 threads, on one machine with 15 cores.

1. ``flow/release.sh`` of commit 5234305, with its then combined mode, made
   a clean clone of the commit, linked an empty build folder under it and
   ran ``make signoff`` with ``--record --release`` for every
   configuration. ``make all`` built both grades from the empty folder in
   about 25 minutes (both levels to GDS, the hold ECO of both tops, the
   lane's metal-only ECO, the changed top's assembly and the hand-off views
   of both grades). Every sign-off run then stopped at once with "CI and
   releases compare figures with the record; write it in a run of your
   own": the command does not take both flags in one run. The own checks
   that read the sign-off's reports failed for want of them, and the make
   ended on ``make signoff: exit status 1``. The script has since been
   rewritten to run the two kinds apart (below); the release commit keeps
   the old script.
2. ``make signoff THREADS=6 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3
   SIGNOFF_CORES=4`` in the same checkout, on the build that step 1 had made
   from empty. Its ``make all`` rebuilt no stage (every stage's inputs had
   the same content; only the GDS checks and the hand-off listings ran
   again), and it ran the eight sign-off runs with ``--record``,
   three at a time with 4 cores each, lanes first, then the own checks of
   both grades. It ran 3 h 57 min (14,213 s) and ended on ``make signoff: exit
   status 0``.
3. Beside step 2, ``--release`` runs from a second clone of the same commit
   whose ``build`` link points at the same folder, each with 3 cores and
   its own output folder, at most two at a time. They compare their figures
   with the commit's record (``runs/signoff.csv``), which came from the
   work build of the same design files. The lanes' runs started at once
   and a top's once its lane's ``--record`` run had ended, since a top
   reads its lane's report. From the 56th minute on they ran at a lower
   scheduling priority (nice 10), so that the make came first, and none was
   to start after 05:45 UTC, so that every run ended in this session.

The machine ran up to five sign-off runs at a time, with a load of 17 to
25 on its 15 cores, and the runs took up to about twice as long as in
release 1.4's release run.
``.ci/run`` of commit 5234305 ran from a third clone during step 1
(``runs/ci.rst``).

The build is the work build's, byte for byte: every DEF of the 1.06 GHz
grade (``rdr_lane``, ``rdr_lane_change``, ``calcite_rdr``,
``calcite_rdr_eco``) is the same bytes as in release 1.4's build, the
changed top's assembly (``build/calcite_rdr_change/6_final.def``) is the
same bytes as release 1.4's handed-over top, and the three DEFs of the
1.2 GHz grade are the same bytes as those of the work build in the run
record *1.2 GHz grade: first closure*.

Verdicts
--------

=========================================  =======  ================================================
run                                        time     verdict
=========================================  =======  ================================================
``rdr_lane``, ``--record``                 59 min   SIGNOFF PASS, 28 passed
``rdr_lane_change``, ``--record``          64 min   SIGNOFF PASS, 29 passed
``rdr_lane_1200``, ``--record``            64 min   SIGNOFF PASS, 28 passed
``calcite_rdr``, ``--record``              76 min   SIGNOFF PASS, 29 passed
``calcite_rdr_eco``, ``--record``          76 min   SIGNOFF PASS, 30 passed
``calcite_rdr_change``, ``--record``       77 min   SIGNOFF OPEN, 29 passed, open: frozen (pending row)
``calcite_rdr_1200``, ``--record``         78 min   SIGNOFF PASS, 29 passed
``calcite_rdr_1200_eco``, ``--record``     79 min   SIGNOFF PASS, 30 passed
``rdr_lane``, ``--release``                76 min   SIGNOFF PASS, 29 passed
``rdr_lane_1200``, ``--release``           86 min   SIGNOFF PASS, 29 passed
``calcite_rdr_1200``, ``--release``        138 min  SIGNOFF PASS, 30 passed
``calcite_rdr_1200_eco``, ``--release``    148 min  SIGNOFF PASS, 31 passed
``rdr_lane_change``, ``--release``         39 min   SIGNOFF PASS, 30 passed (after the make)
``calcite_rdr``, ``--release``             27 min   SIGNOFF PASS, 30 passed (second build)
``calcite_rdr_eco``, ``--release``         40 min   SIGNOFF PASS, 31 passed (after the make)
``calcite_rdr_change``, ``--release``      29 min   SIGNOFF FAIL, 30 passed, failed: frozen alone (second build)
=========================================  =======  ================================================

Each time is the last check's finishing time in the run's summary, but
for the two runs on the second build (below), whose times are the wall
time from the shell that started them. The two runs marked after the make
ran alone, with more cores, and are quicker for it. The
make printed ``make signoff: exit status 0`` as its last line, and the
shell that ran it appended ``make signoff exit status 0 after 14213 s``
(the make's own exit status) to the make's log and to the release log.

With the sign-off runs taking up to about twice as long as in release
1.4's run on the shared machine, the four ``--release`` runs of the
1.06 GHz grade after ``rdr_lane`` could not have ended in time once the
record runs had gone first, so none was started beside the make after the
cut-off. Once the make had ended, ``rdr_lane_change`` (6 cores) and
``calcite_rdr_eco`` (9 cores) ran alone on the same build from the second
clone and gave SIGNOFF PASS. Those of ``calcite_rdr`` and
``calcite_rdr_change`` were made later, on a second build of the same
commit (below). A ``--release`` run admits no open item, so
``calcite_rdr_change`` cannot pass one while its frozen row is open.

Every sign-off figure of this release equals that of the work build of the
same design files: the 1.06 GHz grade's those of release 1.4
(``runs/release_1.4.rst``), the 1.2 GHz grade's those of the run record
*1.2 GHz grade: first closure*. The ``--record`` runs therefore left
``runs/signoff.csv`` unchanged, and each ``--release`` run passed its record
check against it.

The last two ``--release`` runs, on a second build
--------------------------------------------------

The release build was no longer on the machine when the last two
``--release`` runs were made, in a later session on 2026-12-25. The 1.06
GHz grade was built again from an empty build folder at 6 threads (``make
lane top change``, 277 s) from the main branch, whose design files, flow,
scripts, constraints and configurations are those of commit 5234305; only
``flow/release.sh``, which no stage reads, differs. In a clean clone of
5234305 whose ``build`` link points at that folder, the same make then
rebuilt no stage, and every sign-off run below ran from that clone at 7
cores, two at a time:

=========================================  =========  ======================================================
run                                        wall time  verdict
=========================================  =========  ======================================================
``rdr_lane``, ``--release``                16 min     SIGNOFF PASS, 29 passed
``rdr_lane_change``, ``--release``         17 min     SIGNOFF PASS, 30 passed
``calcite_rdr``, ``--release``             27 min     SIGNOFF PASS, 30 passed
``calcite_rdr_change``, ``--release``      29 min     SIGNOFF FAIL, 30 passed, failed: frozen alone
=========================================  =========  ======================================================

The lanes ran again because a top's run reads its lane's report. Every
run passed its record check against ``runs/signoff.csv``, so its figures
are the release's: setup +19.0 and +19.1 ps and hold +7.1 ps in the lanes,
setup +129.7 ps and hold +7.4 ps in the top as built, +131.4 ps and
+10.0 ps in the top with the changed lanes. ``calcite_rdr_change`` failed
only the frozen check that the command refuses, as in release 1.4's
``--release`` run of it. ``make handoff handoff-change change-top-compare
change-top-compare-bad`` on the same build passed: the top GDS checks (3
of 3), 20 files each in ``build/handoff/`` and ``build/handoff/change/``
naming commit 5234305, the six files of the changed top the same bytes as
the handed-over top's, and the altered netlist failing. The chain tracer
of ``make scan-shift`` gave the ten chain lengths of the integration
notes (3,981 and 3,980 in each lane, 3,522 and 118 in the top), and the
shift passed. The release build's DEFs were not kept, so this build's are
not compared with them byte for byte; their SHA-256 sums, for a later
build to compare with, begin:

======================================  ============
DEF                                     SHA-256
======================================  ============
``build/rdr_lane/6_final.def``          6c351943019
``build/rdr_lane_change/6_final.def``   66e0b14c1d8
``build/calcite_rdr/6_final.def``       c738096e467
``build/calcite_rdr_eco/6_final.def``   4089d02ccdd
======================================  ============

The assembly ``build/calcite_rdr_change/6_final.def`` is the same bytes as
``build/calcite_rdr_eco/6_final.def``.

The release script, run whole
-----------------------------

The same session then ran ``flow/release.sh`` whole for the first time,
on commit 5234305, with new clones, a new empty build folder and the
settings ``THREADS=6 SIGNOFF_JOBS=2 SIGNOFF_CORES=4 RELEASE_JOBS=2
RELEASE_CORES=3``, so that the make's runs and the ``--release`` runs
together asked for 14 of the 15 cores.

The first try, with the script as rewritten after the release commit,
started the lanes' ``--release`` runs at once, on the still empty build:
``rdr_lane_change`` and ``rdr_lane_1200`` gave SIGNOFF FAIL within a
second on missing files, and the try was stopped after about a minute.
Commit 17a6157 makes the lanes' ``--release`` runs wait until the make has
made its sign-off log folder, which it does after ``make all``. The second
try, with the script of 17a6157, started at 14:13 UTC:

- ``make all`` built both grades from the empty folder, and ``make
  signoff`` ended on ``make signoff: exit status 0`` after 11,517 s
  (3 h 12 min). Its ``--record`` runs gave SIGNOFF PASS for the seven
  configurations that passed in the first release run and SIGNOFF OPEN
  for ``calcite_rdr_change`` on the refused frozen check, and every own
  check of both grades passed.
- Its ``--release`` runs, from the second clone:

  =========================================  =========  ============================================================
  run                                        wall time  verdict
  =========================================  =========  ============================================================
  ``rdr_lane``, ``--release``                41 min     SIGNOFF PASS, 29 passed
  ``rdr_lane_change``, ``--release``         46 min     SIGNOFF PASS, 30 passed
  ``rdr_lane_1200``, ``--release``           47 min     SIGNOFF PASS, 29 passed
  ``calcite_rdr``, ``--release``             67 min     SIGNOFF PASS, 30 passed
  ``calcite_rdr_eco``, ``--release``         105 min    SIGNOFF PASS, 31 passed
  ``calcite_rdr_change``, ``--release``      105 min    SIGNOFF FAIL, 30 passed, failed: frozen alone
  ``calcite_rdr_1200``, ``--release``        61 min     SIGNOFF PASS, 30 passed
  ``calcite_rdr_1200_eco``, ``--release``    26 min     SIGNOFF PASS, 31 passed (by hand in the next session, below)
  =========================================  =========  ============================================================

Two changes were made by hand while it ran. At 14:28 UTC, with the load
at 20 on 15 cores, the ``--release`` runs and the script's loop that
starts them were set to scheduling priority nice 10, so that the make came
first. At 15:43 UTC the make's group of top runs was raised from two to
three runs at a time, by the signal that its ``xargs`` takes for this, so
that the last three tops ran together; an earlier signal meant for it
reached the lanes' group after its last run had started and changed
nothing.

Every finished ``--release`` run passed its record check, so the figures
are the release's, and the ``--record`` runs left ``runs/signoff.csv`` of
the clone unchanged.
The 1.06 GHz grade's DEFs are the same bytes as those of the second build
above (the SHA-256 prefixes in the table there). The make's flat timing
gave, besides the figures of the README, 324.0 ps of insertion and
48.1 ps of skew at FF for the 1.06 GHz assembly (324.0 ps and 48.0 ps with
the changed lanes), and 338.3 ps and 59.5 ps for the 1.2 GHz grade; its
Liberty check found the top's 622 arcs within 1.1 ps of flat timing at SS
and 0.7 ps at FF.

The session had to end before the ``--release`` run of
``calcite_rdr_1200_eco`` ended: it had waited for a free place behind the
slower tops, started at 18:04 UTC, and was stopped with the script at
18:41 UTC, so the script's closing count of exit statuses and its own exit
status did not run. That configuration gave SIGNOFF PASS with
``--release`` in the first release run.

In the next session that run was made by hand, with the script's command
line but ``-j 8`` and no other run beside it, from a new clone of 5234305
on the script's build, which was still on the machine as the script left
it: SIGNOFF PASS with 31 checks passed, its record check included, after
1,563 s. The script's closing lines were then run alone on a copy of its
log with that run's exit line added: seven of eight ``--release`` exit
statuses were 0, and the script's exit status was 1, for
``calcite_rdr_change``. So every run of the script has ended, but the
script has not run whole in one go to its own exit status.

The frozen check of ``calcite_rdr_change`` stops with "frozen.start is the
final layout itself". The top with the changed lanes is now written by a
stage of its own (``eco/change_top.tcl``: it opens the handed-over top's
routed layout, reads the changed lane's views and writes the assembly's
database, DEF and netlist in ``build/calcite_rdr_change/``, and the merge
writes its GDS there), and the configuration gives that DEF as
``files.def`` against the handed-over top's DEF as the start. Since the
change touches nothing of the top, the two DEFs are the same bytes, and the
command refuses them as one layout. Given the assembly's database as
``files.odb`` instead, the check stops on "incompatible database schema
revision 0.139 > 0.129": the router writes a newer database schema than the
command reads. Run alone (``--only frozen``) on the work build in the next
session, with the same command 1.6d, the check stopped on the same
message. The pending row (reason ``tool:``) stays with both messages,
and ``make change-top-compare`` stands in (own checks, below).

Timing classes before and after
-------------------------------

``make GRADE=1200 timing-classes`` of the make above timed the 1.06 GHz
grade's routed lane and top at 833 ps with the 1.2 GHz grade's constraint
sets (columns 1.06), and the 1.2 GHz grade's routed lane and handed-over
top (columns 1.2), every endpoint at SS on the sign-off's parasitics of
this build, sorted by class. The worst figure of a class is the worst
slack of its endpoints.

Lane (``runs/release_1.5_lane_classes.rst``):

.. include:: release_1.5_lane_classes.rst

Top, each grade's top against its own lane's view
(``runs/release_1.5_top_classes.rst``):

.. include:: release_1.5_top_classes.rst

The causes and the means are in the run record *1.2 GHz grade: first
closure*: the 1.06 GHz lane's netlist had been synthesized for 943 ps, and
the grade's own synthesis at 833 ps closed every class without an RTL
change.

Latency at the lane clock pins
------------------------------

The lane's flow and its set carry one figure, 212 ps, and the top's tree
delivers it at every lane clock pin within 10 ps at SS. ``make GRADE=1200
flat-timing`` of the make above read, on the sign-off's parasitics of the
lane copies and the top's extracted parasitics:

=======  =============================  ============  ======
lane     ``clk`` at the clock pin (ps)  window (ps)   check
=======  =============================  ============  ======
u_lane0  214.3                            202 to 222    PASS
u_lane1  213.8                            202 to 222    PASS
u_lane2  216.5                            202 to 222    PASS
u_lane3  216.8                            202 to 222    PASS
=======  =============================  ============  ======

The same run gave 537.0 ps of insertion and 73.1 ps of skew at SS at the
registers of the top and all lanes, against 600 and 100 ps. The delay
stages in front of each pin and their Vt trim after routing are in the run
record *1.2 GHz grade: first closure*, section The lane clock pins. The
1.06 GHz grade keeps release 1.4's arrangement: its lane's flow reads
178 ps and its set carries 212 ps, which ``make eco-check`` checks against
the clock's arrival at the lane pins of the handed-over top.

Power
-----

The lane's power at the workload at TT by group, from ``make GRADE=1200
power-table`` of the make above, against the 1.06 GHz lane of the same
build, is in ``runs/release_1.5_lane_power.rst`` (generated by
``checks/power_table.py``; copied from the build). The sign-off's power
groups of both levels, in mW at TT with the workload, from the ``--record``
runs of this release:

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

The top's figures are the tops as handed over (``calcite_rdr_eco`` and
``calcite_rdr_1200_eco``). We did not trace why the top's combinational
power falls at the faster clock.

The groups are the sign-off's: clock, sequential and combinational power
of the level's own cells, and its macros (SRAMs at the lane with the
specification's estimate added, lanes at the top); leakage is part of them.
The SLVT share is 3.7% of the lane's cells and 2.3% of the top's,
against 3.0% and 1.1% at 1.06 GHz (``make hierarchy-checks`` of both
grades). Its cost in leakage at TT is small: the lane's logic leaks
0.039 mW against 0.037 mW, the top's cells 0.019 mW against 0.016
mW, a rise that also holds the grade's extra cells. Leakage at SS, about
seven times that at TT, was not measured.

Report excerpts
---------------

Short excerpts of each run's printed summary are in ``signoff/reports/``
(one file per configuration: the make's ``--record`` run of this release
and, where one was made, its ``--release`` run). The 1.2 GHz grade's lane, from its ``--record`` run::

    PASS  slack        36 of 36 items passed, 1314 s
    PASS  drc          3 of 3 items passed, 3397 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rdr_lane_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the grade's handed-over top, from its ``--release`` run::

    PASS  slack        45 of 45 items passed, 2384 s
    PASS  drc          3 of 3 items passed, 8870 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS calcite_rdr_1200_eco: 31 passed; not applicable: antenna, rebuilt, faults

Layout
------

.. image:: ../doc/images/rdr_lane_1200.png
   :width: 240
   :alt: Routed lane of the 1.2 GHz grade

.. image:: ../doc/images/calcite_rdr_1200.png
   :width: 320
   :alt: Routed top of the 1.2 GHz grade

The pictures are made from the routed layouts of the release build
(``make GRADE=1200 doc-images``). The release build's source pictures are
the same bytes as those of the work build from which the committed copies
were made, so the copies were not made again. The lane's SRAMs stand in
columns on the left of its picture, the logic to their right; the top's
four lanes sit around the spine, with the keep-out hatched at the lower
right of its picture, as in the 1.06 GHz grade.

Own checks
----------

Every own check of the make passed, for both grades:

- 1.06 GHz grade: floorplan (19 of 19) and its bad input, flat timing at
  both corners for the base and the changed lanes (setup at SS +21.5 ps in
  the lanes and +126.4 ps in the top, hold at FF +7.1 and +9.9 ps;
  insertion 509.7 ps, skew 67.0 ps), the equivalence proofs of the routed
  base and changed lanes and the fold's bad input, scan shift of both, the
  ECO check and its bad input, hierarchy (SLVT 3.0% and 1.1%, drop 0.474%,
  1.178% and 1.089%, sums 1.652% and 1.563%), the Liberty check, hold margin
  and its bad inputs, power table (7.738 mW, -11.2%, 296 hold buffers) and
  its bad inputs, the top GDS checks and the four-state reset check: the
  figures of release 1.4.
- 1.2 GHz grade: floorplan (19 of 19; lane utilisation 53.41%, 630 spares
  in the lane at 2.40% and 22.2 um, 228 in the top at 1.63% and 42.3 um),
  flat timing (setup at SS +16.0 ps in the lanes and +30.3 ps in the top,
  hold at FF +6.5 and +7.5 ps, lane pins above), the ECO check with the
  grade's period, pin window and setup target, the equivalence proof of the
  routed lane, hierarchy (SLVT 3.7% and 2.3%, drop 0.535%, 1.316% and
  1.242%, sums 1.851% and 1.777%), the power table, the hand-off's GDS
  check, scan shift (10 chains) and the timing classes.

``make change-top-compare change-top-compare-bad`` ran on the release
build after the make, since ``make signoff`` does not run it, and passed:
the changed top's netlists, abstract, SPEF and both constraint sets are
the same bytes as the handed-over top's, and a copy with one netlist line
altered fails. The make's hand-off step wrote 20 files each into
``build/handoff/``, ``build/handoff/change/`` and ``build/handoff/1200/``,
each manifest naming commit 5234305.

Not closed
----------

- ``calcite_rdr_change`` is SIGNOFF OPEN on its frozen check, which the
  command refuses (pending row, reason ``tool:``); the byte compare above
  stands in. So not every configuration gives SIGNOFF PASS.
- The ``--release`` runs of ``calcite_rdr`` and ``calcite_rdr_change``
  were made on a second build of the same commit, not on the release
  build (above); that of ``calcite_rdr_change`` failed on the frozen
  check alone.
- ``flow/release.sh`` as committed in the release commit cannot make a
  release run: its combined mode is refused by the command. The script was
  rewritten after the release commit to run the two kinds apart; the
  rewritten script was tried with stand-in commands only, not on a whole
  release.
- The lists of the README's section Closed and open that this release does
  not change: the stack's write buffer seen only by the bank check, the
  fold ahead of the routed lanes' equivalence proofs, the macro_power
  pending row, and the mutant survivors.
