Clock trees of SLVT buffers, and the lane's hold buffers
=========================================================

Flat timing of the layouts of b093513 put the core clock's insertion delay at
585.1 ps at SS, against the 600 ps limit. Applying the measured ``scan_out``
budget (640 ps and 35 ps) to the lane moved its tree and took that figure to
608.4 ps, so the budget could not be applied without shortening the clock
path. The same lane carried 1,699 hold buffers, which kept its routed
utilisation above 53%.

Where the insertion went
------------------------

We traced the latest register of each level at SS (``report_arrival`` on
every clock pin, and the buffer chain above the worst one):

- Top trunk, chip clock port to the lane clock pins: 239 ps, through RVT
  BUFx4 to BUFx12 buffers over about 200 um of the die.
- Lane tree, clock pin to the latest flop: 342 ps, through seven or eight
  levels of LVT buffers. The upper levels had x4 and x8 buffers driving the
  long wires across the macro columns at 35 to 50 ps a stage, for example::

      clkbuf_0_clk/A        BUFx12_ASAP7_75t_L   241.6:243.5
      clkbuf_1_0__f_clk/A   BUFx8_ASAP7_75t_L    271.8:277.8
      clkbuf_2_1__f_clk/A   BUFx12_ASAP7_75t_L   316.9:328.9
      clkbuf_leaf_2_clk/A   BUFx12_ASAP7_75t_L   363.1:381.2

The spread between the lane's flops was only 32 ps, so the tree was balanced
and simply slow. Clusters of 24 sinks gave about 330 leaves and the levels
that go with them.

Fix
---

