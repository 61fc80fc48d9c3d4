Runs
====

One row per run that decided something. Slack is at SS for setup and FF for
hold, from the sign-off where it ran and from the flow's own report where it
did not. Area is standard-cell area without the macros. Each run with a
record links to it.

=== =======  ========================  =========  ========  =======  =======  ========  =====  =========  ============================
#   level    commit                    stage      setup     TNS      hold     overflow  DRC    area um2   record
=== =======  ========================  =========  ========  =======  =======  ========  =====  =========  ============================
1   lane     0189b07, R = 4            placed     +33.5     0        -        -         -      5,060      Search range from the placed cell count
2   lane     0189b07, R = 3            placed     +22.5     0        -        -         -      4,918      Search range from the placed cell count
3   lane     0189b07, R = 2            placed     +30.3     0        -        -         -      4,815      Search range from the placed cell count
4   lane     before f9d390e            sign-off   +34.3     0        +7.4     0         168    -          Lane: first sign-off runs
5   lane     f9d390e                   sign-off   +37.5     0        +7.7     0         0      4,885      Lane: first sign-off runs
6   top      2010976                   placed     -402      -264 ns  -        -         -      2,237      Top: first placement and closure
7   top      ee7b93a                   routed     +101      0        +9.3     0         0      2,559      Top: first placement and closure
8   top      ee7b93a + lane f9d390e    sign-off   +101      0        +9.3     0         fail   2,559      Top: first whole sign-off run
9   lane     b093513, 136 x 188 um     routed     +27.6     0        +5.9     0         -      5,077      Lane port rebudget from flat timing
10  top      b093513                   routed     +90.5     0        +9.0     0         -      2,583      Lane port rebudget from flat timing
11  lane     b093513                   sign-off   +27.6     0        +5.9     0         0      4,976      Whole sign-off runs of b093513
12  top      b093513                   sign-off   +90.5     0        +9.0     0         0      2,583      Whole sign-off runs of b093513
13  lane     f7ffbc7                   sign-off   +16.0     0        +6.0     -         0      4,896      Clock trees of SLVT buffers
14  top      dd93698, SLVT tree        sign-off   -         -        -        -         -      -          Clock trees of SLVT buffers
15  lane     1b1b320                   sign-off   +16.0     0        +6.0     -         0      4,896      Release 1.0
16  lane     1b1b320                   release    +16.0     0        +6.0     -         0      4,896      Release 1.0
17  top      1b1b320, LVT tree         sign-off   -         -        -        -         -      -          Clock trees of SLVT buffers
18  top      e1bfd0d                   sign-off   -         -        -        -         -      -          Clock trees of SLVT buffers
19  top      2a76977                   sign-off   +137.9    0        +5.4     -         0      2,560      Release 1.0
20  top      f47caf9                   routed     +128.0    0        +5.5     -         -      2,565      Top power grid under the feed rows
21  lane     0ab970c                   sign-off   +16.0     0        +6.0     -         0      4,896      Release 1.1
22  top      0ab970c                   sign-off   +130.0    0        +5.4     -         0      2,565      Release 1.1
23  lane     0c3d7a9                   sign-off   +16.0     0        +6.0     -         0      4,896      Release 1.1
24  top      0c3d7a9                   sign-off   +130.0    0        +5.4     -         0      2,565      Release 1.1
25  lane     0c3d7a9                   release    +16.0     0        +6.0     -         0      4,896      Release 1.1
26  top      0c3d7a9                   release    +130.0    0        +5.4     -         0      2,565      Release 1.1
27  lane     40f617a, ECO              sign-off   +16.0     0        +6.0     -         0      4,896      Hold ECO of the released top
28  top      40f617a, ECO              sign-off   +130.0    0        +8.7     -         0      2,567      Hold ECO of the released top
29  lane     f408536                   sign-off   +16.0     0        +6.0     -         0      4,896      Release 1.2
30  lane     f408536, ECO              sign-off   +16.0     0        +6.0     -         0      4,896      Release 1.2
31  top      f408536                   sign-off   +130.0    0        +5.4     -         0      2,565      Release 1.2
32  top      f408536, ECO              sign-off   +130.0    0        +8.7     -         0      2,567      Release 1.2
33  lane     f408536                   release    +16.0     0        +6.0     -         0      4,896      Release 1.2
34  lane     f408536, ECO              release    +16.0     0        +6.0     -         0      4,896      Release 1.2
35  top      f408536                   release    +130.0    0        +5.4     -         0      2,565      Release 1.2
36  top      f408536, ECO              release    +130.0    0        +8.7     -         0      2,567      Release 1.2
37  lane     work, SLVT tree           routed     +25.1     0        +8.1     -         -      -          Lane power recovery
38  lane     work, LVT tree            routed     +26.6     0        +8.3     -         -      -          Lane power recovery
39  lane     work, hold margin 5       sign-off   +18.3     0        +4.4     -         0      4,898      Lane power recovery
40  lane     3f6f2f9, x16f drivers     sign-off   +17.3     0        +5.2     -         0      4,927      Lane power recovery
41  lane     de1f417, x12 drivers      routed     +12.0     0        +6.0     -         -      -          Lane power recovery
42  top      e69fa28                   routed     +127.0    0        -6.2     -         -      2,547      Lane power recovery
43  top      9d9ce3d, ECO              sign-off   +135.8    0        +4.6     -         -      -          Lane power recovery
44  lane     737aef8                   sign-off   +17.8     0        +4.6     -         0      4,896      Release 1.3
45  top      737aef8                   sign-off   +119.3    0        +4.5     -         0      2,486      Release 1.3
46  top      737aef8, ECO              sign-off   +119.3    0        +9.2     -         0      2,488      Release 1.3
47  lane     87597a0                   release    +17.8     0        +4.6     -         0      4,896      Release 1.3
48  top      87597a0                   release    +119.3    0        +4.5     -         0      2,486      Release 1.3
49  top      87597a0, ECO              release    +119.3    0        +9.2     -         0      2,488      Release 1.3
50  lane     work, spares placed at    routed     +10.0     0        +8.0     -         -      5,113      Release 1.4
             global placement
