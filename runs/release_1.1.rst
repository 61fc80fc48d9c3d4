Release 1.1
===========

Release 1.1 is the commit tagged ``v1.1``. Its design files, flow,
constraints and pending list are those of commit 0c3d7a9, on which every run
below was made. The commit after 0c3d7a9 changes only documents, run
records, the recorded figures, the report excerpts and one comment in the
top's sign-off configuration. Both levels are signed off.

Since release 1.0, the top's M8 and M9 straps were moved under the feed rows
of the chip's assumed upper grid (run record *Top power grid under the feed
rows*), the top's abstract leaves the process monitor's keep-out free, and
the pending list lost the top's two IR rows and gained one on how the
sign-off judges macro power. The lane is unchanged.

How it was run
--------------

All runs were made in one clean clone of the project beside the
specification's lock, with ``build/`` empty at the start:

1. ``make signoff THREADS=6`` on commit 0ab970c built both levels to GDS
   and hand-off views (8 minutes), then ran the lane's whole sign-off with
   ``--record`` (SIGNOFF PASS) and the top's (SIGNOFF FAIL, on the pending
   row alone, see below).
2. The top's pending row was removed in commit 0c3d7a9, which changes no
   input of the build, and the clone was brought to it.
3. ``make signoff THREADS=6 SIGNOFF_CORES=8`` on 0c3d7a9: every stage
   found its inputs unchanged, then the lane's and the top's whole sign-off
   runs with ``--record`` and the project's own checks.
4. ``signoff run signoff/rdr_lane.toml --release`` beside the top's record
   run, with a folder of its own, and then
   ``signoff run signoff/calcite_rdr.toml --release``.

The hand-off manifest of the second ``make signoff`` names the commit as
``0c3d7a9 with changes``, because the first run's ``--record`` had rewritten
``runs/signoff.csv`` in the clone, which is no input of the build.

The top's first run failed its ir check only on the item
``pending/*: nothing fails under the pending row calcite_rdr:ir: remove the
row``: the drop passed (1.20% on VDD, 1.11% on VSS), and a row under which
nothing fails must go.

Verdicts
--------

=============================  ========  ======  ===========================================
run                            commit    time    verdict
=============================  ========  ======  ===========================================
build, ``make all``            0ab970c   8 min   both levels to GDS and views
lane, ``--record``             0ab970c   32 min  SIGNOFF PASS, 28 passed
top, ``--record``              0ab970c   47 min  SIGNOFF FAIL, 28 passed, failed ir (pending
                                                 row only)
lane, ``--record``             0c3d7a9   24 min  SIGNOFF PASS, 28 passed
top, ``--record``              0c3d7a9   35 min  SIGNOFF PASS, 29 passed
own checks                     0c3d7a9   2 min   all passed (below)
lane, ``--release``            0c3d7a9   31 min  SIGNOFF PASS, 29 passed
top, ``--release``             0c3d7a9   22 min  SIGNOFF PASS, 30 passed
=============================  ========  ======  ===========================================

The second ``make signoff`` took 61 minutes in all. The lane's release run
ran beside the top's record run, each with 6 to 8 cores, so their times are
longer than on an idle machine.

::

    SIGNOFF PASS rdr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS calcite_rdr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rdr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS calcite_rdr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's drop in its record run::

    drop/VDD: 1.1986 % (at most 1.5), 8.39 mV at hold489 (146.745, 0.27)
    drop/VSS: 1.1124 % (at most 1.5), 7.79 mV at u_framer.u_port_slice.skid_data[34]$_DFFE_PP_ (137.835, 3.24)

Figures
-------

===============================  ===============  ===============
figure (sign-off)                ``rdr_lane``     ``calcite_rdr``
===============================  ===============  ===============
setup at SS                      +16.0 ps         +130.0 ps
hold at FF                       +6.0 ps          +5.4 ps
clock latency / skew             399.5 / 21.6 ps  429.0 / 21.8 ps
static IR drop, worst rail       0.474%           1.199% (VDD)
static IR drop, other rail       0.474%           1.112% (VSS)
utilisation                      52.88%           -
coverage, lines / branches       100% / 100%      100% / 100%
mutants, all / control           28/30, 15/20     29/30, 18/20
throughput, pixels per kcycle    16,001           16,001
power, workload                  62.7 mW          259.8 mW with lanes
die area                         25,568 um2       121,324 um2
===============================  ===============  ===============

The lane's clock latency counts its constraint set's 170 ps of source
latency. The power figures count each SRAM at the specification's estimate
added to its own Liberty power (pending row ``macro_power``). The recorded
figures are in ``runs/signoff.csv``, and excerpts of the reports in
``signoff/reports/``.

Own checks on 0c3d7a9
---------------------

==============================  =========================================================
check                           result
==============================  =========================================================
floorplan and pin tables        13 passed, 0 failed (lane utilisation 52.88%)
flat timing, SS                 setup +23.7 ps (lanes), +125.3 ps (top); insertion
                                471.2 ps, skew 39.4 ps
flat timing, FF                 hold +9.1 ps (lanes), +0.4 ps (top, at
                                ``u_merge.candidate_sent`` from ``out_ready``);
                                insertion 313.8 ps, skew 37.7 ps
hierarchy (SLVT, IR sum)        SLVT 8.0% and 1.3%; IR sum VDD 1.673%, VSS 1.587%
Liberty against flat timing     622 arcs at SS and at FF, none off by more than 3 ps;
                                largest difference 1.0 ps
top GDS holds the lane's GDS    3 passed
scan shift                      10 chains of the top, 2 of the lane
four-state reset                passed
==============================  =========================================================

Not run: a second rebudget of the lane's constraint set, and CI on this
commit before the release (``runs/ci.rst``).