Both trees now take SLVT buffers of x8, x12 and x16f with an x16f root, and
the lane's clusters hold 48 sinks. We tried the buffer list and cluster size
on the placed lane of b093513 before changing the flow (tree stage only, SS,
the flow's own estimate):

=========================================  ===============  ============
lane tree                                  latest flop (ps)  hold buffers
=========================================  ===============  ============
LVT x4 to x12, clusters of 24 (b093513)    345              1,612
SLVT x4 to x12, clusters of 24             324              1,520
SLVT x12 and x16f, x24 root, clusters 40   293              771
SLVT x8 to x16f, x16f root, clusters 32    280              1,069
SLVT x8 to x16f, x16f root, clusters 48    286              658
SLVT x8 to x16f, x24 root, clusters 40     348              945
=========================================  ===============  ============

The x24 root was slower in one case of two and was dropped. A skew bound of
10 ps in place of 25 ps, tried afterwards on the rebuilt lane, raised the hold
buffers from 994 to 1,344 and was not kept.

Result
------

The lane was rebuilt with the new tree, the ``scan_out`` budget and a source
latency of 170 ps (commits 33047ac and f753199). The top took SLVT buffers
first, as the lane does, then LVT buffers, and then lost its hold repair on
the global-route estimate (both below). Figures are from the flow's final
reports and ``make flat-timing`` on the released build (2a76977):

=====================================  ==============  ==============
figure                                 b093513         final
=====================================  ==============  ==============
flat insertion, SS / FF (limit 600)    585.1 ps / -    466.5 / 311.1
flat skew, SS / FF (limit 100)         48.8 / 41.1 ps  37.8 / 37.4 ps
trunk to the lane clock pins, SS       238.8 ps        217.1 ps
lane tree, pin to latest flop, SS      342 ps          261 ps
flat setup, lanes / top, SS            +22.5 / +81.3   +23.7 / +137.1
flat hold, lanes / top, FF             +7.9 / +8.8     +9.1 / +2.1
lane hold buffers                      1,699           1,018
lane utilisation, routed               53.19%          52.88%
lane SLVT share                        4.1%            8.0%
=====================================  ==============  ==============

The insertion delay now has 134 ps of margin at SS.

The top's tree and its IR drop
------------------------------

With SLVT buffers in the top's tree too, the trunk reached the lane pins in
136 to 150 ps and flat insertion came to 399.7 ps, but the top's sign-off
run (``--only ir`` on that build) failed the static drop::

    fail drop/VDD: 1.7797 % (at most 1.5), 12.5 mV at input29 (146.745, 0.27)
    fail drop/VSS: 2.0439 % (at most 1.5), 14.3 mV at _17487_ (137.268, 10.8)

Both points lie at the south end of the spine, where the ingress pins, the
framer and station 0 crowd, 50 um from the nearest VSS feed of the assumed
upper grid. The instance power of the sign-off run gives 1.6 mW below
y = 60 um in the spine: 0.48 mW in clock leaf buffers (SLVT x8 and x16f),
0.44 mW in logic, 0.43 mW in about 900 hold buffers on the ingress paths and
0.11 mW in input buffers. The same region drew 0.81 mW at b093513, with RVT
x4 leaves. We rebuilt the top with LVT and with RVT trees (same placement,
tree stage on):

======================  ===========  ====================  ===============
top tree                trunk, SS    flat insertion, SS    IR drop, worst
======================  ===========  ====================  ===============
SLVT x8 to x16f         150 ps       399.7 ps              2.04% (fail)
LVT x8 to x16f          218 ps       466.1 ps              1.37%
RVT x4 to x12           254 ps       not run               1.44%
======================  ===========  ====================  ===============

The LVT tree keeps 134 ps of insertion margin and had the lowest drop in
these runs, so the top uses it. The RVT row's trunk is the flow's own estimate at the tree stage, and flat
timing was not run on that build. The hold buffers on the ingress paths (about 900 below
y = 30 um, against 570 at b093513) did not change with the tree's flavour;
their cause follows.

Hold buffers
------------

We followed each hold buffer of the routed lane to the pin that its chain
ends at:

=====================================  =======  =====
chain ends at                          b093513  after
=====================================  =======  =====
flop D pins                            1,184    767
flop SI pins (scan shift)              288      82
AO32 inputs                            167      108
BUFx2 port and repair buffers          35       45
SRAM inputs                            6        13
=====================================  =======  =====

- The SI buffers sit where a chain passes from one clock leaf to the next.
  The chains are restitched after the tree so that neighbours share a leaf,
  and with clusters of 48 there are fewer leaf changes, so they fell from 288
  to 82.
- Of the 767 D-pin buffers, 730 end at the shift estimator's projection window
  (``u_shift_est.window``). Its load path runs from the intake's row and
  column sums through one OAI22 or AO32 into the window, about 40 ps at FF.
  The window's 1,792 flops hang under one clock gate with a three-level
  subtree, while the sums sit one level under their own gates, so the window
  is clocked about 20 ps later. With 5% OCV on the uncommon part of both
  clock paths and the flow's 10 ps hold margin over the 8 ps uncertainty, most
  of these paths get one buffer. Without it the example path
  ``u_intake.g_row[0].sum[3]`` to ``u_shift_est.window[0][17]`` has +11.5 ps
  of hold slack in the final extraction.
- We kept the 10 ps margin, because a lane's hold inside flat timing can read
  several ps worse than the lane alone, and the window's RTL structure is
  frozen.

The top's hold repair on the global-route estimate
--------------------------------------------------

The whole sign-off run of the LVT build (commit 1b1b320) still failed the
drop, where the ``--only ir`` runs above had passed it::

    fail drop/VDD: 1.717 % (at most 1.5), 12 mV at _19416_ (146.799, 0.27)
    fail drop/VSS: 1.987 % (at most 1.5), 13.9 mV at input36 (137.295, 3.24)

The ``--only`` runs had found no lane run of their own for the lane's GDS, so
they counted the four lanes at 0 mW instead of 62.7 mW each, and their drop
figures in the table above are too low. The whole run counts the lanes.

The south end of the spine drew 1.56 mW below y = 60 um in that run, 0.45 mW
of it in hold buffers, against 0.17 mW at b093513. We counted the hold
buffers by stage: the clock tree stage put 425 of them in the spine below
y = 30 um, and the repair on the global-route estimate added 464 more there
(1,483 in all). At that stage hold at FF read -18.1 ps, for example on
``in_data[10]`` into the framer's port slice, whose clock the estimate
brought 67 ps after the reference register's, with 62.4 and 69.5 ps on two
long trunk wires. In flat timing of the SLVT build such a path
(``in_data[5]``) had 64 ps of hold to spare. We rebuilt the top with the SDC
read again on estimated wires and the repair with no margin, and then with
no hold repair on the estimate (commit e1bfd0d):

=========================================  ============  =================  ================
route stage                                hold buffers  hold at FF, flow   hold at FF, flat
=========================================  ============  =================  ================
hold repair, 10 ps margin (1b1b320)        2,578         +10.3 ps           +9.7 ps
hold repair, no margin, SDC read again    2,382         +9.8 ps            not run
no hold repair, SDC read again            1,131         +5.1 ps            +1.4 ps
=========================================  ============  =================  ================

The top now repairs hold at the clock tree stage only. Its worst hold path in
flat timing is ``u_merge.candidate_sent``, at +1.4 ps on this build and
+2.1 ps on the released one, with the second M9 set, which leaves little
for an ECO. The whole sign-off run of this build is in the release record.

The top's static drop
---------------------

The ``--only`` runs found no lane run of their own only where the lane's
report sat beside another copy of its GDS, and so did the top's whole run of
b093513, which overlapped the lane's: its ``ir`` script lists the four lanes
at 0.0 W, so its 1.23% (VDD) and 0.99% (VSS) left the lanes out. Every top
figure with the lanes counted at 62.7 mW each, measured in the release
clone next to the lane's own runs:

==========================================  ==========  ==========  ===================
top build                                   VDD         VSS         run
==========================================  ==========  ==========  ===================
LVT tree, hold repair on the estimate       1.717%      1.987%      whole, 1b1b320 *
no hold repair on the estimate              1.606%      1.913%      whole, e1bfd0d *
and a second set of M9 straps               1.478%      1.697%      whole, 2a76977
==========================================  ==========  ==========  ===================

Runs marked * were stopped after their ir check. The worst point stays at
the south end of the spine on VSS. The assumed upper
grid feeds VSS at y = 50 um and above, and the mesh between there and the
south edge carries the south lanes' current as well as the ingress cells'.
M9 straps are at their largest width (2 um) already, a third and fourth set
of them were not placed by the grid generator, and M7 straps at half their
pitch overflowed the top's global routing, because M7 is its only vertical
layer over the lanes. The drop stays in the pending list at 1.70%.

Open items
----------

- Hold at FF in flat timing is +2.1 ps at the top. A hold repair on the
  extracted parasitics after detailed routing, as an ECO stage, would give it
  margin without the estimate's excess.
- The lane's constraint set keeps a source latency of 170 ps against the
  217.6 ps that the final trunk delivers (run record *Lane port rebudget from
  flat timing*).

Not run here: a whole sign-off of the final build. It follows in the release
record.
