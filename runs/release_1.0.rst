Release 1.0
===========

Release 1.0 is the commit tagged ``v1.0``. Its design files are those
of commit 2a76977; the commits after it change only documents, run records,
the pending list and the report excerpts. It is not signed off: the top's
static IR drop is open.

How it was run
--------------

The runs were made in a clean clone of the project beside the
specification's lock, with ``build/`` empty at the start:

1. ``make signoff`` on commit 1b1b320: both levels to GDS and hand-off views
   (8 minutes at 6 threads), then the lane's whole sign-off run with
   ``--record``, then the top's. The first attempt, with ``--release`` and
   ``--record`` together, stopped at once, because the command compares a
   release with the record and will not write both in one run.
2. ``signoff run signoff/rdr_lane.toml --release`` on the same lane.
3. The top's run of 1b1b320 failed the static drop and was stopped. The top
   was rebuilt twice in the same clone (commits e1bfd0d and 2a76977, run
   record *Clock trees of SLVT buffers*), each time with ``make all``, which
   reran only the top's stages that had changed. The lane's database, GDS
   and reports were not rebuilt, because no input of the lane changed.
4. ``signoff run signoff/calcite_rdr.toml --record`` on 2a76977, and the
   project's own checks on that build.

``signoff run --release`` was not run on the top, since an open item fails
it.

Verdicts
--------

========================  ========  ===========  ====================================
run                       commit    time         verdict
========================  ========  ===========  ====================================
lane, ``--record``        1b1b320   35 min       SIGNOFF PASS, 28 passed
lane, ``--release``       1b1b320   38 min       SIGNOFF PASS, 29 passed
top, ``--record``         2a76977   25 min       SIGNOFF FAIL, 28 passed, failed ir
========================  ========  ===========  ====================================

::

    SIGNOFF PASS rdr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  ir           1 of 2 items passed, 513 s
            fail drop/VSS: 1.697 % (at most 1.5), 11.9 mV at u_framer.u_port_slice.skid_data[34]$_DFFE_PP_ (137.835, 3.24)
    SIGNOFF FAIL calcite_rdr (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on 2a76977
---------------------

==============================  =========================================================
check                           result
==============================  =========================================================
floorplan and pin tables        13 passed, 0 failed (lane utilisation 52.88%)
flat timing, SS                 setup +23.7 ps (lanes), +137.1 ps (top); insertion
                                466.5 ps, skew 37.8 ps
flat timing, FF                 hold +9.1 ps (lanes), +2.1 ps (top); insertion 311.1 ps,
                                skew 37.4 ps
hierarchy (SLVT, IR sum)        SLVT 8.0% and 1.0%; IR sum VDD 1.952% (pass), VSS 2.171%
                                (fail)
Liberty against flat timing     622 arcs at SS and at FF, none off by more than 3 ps
top GDS holds the lane's GDS    3 passed
scan shift                      10 chains of the top, 2 of the lane
four-state reset                passed
==============================  =========================================================

Figures
-------

===============================  ===============  ===============
figure (sign-off)                ``rdr_lane``     ``calcite_rdr``
===============================  ===============  ===============
setup at SS                      +16.0 ps         +137.9 ps
hold at FF                       +6.0 ps          +5.4 ps
clock latency / skew             399.5 / 21.6 ps  428.2 / 22.6 ps
static IR drop, worst rail       0.474%           1.697% (VSS)
utilisation                      52.88%           -
coverage, lines / branches       100% / 100%      100% / 100%
mutants, all / control           28/30, 15/20     29/30, 18/20
throughput, pixels per kcycle    16,001           16,001
power, workload                  62.7 mW          259.8 mW with lanes
die area                         25,568 um2       121,324 um2
===============================  ===============  ===============

The lane's clock latency counts its constraint set's 170 ps of source
latency. The recorded figures are in ``runs/signoff.csv``, and excerpts of
the reports in ``signoff/reports/``.

Not run: the top's ``--release`` run, and a second rebudget of the lane's
constraint set. CI ran once on 1b1b320 (``runs/ci.rst``).
