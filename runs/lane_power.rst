Lane power recovery
===================

Each lane of release 1.2 drew 62.737 mW at the workload in its sign-off
power check, of which the SRAMs take 54.023 mW (their own Liberty power
plus the specification's estimate per macro). The rest, 8.715 mW, is the
lane's logic, and this record is about that part. All power figures here
are the sign-off's: typical corner (TT), the bench's sustained workload run
as activity (11,967 cycles at the 943 ps period), with the extracted
parasitics. ``make power-table`` splits a run's instance power into groups
(``checks/power_table.py``), and the release 1.2 table is kept as
``runs/lane_power_1.2.tsv``.

Where the power went
--------------------

============================  =========  ============
group (release 1.2)           instances  total (mW)
============================  =========  ============
clock tree buffers            453        2.341
clock gates                   122        0.062
flip-flops, clock pins        7,961      2.849
hold buffers                  1,026      0.027
flip-flops less clock pins    7,961      1.385
combinational cells           11,279     1.140
other buffers and inverters   5,213      0.910
logic, all but the SRAMs                 8.715
============================  =========  ============

The clock network drew 5.25 mW of the 8.7. The clock-gate table of the same
run showed 1,058 flops on the free clock, 819 of them with an output that
toggles in under 1% of the cycles, drawing 1.04 mW, nearly all of it at their
clock pins. The largest groups were the shift estimator's minimum search,
fit and divider registers (422 flops, 0.54 mW), the resampler's tile records
(92, 0.12 mW) and the estimator's job record (46, 0.06 mW). The 1,026 hold
buffers drew only 0.03 mW: they matter for area and for the count target,
not for power.

Fixes
-----

- Clock gates on the estimator's fit registers, its job record and the
  resampler's tile records (RTL, commit 31d0423). Their duties at the
  workload are 1.5%, 0.5% and 0.5%. The flops' clock pins fell from 2.85 to
  2.15 mW. The intake's tile record was gated too in a first build and
  then left on the free clock, while we looked for the cause of its hold
  buffers, which turned out to be its input budget, not the gate.
- LVT clock tree buffers in place of SLVT. With the new RTL, SLVT x8 to x16f
  gave 8.000 mW of logic power (tree 2.351 mW, 439 buffers) and LVT of the
  same sizes 7.558 mW (tree 1.883 mW, 428 buffers), in two work builds
  checked by the sign-off's power check alone. At the tree stage the latest
  register (source latency included) was at 496 ps at SS with SLVT, 520 with
  LVT, 578 with LVT x4 to x12 and 619 with RVT x4 to x12, so RVT was out.
- The tree builder split the sink clusters into 8 to 15 sinks with x8
  drivers on two of three placements (778 to 791 leaves, about 1,050 clock
  buffers, against 332 leaves and 428 buffers on the third). Fixing the
  cluster driver to x16f kept the clusters whole but drew 2.54 mW in the
  tree (logic 8.243 mW); x12 drivers kept them whole at 53 ps of slew at SS
  and gave the figures below.
- Cells with 50 ps of setup to spare after routing move to the next slower
  flavour (``flow/vt_swap.tcl``): 1,370 cells in the release build, SLVT
  share 3.3%. At TT leakage is a small part of
  the logic power (0.068 mW in release 1.2), so this gain is small.

The window's hold buffers
-------------------------

In release 1.2 the window's 1,792 flops hung under one clock gate with a
three-level subtree, and the intake's sums that load it sat one level under
their own gates. The example path from ``u_intake.g_row[0].sum[3]`` to
``u_shift_est.window[0][17]`` at FF, with the flow's extraction:

==========================  ======================  ======================
                            release 1.2             release 1.3
==========================  ======================  ======================
launch clock, sum           353.2 ps                324.5 ps
capture clock, window       374.1 ps, three levels  356.9 ps, one level
                            under its gate          under a clone
hold buffer on the path     1                       none
slack                       +25.0 ps (with it)      +7.0 ps
==========================  ======================  ======================

Before the tree is built, ``flow/gate_clones.tcl`` now splits every clock
gate with more than four clusters of registers into clones, one for each
cluster of 48 by location, which share the gate's clock and enable. The
window's gate got 37 clones, and the window now sits one level under its
gates, as the sums do. The clones' gates add 0.05 mW. The depth is met, but
the arrivals are not: in the release build the tree builder put the clone
two leaf buffers below the trunk where the sum's gate hangs from one, and
the window is still clocked 32 ps after the sum, so 85 of its paths keep a
hold buffer (44 in the work build of de1f417, whose tree fell otherwise).
The builder's placement of the gates in the tree is not under the flow's
control; this part of the fix is open.

Hold margin from measurement
----------------------------

``make hold-margin`` times every lane endpoint's hold at FF in the lane
alone and in each of the four copies of flat timing, with one corner
loaded. On release 1.2, over 16,925 endpoints a copy, the largest
difference was 0.01 ps in every copy and both modes (common-path pessimism
removal takes out the top's trunk). The flow's hold margin is therefore the
flat hold target, 5 ps, in place of 10 ps. After detailed routing,
``flow/route_hold.tcl`` gives each endpoint under 6 ps in the extracted
wires one delay cell: a first build at 5 ps ended at +4.4 ps in the
sign-off, whose extraction read hold up to 0.6 ps lower than the flow's.
The scan chains now run through 34 um tiles in a snake and, within a tile,
from the latest clock leaf to the earliest, so a shift step is captured no
later than it is launched. Scan-input hold buffers fell from 40 to 15 on the
same placement.
The lane's own sign-off reads its hold up to 1.5 ps lower than the flow's
extraction (+4.6 ps against +6.0 ps), so flat hold at FF with the sign-off's
parasitics would stand near +4.7 ps; flat timing with the flow's
parasitics, which is what the project's checks read, gives +6.2 ps.

Hold buffers by the pin that their chain ends at (``make hold-buffers``,
release build):

=============================================  ===========  ===========
chain ends at                                  release 1.2  release 1.3
=============================================  ===========  ===========
flop D pins, ``u_shift_est.window``            730          85
flop SI pins (scan shift)                      83           30
AO inputs ahead of the intake's registers      108          161
(``header``, ``tile_info``, ``pending_data``)
other flop D pins                              37           13
buffers and other cells                        55           66
SRAM inputs                                    13           7
all                                            1,026        362
=============================================  ===========  ===========

The intake's registers capture ``pix_`` inputs whose budget lets them
change 20 ps before the mean clock, and they sit at late leaves, so each
bit takes two or three delay cells. Clocking them early in a trial moved
the hold to the registers that they load (568 buffers in all), and was not
kept.

Result
------

=====================================  ===========  ===========
figure (lane)                          release 1.2  release 1.3
=====================================  ===========  ===========
logic power at the workload            8.715 mW     7.726 mW (-11.3%)
clock network                          5.252 mW     4.298 mW
clock tree buffers                     453          438
hold buffers                           1,026        362
SLVT share                             8.0%         3.3%
utilisation, routed                    52.9%        52.9%
setup at SS, sign-off                  +16.0 ps     +17.8 ps
flat hold at FF, lanes                 +9.1 ps      +6.2 ps
=====================================  ===========  ===========

The release 1.3 figures are from the work build of commit 87597a0, whose
design files are the release's: the lane's sign-off power, goals and slack
checks, the flow's reports and ``make flat-timing``. The release builds gave
the same layouts, and the release record gives their runs. On the way the rebuilt netlist moved 140 of the 171
pins within their stretches, which the floorplan check caught against the
pin order table; the lane now places its pins from that table.

What was not kept or not checked
--------------------------------

- The tree builder's clustering changed with the placement, and each
  rebuild for a new source latency moved the netlist. The flow now reads
  the constraint set with a fixed source latency (194 ps), so the set can
  carry what the top delivers (178 ps) without moving the layout.
- The power of the Vt swap alone was not measured apart from the tree.
- The RVT tree was judged on the tree stage's estimate only.
