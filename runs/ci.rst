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

================================================  =======  ======
part                                              seconds  share
================================================  =======  ======
sign-off lock, design, bench, coverage, mutants   802      59%
lane flow to placement, early run, equivalence    168      12%
top flow to placement, lane's routed views,       256      19%
top early run
floorplan check and its two bad inputs            55       4%
four-state and scan shift checks, bad inputs      26       2%
unit testbenches and their bad inputs             25       2%
top bench in the simulator with the bank check    30       2%
total                                             1,365    100%
================================================  =======  ======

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

Release 1.2
-----------

Since release 1.2 ``make`` runs 6 threads unless told otherwise, so CI runs
at 6. A clean clone of commit f408536 beside the specification's lock ran
``.ci/run`` once, without interruption, with ``HOME`` unset and the default
thread count. The machine was not idle: the release build of the same
commit (``make signoff THREADS=6 SIGNOFF_CORES=10``) ran beside it from the
start, first its flow with 6 threads and, from the ninth minute on, the
lane's sign-off run with 10 cores. The run passed::

    ci: top-signoff-ci took 614 s
    ci: ci-flow took 164 s
    ci: top-early took 177 s
    ...
    ci: bench-sim took 38 s
    CI exit 0 after 1091 s

================================================  =======  ======
part                                              seconds  share
================================================  =======  ======
sign-off lock, design, bench, coverage, mutants   614      56%
lane flow to placement, early run, equivalence    164      15%
top flow to placement, lane's routed views,       177      16%
top early run
floorplan check and its two bad inputs            42       4%
four-state and scan shift checks, bad inputs      31       3%
unit testbenches and their bad inputs             24       2%
top bench in the simulator with the bank check    38       3%
total                                             1,091    100%
================================================  =======  ======

The run took 18.2 minutes, within the 20 minutes that CI aims at, on a
loaded machine. The floorplan row holds ``top-check`` (29 s),
``top-check-bad`` (3 s) and ``pin-order-bad`` (10 s). The lock check passed,
as the clone stood beside the lock. The scan shift check
reads the routed lane's netlist and the placed top's, since CI does not
route the top. Every check that the requirements place in CI stays in.


Release 1.3
-----------

A clean clone of commit 87597a0 beside the specification's lock ran
``.ci/run`` once, without interruption, with ``HOME`` unset and
``THREADS=4``. The release build of the same commit (``make signoff
THREADS=6 SIGNOFF_CORES=10``) ran beside it from the start, first its flow
and then the lane's sign-off run. The run passed, its parts taking 916 s,
15.3 minutes::

    ci: top-signoff-ci took 628 s
    ci: ci-flow took 87 s
    ci: top-early took 137 s
    ...
    ci: bench-sim took 11 s

================================================  =======  ======
part                                              seconds  share
================================================  =======  ======
sign-off lock, design, bench, coverage, mutants   628      68%
lane flow to placement, early run, equivalence    87       9%
top flow to placement, lane's routed views,       137      15%
top early run
floorplan check and its two bad inputs            28       3%
four-state and scan shift checks, bad inputs      14       2%
unit testbenches and their bad inputs             11       1%
top bench in the simulator with the bank check    11       1%
total                                             916      100%
================================================  =======  ======

The shell's own count was 15 min 17.5 s, which includes the package check
ahead of ``make ci``.

Release 1.4
-----------

A clean clone of commit dea727f beside the specification's lock ran
``.ci/run`` once, without interruption, with ``HOME`` unset, at the default
6 threads and at a lower scheduling priority (``nice -n 10``), beside the
first release build of the same commit (``make signoff THREADS=6``). The
commits after dea727f change only the build of the detection change, a
picture rule and documents, none of which CI runs. The run passed in 921 s
(15.4 minutes), of which its parts took 920 s::

    ci: top-signoff-ci took 633 s
    ci: ci-flow took 88 s
    ci: top-early took 127 s
    ...
    ci: bench-sim took 17 s

================================================  =======  ======
part                                              seconds  share
================================================  =======  ======
sign-off lock, design, bench, coverage, mutants   633      69%
lane flow to placement, early run, equivalence    88       10%
top flow to placement, lane's routed views,       127      14%
top early run
floorplan check and its two bad inputs            27       3%
four-state and scan shift checks, bad inputs      13       1%
unit testbenches and their bad inputs             15       2%
top bench in the simulator with the bank check    17       2%
total                                             920      100%
================================================  =======  ======

