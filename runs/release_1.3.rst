Release 1.3
===========

Release 1.3 is the commit tagged ``v1.3``. Its design files, flow, ECO
script, constraints, sign-off configurations and pending list are those of
commit 737aef8, on which the release's ``make signoff`` ran. The commits
after it change only documents, run records, the recorded figures and the
report excerpts.

The lanes are rebuilt for power (run record *Lane power recovery*): clock
gates on registers that loaded a few cycles a tile, an LVT clock tree with
its large clock gates cloned by cluster and x12 drivers at the sink
clusters, a hold margin set from the measured difference between the lane
alone and flat timing, a hold step after routing, a threshold swap by slack
after routing, scan chains ordered by clock arrival within tiles, and pins
placed from the released pin order table. The lane's handed-over constraint
set of release 1.2 is now its own. The top is built again on the new lanes,
with a hold step after routing of its own, and handed over after its hold
ECO (run record *Hold ECO of the released top*). The lane has no ECO of its
own any more, so the sign-off has three configurations: ``rdr_lane``,
``calcite_rdr`` (the top as built) and ``calcite_rdr_eco`` (the top as
handed over, with a ``[frozen]`` table against the top as built).

How it was run
--------------

1. ``make signoff THREADS=6 SIGNOFF_CORES=6`` on commit 737aef8, in a clean
   clone beside the specification's lock with ``build/`` empty, built both
   levels to GDS, the top's ECO and the hand-off views, then ran the three
   whole sign-off runs with ``--record``, one after the other, and then the
   project's own checks. It exited 0 after 4,275 s (71 minutes).
2. The ``--release`` runs were made on the build of commit 87597a0 in
   another clean clone, whose ``make signoff`` (10 cores) passed every
   sign-off run and every own check but ``eco-check-bad``: that case still
   expected the released top to miss flat hold, which the top's new hold
   step after routing had mended. Commit 737aef8 changes only that case's
   list, in ``eco/eco.mk``. The two builds gave the same DEF and SPEF files
   at both levels, and the same hand-off Liberty views.

The work builds gave the same layouts as the release builds, so the figures
of the run records agree with these.

Verdicts
--------

===================================  ======  ===========================================
run                                  time    verdict
===================================  ======  ===========================================
``rdr_lane``, ``--record``           16 min  SIGNOFF PASS, 28 passed
``calcite_rdr``, ``--record``        24 min  SIGNOFF PASS, 29 passed
``calcite_rdr_eco``, ``--record``    25 min  SIGNOFF PASS, 30 passed
own checks                           8 min   all passed (below)
``rdr_lane``, ``--release``          28 min  SIGNOFF PASS, 29 passed
``calcite_rdr``, ``--release``       39 min  SIGNOFF PASS, 30 passed
``calcite_rdr_eco``, ``--release``   29 min  SIGNOFF PASS, 31 passed
===================================  ======  ===========================================

The times are each run's last check, on a shared machine: the release runs
ran beside the other build's record runs with 4 or 5 cores each. The
build's flow, ``make all``, took about 6 minutes.

::

    SIGNOFF PASS rdr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS calcite_rdr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS calcite_rdr_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rdr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS calcite_rdr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS calcite_rdr_eco: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check of the top's ECO passed its 7 items: ports, pins, pin
order, outline, clock tree, placement and logic as the top was built.

Figures
-------

=================================  ==================  ==================
figure (sign-off)                  ``rdr_lane``        ``calcite_rdr_eco``
=================================  ==================  ==================
setup at SS                        +17.8 ps            +119.3 ps (same as
                                                       built)
hold at FF                         +4.6 ps             +9.2 ps (+4.5 ps as
                                                       built)
clock latency / skew               458.8 / 26.9 ps     427.0 / 27.0 ps
static IR drop, VDD / VSS          0.474% / 0.474%     1.139% / 1.085%
coverage, lines / branches         100% / 100%         100% / 100%
mutants, all / control             28/30, 15/20        28/30, 18/20
throughput, pixels per kcycle      16,001              16,001
power, workload                    61.755 mW           255.3 mW with lanes
logic power, workload              7.726 mW            -
cell area                          4,895.5 um2         2,488.5 um2
die area                           25,568 um2          121,324 um2
=================================  ==================  ==================

The power figures count each SRAM at the specification's estimate added to
its own Liberty power (pending row ``macro_power``). Excerpts of the
reports are in ``signoff/reports/``.

Power before and after, by group, from ``make power-table`` on the lane's
sign-off run (TT, the bench's workload):

=============================  ===========  ===========  ========
group                          release 1.2  release 1.3  change
=============================  ===========  ===========  ========
clock tree buffers             2.341 mW     2.041 mW     -12.8%
clock gates                    0.062 mW     0.110 mW     +77%
flip-flops, clock pins         2.849 mW     2.147 mW     -24.6%
hold buffers                   0.027 mW     0.022 mW     -21%
rest of the logic              3.435 mW     3.406 mW     -0.8%
logic, all but the SRAMs       8.715 mW     7.726 mW     -11.3%
SRAMs, Liberty and estimate    54.023 mW    54.029 mW    +0.01%
=============================  ===========  ===========  ========

Own checks on 737aef8
---------------------

==============================  =========================================================
check                           result
==============================  =========================================================
floorplan and pin tables        13 passed, 0 failed (lane utilisation 52.88%)
flat timing, SS                 setup +10.4 ps (lanes), +108.9 ps (top); insertion
                                476.2 ps, skew 39.6 ps
flat timing, FF                 hold +6.2 ps (lanes), +9.9 ps (top); insertion
                                298.6 ps, skew 29.9 ps
ECO targets                     103 passed, 0 failed; the released assembly with a
                                late source latency fails 2, as it should
hierarchy (SLVT, IR sum)        SLVT 3.3% and 1.3%; IR sum VDD 1.614%, VSS 1.559%
Liberty against flat timing     622 arcs at SS and at FF, none off by more than 3 ps;
                                largest difference 0.8 ps
hold margin                     largest lane-alone against flat difference 0.04 ps;
                                its bad inputs fail
power table                     logic 7.726 mW (-11.3%), 362 hold buffers; its bad
                                inputs fail
top GDS holds the lane's GDS    3 passed
scan shift, final netlists      10 chains of the top after its ECO, 2 of the lane
four-state reset                passed
==============================  =========================================================

Not run or not closed
---------------------

- A second rebudget of the lane's constraint set was not run.
- The window of the shift estimator is still clocked 32 ps after the sums
  that load it (run record *Lane power recovery*).
- The top's mutant draw catches 28 of 30 against release 1.2's 29: the
  estimator's new clock gate line drew a mutant of its own (a bit of a
  six-bit field of ``u_lane0``'s job record stuck at 0) that no bench run
  shows, and the bench is locked. Why no run shows it was not analysed.
- The comment of the lane's constraint set quotes the lane pin arrivals of
  a work build before the pins were placed from their table (161.4 to
  177.9 ps); the release build delivers 165.4 to 175.9 ps, within the
  set's 178 ps.
- ``make pin-order`` on the release build rewrites the lane's table with a
  new source path in its header and the same pins; the committed table,
  which the lane's flow reads, was left as it is.