51  lane     work, as 50, flow at      routed     +11.6     0        +8.0     -         -      -          Release 1.4
             194 ps
52  lane     work, as 50, max skew     routed     +10.0     0        +8.0     -         -      5,113      Release 1.4
             10 ps
53  lane     work, routed hold margin  routed     -10.2     -        +8.0     -         -      -          Release 1.4
             8 ps
54  lane     work, useful skew at the  routed     +11.0     0        +8.0     -         -      -          Release 1.4
             window
55  lane     work, spares after        sign-off   +19.0     0        +7.1     -         0      4,988      Release 1.4
             repair
56  top      work, set at 212 ps read  flat       -75.3     -        +9.6     -         -      -          Release 1.4
             by the flow
57  top      work, flow at 178 ps      sign-off   +129.7    0        +7.4     -         0      2,577      Release 1.4
58  lane     work, detection change    sign-off   +19.1     0        +7.1     -         0      4,988      Release 1.4
59  lane     98de55f                   sign-off   +19.0     0        +7.1     -         0      4,988      Release 1.4
60  lane     98de55f, ECO              sign-off   +19.1     0        +7.1     -         0      4,988      Release 1.4
61  top      98de55f                   sign-off   +129.7    0        +7.4     -         0      2,577      Release 1.4
62  top      98de55f, ECO              sign-off   +131.4    0        +10.0    -         0      2,593      Release 1.4
63  top      98de55f, change           sign-off   +131.4    0        +10.0    -         0      2,593      Release 1.4
64  top      work, ECO of 275 cells    flat       +126.4    0        +9.1     -         -      -          Release 1.4
65  top      cd8866a, ECO of 271       flat       +126.4    0        +9.1     -         -      -          Release 1.4
             cells
