Hold ECO of the released top
============================

Release 1.1 left two hold margins thinner than the hand-off can carry, both
seen only in flat timing of the assembly (``make flat-timing``, release 1.1
build):

- hold at FF in the top: +0.4 ps at ``u_merge.candidate_sent`` from the input
  ``out_ready``, against +5.4 ps for the top's worst hold in its own
  sign-off, which times the lanes by their views;
- the ``cand_`` outputs of ``u_lane2`` needed -8.3 ps of hold delay outside
  the lane (``cand_data[46]``), where the lane's constraint set gives -5 ps,
  so in that copy the set was kinder to the lane than the assembly.

Both are fixed as an ECO on the released top's routed layout. The flow, the
RTL and the constraints of the release stay as they are, so ``make`` still
builds release 1.1's layouts, and the ECO starts from them.

The paths
---------

Read in the release's flat timing at FF (``flat_ff_paths.rpt``):

- ``out_ready`` to ``u_merge.candidate_sent``: the input's 0 ps minimum
  delay counts from the mean clock arrival (256.1 ps). The path runs through
  the port buffer, an AND3 and one hold buffer, 51.3 ps in all, and ends at
  a flop whose clock arrives 37.8 ps after the mean (293.9 ps): 0.4 ps of
  slack. ``u_merge.main_data[2]`` from ``out_ready`` had 6.5 ps the same way.
- ``u_lane2/cand_data[56]`` to ``u_merge.g_lane[2].g_stage[0].skid_data[56]``:
  the lane's flop is clocked at 244.2 ps, since the north pair of lanes sits
  early on the trunk (mean register arrival 268.4 ps against 282.5 ps in the
  south pair), and the data reaches the merge's skid register 64.3 ps later,
  through the lane's output buffer and one AO32. The merge's flop is clocked
  at 296.6 ps. Flat slack is +11.0 ps, but the lane's set counts from the
  lane's own mean arrival, and against that the top leaves the output -8.3 ps
  at ``cand_data[46]`` and -7.7 ps at ``cand_data[56]``.

The cause in both is a capture flop in ``u_merge`` late on the top's tree
behind a short path. The clock tree is kept, so the delay goes on the data
side, next to the capture.

The change
----------

``make eco`` (``eco/eco.mk``) runs after the released top is built:

1. Flat timing of the released assembly, at SS and FF, into
   ``build/calcite_rdr_eco/release_flat``.
2. ``eco/targets.py`` lists every endpoint of the top whose flat hold at FF
   is under the target of 5 ps plus a margin of 3 ps, and every lane output,
   in every copy, whose outside hold delay is under the set's minimum plus
   3 ps. On release 1.1 that gives 4 endpoints and 26 lane outputs
   (``cand_`` and ``est_`` of ``u_lane2``, two ``cand_`` bits of
   ``u_lane3``).
3. ``eco/top_hold.tcl`` reads the released top's routed DEF, takes the fill
   out, and puts one delay cell (``HB1xp67_ASAP7_75t_R``) ahead of each
   target: at the endpoint's pin, or ahead of all the top's loads of the lane
   output. Each cell is placed at its loads' centre and joins the fence
   there. Every other cell is locked during legalisation, and the script
   stops if one of them moves. The split nets lose their wires and are
   routed again, incrementally; fill is put back; the DEF, netlist and
   extracted timing are written, then the GDS and picture as for the
   released top.

The stage takes about 15 seconds. Its DEF was the same at 6 and at 8
threads.

The lane's layout is taken as it is. Its constraint set in ``eco/`` differs
from the release's in the source latency alone, 221 ps in place of 170 ps,
the latest of the four lanes' clock pin arrivals at SS in flat timing
(208.7 to 220.7 ps). Port delays count from the mean register arrival, so
the source latency moves no path. The lane's timing views written from the
corrected set came out byte for byte the same as the released ones: the
timing model does not carry the source latency.

Result
------

Flat timing of the ECO's assembly against the release's, from the release
build of commit f408536 (``make signoff`` at 6 threads, run record *Release
1.2*); a work build at 8 threads gave the same DEF and figures:

