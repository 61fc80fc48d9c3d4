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

The lane and the top were rebuilt with the new trees, the ``scan_out`` budget
and the new source latency (commits 33047ac and f753199). Figures are from the
flow's final reports and ``make flat-timing`` on that build:

=====================================  ==============  ==============
figure                                 b093513         after
=====================================  ==============  ==============
flat insertion, SS / FF (limit 600)    585.1 ps / -    399.7 / 279.1
flat skew, SS / FF (limit 100)         48.8 / 41.1 ps  41.7 / 45.0 ps
trunk to the lane clock pins, SS       238.8 ps        136-150 ps
lane tree, pin to latest flop, SS      342 ps          261 ps
flat setup, lanes / top, SS            +22.5 / +81.3   +23.7 / +33.8
flat hold, lanes / top, FF             +7.9 / +8.8     +9.1 / +8.7
lane hold buffers                      1,699           1,018
lane utilisation, routed               53.19%          52.88%
lane SLVT share                        4.1%            8.0%
=====================================  ==============  ==============

The insertion delay now has 200 ps of margin at SS. The lane's source latency
in its constraint set follows the trunk: 170 ps, from the 168.8 ps that the
first rebuild with the new trees measured. The final build reaches the lane
pins by 150 ps, so the lane's own reports overstate its insertion by 20 ps. The top's flat setup slack fell from +81.3 to
+33.8 ps. Its worst endpoint is now ``u_regs.access_address[3]``, which we
have not traced further.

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

Not run here: a whole sign-off of this build. It follows in the release
record.