66  lane     work of 54cd0d6           sign-off   +19.0     0        +7.1     -         0      4,988      Release 1.4
67  lane     7062328                   sign-off   +19.0     0        +7.1     -         0      4,988      Release 1.4
68  lane     7062328, ECO              sign-off   +19.1     0        +7.1     -         0      4,988      Release 1.4
69  top      7062328                   sign-off   +129.7    0        +7.4     -         0      2,577      Release 1.4
70  top      7062328, ECO              sign-off   +131.4    0        +10.0    -         0      2,592      Release 1.4
71  top      7062328, change           sign-off   +131.4    0        +10.0    -         0      2,592      Release 1.4
72  lane     7062328                   release    +19.0     0        +7.1     -         0      4,988      Release 1.4
73  lane     7062328, ECO              release    +19.1     0        +7.1     -         0      4,988      Release 1.4
74  top      7062328                   release    +129.7    0        +7.4     -         0      2,577      Release 1.4
75  top      7062328, ECO              release    +131.4    0        +10.0    -         0      2,592      Release 1.4
76  top      7062328, change           release    +131.4    0        +10.0    -         0      2,592      Release 1.4
77  lane     1.06 GHz lane at 833 ps   STA        -88.5     -26 ns   -        -         -      4,988      1.2 GHz grade: first closure
78  top      1.06 GHz top at 833 ps    STA        +22.2     0        -        -         -      2,577      1.2 GHz grade: first closure
79  lane     grade, half-period set    routed     +10.5     0        +8.0     -         -      5,114      1.2 GHz grade: first closure
80  top      grade, first assembly     flat       +10.5     0        +8.0     -         -      -          1.2 GHz grade: first closure
81  top      grade, pins on estimate   flat       +10.7     0        -6.2     -         -      -          1.2 GHz grade: first closure
82  top      grade, ECO margin 5       flat       -2.3      -        +8.0     -         -      -          1.2 GHz grade: first closure
83  top      grade, ECO margin 2       flat       +4.7      0        +6.5     -         -      -          1.2 GHz grade: first closure
84  lane     b09b781, 1.2 GHz          sign-off   +10.2     0        +6.6     -         0      5,032      1.2 GHz grade: first closure
85  top      b09b781, 1.2 GHz          sign-off   +58.4     0        +8.7     -         0      2,532      1.2 GHz grade: first closure
86  top      b09b781, 1.2 GHz, ECO     sign-off   +53.1     0        +8.7     -         0      2,558      1.2 GHz grade: first closure
87  top      b09b781, 1.2 GHz, ECO     flat       +16.0     0        +6.5     -         -      -          1.2 GHz grade: first closure
88  lane     5234305                   sign-off   +19.0     0        +7.1     -         0      4,988      Release 1.5
89  lane     5234305, ECO              sign-off   +19.1     0        +7.1     -         0      4,988      Release 1.5
90  lane     5234305, 1.2 GHz          sign-off   +10.2     0        +6.6     -         0      5,032      Release 1.5
91  top      5234305                   sign-off   +129.7    0        +7.4     -         0      2,577      Release 1.5
92  top      5234305, ECO              sign-off   +131.4    0        +10.0    -         0      2,592      Release 1.5
93  top      5234305, change           sign-off   +131.4    0        +10.0    -         0      2,592      Release 1.5
94  top      5234305, 1.2 GHz          sign-off   +58.4     0        +8.7     -         0      2,532      Release 1.5
95  top      5234305, 1.2 GHz, ECO     sign-off   +53.1     0        +8.7     -         0      2,558      Release 1.5
96  lane     5234305                   release    +19.0     0        +7.1     -         0      4,988      Release 1.5
97  lane     5234305, 1.2 GHz          release    +10.2     0        +6.6     -         0      5,032      Release 1.5
98  top      5234305, 1.2 GHz          release    +58.4     0        +8.7     -         0      2,532      Release 1.5
99  top      5234305, 1.2 GHz, ECO     release    +53.1     0        +8.7     -         0      2,558      Release 1.5
100 top      5234305, 1.2 GHz, ECO     flat       +16.0     0        +6.5     -         -      -          Release 1.5
101 lane     5234305, ECO              release    +19.1     0        +7.1     -         0      4,988      Release 1.5
102 top      5234305, ECO              release    +131.4    0        +10.0    -         0      2,592      Release 1.5
103 lane     5234305, second build     release    +19.0     0        +7.1     -         0      4,988      Release 1.5
104 lane     5234305, ECO, second      release    +19.1     0        +7.1     -         0      4,988      Release 1.5
105 top      5234305, second build     release    +129.7    0        +7.4     -         0      2,577      Release 1.5
106 top      5234305, change, second   release    +131.4    0        +10.0    -         0      2,592      Release 1.5
107 lane     5234305                   sign-off   +19.0     0        +7.1     -         0      4,988      Release 1.5
108 lane     5234305, ECO              sign-off   +19.1     0        +7.1     -         0      4,988      Release 1.5
109 lane     5234305, 1.2 GHz          sign-off   +10.2     0        +6.6     -         0      5,032      Release 1.5
110 top      5234305                   sign-off   +129.7    0        +7.4     -         0      2,577      Release 1.5
111 top      5234305, ECO              sign-off   +131.4    0        +10.0    -         0      2,592      Release 1.5
112 top      5234305, change           sign-off   +131.4    0        +10.0    -         0      2,592      Release 1.5
113 top      5234305, 1.2 GHz          sign-off   +58.4     0        +8.7     -         0      2,532      Release 1.5
114 top      5234305, 1.2 GHz, ECO     sign-off   +53.1     0        +8.7     -         0      2,558      Release 1.5
115 lane     5234305                   release    +19.0     0        +7.1     -         0      4,988      Release 1.5
116 lane     5234305, ECO              release    +19.1     0        +7.1     -         0      4,988      Release 1.5
117 lane     5234305, 1.2 GHz          release    +10.2     0        +6.6     -         0      5,032      Release 1.5
118 top      5234305                   release    +129.7    0        +7.4     -         0      2,577      Release 1.5
119 top      5234305, ECO              release    +131.4    0        +10.0    -         0      2,592      Release 1.5
120 top      5234305, change           release    +131.4    0        +10.0    -         0      2,592      Release 1.5
121 top      5234305, 1.2 GHz          release    +58.4     0        +8.7     -         0      2,532      Release 1.5
122 top      5234305, 1.2 GHz, ECO     release    +53.1     0        +8.7     -         0      2,558      Release 1.5
=== =======  ========================  =========  ========  =======  =======  ========  =====  =========  ============================