=======================================  ==============  ==============
figure                                   release 1.1     ECO
=======================================  ==============  ==============
hold at FF, top                          +0.4 ps         +8.2 ps
hold at FF, each lane copy               +9.1 ps         +9.1 ps
setup at SS, top                         +125.3 ps       +125.3 ps
setup at SS, each lane copy              +23.7 ps        +23.7 ps
``cand_`` hold outside (set -5)          -8.3 ps         -2.0 ps
``est_`` outputs, hold outside (set -5)  -3.3 ps         -2.0 ps
clk insertion / skew at SS               471.2 / 39.4    471.2 / 39.4
=======================================  ==============  ==============

Each delay cell adds 12 to 18 ps at FF and costs its paths 30 to 40 ps of
setup at SS, where they had 230 ps or more. The target pins one by one are
in ``runs/eco_targets.rst`` (``make eco-record``). The top's worst hold
after the ECO, +8.2 ps, is a scan path between two merge registers
(``u_merge.g_lane[1].g_stage[0].main_data[30]`` to ``main_data[37]``),
which was 8.2 ps before and above the selection's 8 ps.

``make eco-check`` judges the ECO's targets in flat timing: hold at FF at
least 5 ps in the top and every copy; setup at SS in the top, in every copy
and through every port group of every copy no more than 5 ps worse than the
release; every port of every copy within the lane's constraint set; and the
set's source latency no earlier than the latest clock arrival at the lane
pins and within 5 ps of it. It passed, 103 items. On the released assembly
with the released set (``make eco-check-bad``) it fails the top's hold, the
``cand_`` outputs of ``u_lane2`` and the source latency, as it should.

Flat hold through the lanes' ``cand_`` ports is +17.0 ps or more after the
ECO (+11.0 ps before); the lane ports' worst slack before and after, copy by
copy, is in ``runs/eco_port_slack.rst``.

The sign-off of the top's ECO (``signoff/calcite_rdr_eco.toml``) times the
top against the lanes' views: setup +130.0 ps at SS as released, hold
+8.7 ps at FF against +5.4 ps released, static drop 1.199% on VDD and
1.112% on VSS as released, power 259.8 mW. Its frozen check counts 30 cells
added, none removed, moved or resized, and 63 nets routed again. The runs
of both ECO configurations are in the run record *Release 1.2*.

Release 1.3
-----------

With the lanes rebuilt for power (run record *Lane power recovery*), the top
is built again on their views and its ECO runs again, judged on the targets
above. Three things changed on the way:

- The top's flow now mends hold after routing itself (one delay cell ahead
  of each endpoint under 6 ps in the extracted wires), since the top built
  on the new lanes came out of routing at -6.2 ps of hold at FF.
- A lane output with several loads in the top takes its cells ahead of the
  top endpoints of its thin hold paths, not ahead of all its loads. On a
  work build one cell ahead of ``u_lane1/pix_ready``'s two loads, the
  ingress station's pop gate among them, took 95.5 ps of setup from the
  ``pix_`` paths.
- A pin takes one cell for each 10 ps of its shortfall, and the margin over
  the 5 ps target is 5 ps, because the sign-off read the top's hold up to
  3.6 ps lower than flat timing with the flow's extraction.

On the release build of commit 87597a0 the target list held 30 endpoints
and 18 lane outputs, and the ECO added 48 delay cells:

=======================================  ==============  ==============
figure                                   top as built    after the ECO
=======================================  ==============  ==============
flat hold at FF, top                     +6.3 ps         +9.9 ps
flat hold at FF, lanes                   +6.2 ps         +6.2 ps
flat setup at SS, top / lanes            +108.9 / +10.4  +108.9 / +10.4
``cand_`` hold outside (set -5)          -5.8 ps         0.0 ps
sign-off hold at FF, top                 +4.5 ps         +9.2 ps
sign-off setup at SS, top                +119.3 ps       +119.3 ps
=======================================  ==============  ==============

``make eco-check`` passed all 103 items. The targets before and after are
in ``runs/eco_targets.rst`` and the lane ports' flat slack in
``runs/eco_port_slack.rst``, both from ``make eco-record`` on that build.
