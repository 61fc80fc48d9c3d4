Runs
====

One row per run that decided something. Slack is at SS for setup and FF for
hold, from the sign-off where it ran and from the flow's own report where it
did not. Area is standard-cell area without the macros. Each run with a
record links to it.

==  =======  ========================  =========  ========  =======  =======  ========  =====  =========  ============================
#   level    commit                    stage      setup     TNS      hold     overflow  DRC    area um2   record
==  =======  ========================  =========  ========  =======  =======  ========  =====  =========  ============================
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
==  =======  ========================  =========  ========  =======  =======  ========  =====  =========  ============================

Overflow is the global router's, after repair: a few edges stood over the
adjusted capacity with free tracks in runs 5, 7 and 9, and none over the
real tracks. Run 9's area includes the taps. The DRC column of run 8 failed
on cells drawn from their abstracts, not on counted markers.