Overflow is the global router's, after repair: a few edges stood over the
adjusted capacity with free tracks in runs 5, 7 and 9, and none over the
real tracks. Run 9's area includes the taps. The DRC column of run 8 failed
on cells drawn from their abstracts, not on counted markers. Run 13 failed
only the sdc check, on the configuration's catch-all port entry. Runs 14, 17
and 18 were stopped once their ir check had failed (2.04%, 1.99% and 1.91%
on VSS), before their slack figures were written; their other checks had
passed so far. Run 12's IR figure left the lanes out (run record *Clock
trees of SLVT buffers*). Run 20's figures are the flow's, after detailed
routing; its sign-off power and ir checks alone gave 1.20% on VDD. Run 22
failed only because the pending list still held the top's ir row, under
which nothing failed. Runs 27 and 28 were the ECO configurations' first
whole runs, in the work build: both failed their record check, having no
row yet in ``runs/signoff.csv``, and run 28 also its levels, power and ir
checks, which had no report of the lane's ECO run yet to read, and its
frozen check, on an exception for fill cells that matched no change. That
exception was removed; frozen, power and ir then passed alone
(``--only``).

Runs 37 to 43 were work builds of release 1.3 (run record *Lane power
recovery*). Runs 37 and 38 ran the sign-off's power check alone: 8.000 and
7.558 mW of logic power. Run 39 passed with 29 checks, at 7.508 mW, but read
+4.4 ps of hold where the flow had read +5.0, which set the routed hold
margin at 6 ps. Run 40 failed only its new goal (8.243 mW of logic power
against 7.843) and its record check, which had no row yet for that figure.
Run 41 ran the power and goals checks alone: 7.750 mW. Run 42's figures are
the flow's own, before the hold step after routing; run 43 ran the slack
check alone.