The bench now has eleven runs, with the thresholds run, and the floorplan
check's bad input also fails the spare-cell items.

Release 1.4, second release run
-------------------------------

A clean clone of commit 7062328 beside the specification's lock ran
``.ci/run`` once, without interruption, with ``HOME`` unset and at the
default 6 threads, beside the release build of the same commit (``make
signoff THREADS=6``), whose flow and first sign-off run took the other
cores. The run passed in 1,113 s (18.6 minutes)::

    ci: top-signoff-ci took 525 s
    ci: ci-flow took 189 s
    ci: top-early took 265 s
    ...
    ci: bench-sim took 25 s

================================================  =======  ======
part                                              seconds  share
================================================  =======  ======
sign-off lock, design, bench, coverage, mutants   525      47%
lane flow to placement, early run, equivalence    189      17%
top flow to placement, lane's routed views,       265      24%
top early run
floorplan check and its two bad inputs            57       5%
four-state and scan shift checks, bad inputs      23       2%
unit testbenches and their bad inputs             28       3%
top bench in the simulator with the bank check    25       2%
total                                             1,112    100%
================================================  =======  ======

The flow parts took about twice as long as in the first release run's CI,
because they shared the machine with the release build's flow.

The 1.2 GHz grade in CI
-----------------------

CI now also takes the 1.2 GHz grade's lane through placement with its early
sign-off run (``ci-grade``). A clean clone of commit b09b781, beside the
specification's lock, ran ``.ci/run`` once with ``HOME`` empty and the
default 6 threads, while two sign-off runs of the grade's top took 10
cores. It passed in 1,182 s (19.7 minutes)::

    ci: top-signoff-ci took 509 s
    ci: ci-flow took 118 s
    ci: ci-grade took 139 s
    ci: top-early took 242 s
    ...
    ci: bench-sim took 30 s
    ci exit 0 after 1182 s

The grade's floorplan check is left out of CI: it needs the grade's routed
lane and placed top, about ten minutes more, and runs in ``make signoff``.
An earlier run of the same change failed in ``ci-grade``, because a make of
the grade started from CI's make took the released RTL list from its
environment and synthesized the unpatched lane; commit b09b781 fixed that.

Release 1.5
-----------

A clean clone of commit 5234305 in ``/tmp``, away from the specification's
lock, ran ``.ci/run`` once, without interruption, with ``HOME`` empty and
``THREADS=4``, beside the first step of the release run of the same commit
(its flow at 6 threads from an empty build folder). It passed in 1,511 s
(25.2 minutes)::

    ci: top-signoff-ci took 680 s
    ci: ci-flow took 204 s
    ci: ci-grade took 206 s
    ci: top-early took 257 s
    ...
    ci: bench-sim took 30 s
    CI exit 0 after 1511 s

================================================  =======  ======
part                                              seconds  share
================================================  =======  ======
sign-off lock, design, bench, coverage, mutants   680      45%
lane flow to placement, early run, equivalence    204      14%
the 1.2 GHz lane to placement, early run          206      14%
top flow to placement, lane's routed views,       257      17%
top early run
floorplan check and its two bad inputs            72       5%
four-state and scan shift checks, bad inputs      28       2%
unit testbenches and their bad inputs             33       2%
top bench in the simulator with the bank check    30       2%
total                                             1,510    100%
================================================  =======  ======

The run took 25.2 minutes against the 20 minutes that CI aims at, at 4
threads on a machine that built the release beside it. The 1.2 GHz lane's
part is the largest addition since release 1.4; at 6 threads on a quieter
machine the whole took 19.7 minutes (above). The lock check reported N/A,
since the clone had no lock beside it. Nothing was left out.

A clean clone of commit ced5e67 (release 1.5's design files with later
text changes) ran ``.ci/run`` with ``HOME`` empty, at scheduling priority
nice 10, beside a ``--release`` run with 8 cores. It passed
(``ci: bench-sim`` last, exit status 0); its log was last written about
16 minutes after the clone was made. The parts' own times were 514 s for
the sign-off part, 116 s for the lane, 127 s for the 1.2 GHz lane and
176 s for the top's early run.
