CI run from a clean clone
=========================

We ran ``.ci/run`` once, without interruption, on a fresh clone of commit
1b1b320 with ``HOME`` unset and ``THREADS=4``. The machine was not idle: the
release build of the same commit ran beside it with 6 threads, and its
sign-off run with 6 cores from the ninth minute on. The run passed::

    ci: top-signoff-ci took 802 s
    ci: ci-flow took 168 s
    ci: top-early took 256 s
    ...
    ci: bench-sim took 30 s
    CI exit 0 after 1365 s

==============================================  =======  ======
part                                            seconds  share
==============================================  =======  ======
sign-off lock, design, bench, coverage, mutants 802      59%
lane flow to placement, early run, equivalence  168      12%
top flow to placement, lane's routed views,     256      19%
top early run
floorplan check and its two bad inputs          55       4%
four-state and scan shift checks, bad inputs    26       2%
unit testbenches and their bad inputs           25       2%
top bench in the simulator with the bank check  30       2%
total                                           1,365    100%
==============================================  =======  ======

The run took 22.8 minutes against the 20 minutes that CI aims at. The
sign-off's mutant runs take most of it: the part ends at 798 s, and the bench
(96 s) and coverage (186 s) run inside that time. The lane's routed views,
which the top's early run needs in a clean build, take about 2 minutes of
``top-early``. Every check that the requirements place in CI stays in. The
lock check reported N/A, because a clone outside the project's folder has no
specification lock beside it to compare.

The CI service's own run of commit 044afc2 (release 1.0) passed in 1,088 s,
18.1 minutes, within the aim. We have its time and verdict only, not its
log.

A clean clone of release 1.1 (commit 2edc1c8, whose tree differs from the
tagged one by one sentence of a run record) ran ``.ci/run`` with ``HOME``
unset and ``THREADS=8`` on an otherwise idle machine, and passed in 915 s,
15.3 minutes::

    ci: top-signoff-ci took 522 s
    ci: ci-flow took 146 s
    ci: top-early took 150 s
    ...
    ci: bench-sim took 24 s
    CI exit 0 after 915 s