Runs 50 to 58 were work builds of release 1.4 (run record *Release 1.4*).
Runs 50 to 52 placed the spares at global placement; they took 751, 538 and
751 hold buffers, and run 52's tree was the same as run 50's. Run 53's setup
miss came from a delay cell of the hold step after routing on a port path.
Run 54 took 270 hold buffers. Run 55 is the base lane as released, in the
work build. Run 56 is the flat timing of the assembly when the lane's flow
read the set's new 212 ps; the figures are flat timing's, at SS and FF. Run
57 failed only its record check, whose figures had moved from release 1.3's
(cell area and wire length). Run 58 failed only its record check, which had no row yet, and its mutants
check, whose case files were written again during the run.

Runs 59 to 63 are the first release run of release 1.4 (run record
*Release 1.4*); its ``--release`` runs gave the same figures, and runs 63
and 71 failed only the frozen check that the command refuses. Runs 64 and
65 are flat timing of the top's hold ECO in the work build on the flow's
lane parasitics: run 64 failed ``make eco-check`` on the ``est_`` group of
``u_lane2`` (+427.2 ps against +458.5 ps), and run 65, with the ECO's setup
floor, passed. Runs 67 to 76 are the release run of commit 7062328.

Runs 77 to 87 built the 1.2 GHz grade (run record *1.2 GHz grade: first
closure*). Runs 77 and 78 timed release 1.4's routed lane and top at 833 ps
with the grade's sets; run 77's TNS is in ns. Runs 79 to 83 were work
builds at 8 threads; runs 80 to 83 are flat timing of the assembly, whose
setup and hold are the worst over the top and the lanes. Run 80 had one
lane clock pin at 222.2 ps, outside its window, run 81 one at 200.3 ps and
-6.2 ps of hold into the merge, run 82 the ECO's ingress cells, and run 83
the ``pix_ready`` output of ``u_lane0`` 0.7 ps outside its set. Runs 84 to
86 are the grade's sign-off runs at 6 threads, and run 87 flat timing of
the handed-over assembly on the lane's sign-off parasitics.

Runs 88 to 100 are the release run of release 1.5, commit 5234305 (run
record *Release 1.5*): runs 88 to 95 the ``--record`` runs of its
``make signoff``, runs 96 to 99 the ``--release`` runs on the same build,
and run 100 flat timing of the 1.2 GHz grade's handed-over assembly on the
lane's sign-off parasitics. Run 93 is SIGNOFF OPEN on the frozen check that
the command refuses. Runs 101 and 102 are ``--release`` runs on the same
build after the make. Runs 103 to 106 are ``--release`` runs on a second
build of the same commit, made from empty in a later session; run 106
failed only the frozen check that the command refuses (run record
*Release 1.5*).

Runs 107 to 121 are the whole run of the release script on commit 5234305
in the same later session, on a build of its own made from empty: runs 107
to 114 the ``--record`` runs of its ``make signoff``, runs 115 to 121 its
``--release`` runs, of which run 120 failed only the refused frozen check
(run record *Release 1.5*, section The release script, run whole). Run 122
is the script's last ``--release`` run, stopped with the script and made
by hand on the same build in the next session.
