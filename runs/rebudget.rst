Lane port rebudget from flat timing
===================================

The lane's constraint set started with half a period (471.5 ps) outside
every port, both ways, a source latency of 300 ps for the top's trunk, and a
minimum delay of 0 on every port. The specification, section Partition
constraints, asks for one rebudget of that set from flat timing of the
assembled top with extracted parasitics, and for both levels to be closed
to the revised set. We took the figures from ``make flat-timing`` on the
assembly of commit ee7b93a (top routed on the lane of 136 x 185 um), then
rebuilt the lane at 136 x 188 um with the revised set, rebuilt the top, and
ran flat timing again.

Measurement
-----------

``checks/flat_timing.tcl`` now writes a second table per corner,
``flat_CORNER_port_times.tsv``, with each lane copy's mean clock arrival at
its own registers (SRAMs aside, midway between early and late, as the
sign-off's ``at_mean_arrival``) and, per port bit, the latest and earliest
input arrival and the setup and hold required times of each output.
``checks/hierarchy.py budgets`` turns the two tables into external delays
against that mean, worst over the four copies:

- input ``-max``: latest arrival at the lane's loads at SS, minus the mean;
- input ``-min``: earliest arrival at the top's driver at FF, minus the mean;
- output ``-max``: period + mean - 28 ps - setup required time at the lane's
  driver, at SS;
- output ``-min``: mean + 8 ps - hold required time at the lane's driver,
  at FF.

Reading the late arrival inside the lane and the early one at the top's
driver puts the wire on either side against the lane. The budget adds 10%
of the measured delay or 20 ps, whichever is larger, and is rounded
outwards to 5 ps (up for ``-max``, down for ``-min``).

.. table:: Budgets from the assembly before the rebudget

   ===============  ===============  ========  ======================  ======  =====
   group            delay            measured  worst port              budget  was
   ===============  ===============  ========  ======================  ======  =====
   pix\_ inputs     input -max, SS   512.0     u_lane2/pix_header[13]  565     471.5
   pix\_ inputs     input -min, FF   2.6       u_lane1/pix_data[2]     -20     0
   pix_ready        output -max, SS  566.7     u_lane3/pix_ready       625     471.5
   pix_ready        output -min, FF  53.0      u_lane0/pix_ready       30      0
   cand\_ outputs   output -max, SS  300.4     u_lane0/cand_data[16]   335     471.5
   cand\_ outputs   output -min, FF  19.6      u_lane3/cand_data[55]   -5      0
   cand_ready       input -max, SS   309.7     u_lane1/cand_ready      345     471.5
   cand_ready       input -min, FF   22.8      u_lane2/cand_ready      0       0
   est\_ outputs    output -max, SS  514.6     u_lane1/est_valid       570     471.5
   est\_ outputs    output -min, FF  19.2      u_lane2/est_shift_y[4]  -5      0
   rst_n            input -max, SS   433.8     u_lane1/rst_n           480     471.5
   rst_n            input -min, FF   62.4      u_lane2/rst_n           40      0
   scan_in          input -max, SS   498.6     u_lane1/scan_in[0]      550     471.5
   scan_in          input -min, FF   18.7      u_lane3/scan_in[0]      -5      0
   clk pin          arrival, SS      231.8     u_lane3                 235     300
   ===============  ===============  ========  ======================  ======  =====

All figures are in ps. Three groups need more than half a period: the
header and trailer bits reach the north pair late from station 2, and
``pix_ready`` and ``est_`` feed the station's pop and ``rdr_regs`` across
the spine. The candidate outputs and ``cand_ready`` need far less, because
the merge registers them near the pins. ``scan_en`` and ``test_mode`` are
held by case analysis in ``func`` and take the ``scan_in`` figures. The
source latency is the top's late arrival at the lane's clock pin at SS,
rounded up; it moves only the lane's reported insertion delay, since every
port delay counts from the mean register arrival.

The revised set stands in ``constraints/rdr_lane.func.sdc`` (the source
latency in ``rdr_lane.shift.sdc`` too), one set for all four copies, and
the same figures in the ``[[timing.port]]`` entries of
``signoff/rdr_lane.toml``.

Result
------

The lane closes to the revised set in the flow's own report (6_final,
both modes): setup +21.7 ps at SS and hold +7.9 ps at FF in ``func``, and
+1619 ps and +7.9 ps in ``shift``. Its worst setup path is now a port path
(``pix_data[15]`` into the intake, +21.7 ps), as expected of a 565 ps input
budget. The sign-off's timing and layout groups pass on the rebuilt lane:
setup +27.6 ps at SS, hold +5.9 ps at FF in both modes, clock latency
535.8 ps with 27.8 ps of skew, port skew 12.3 ps, IR drop 0.474%. Flat timing of the rebuilt assembly passes at both corners with
every port positive:

=====================================  ==============  ==============
figure                                 before          after
=====================================  ==============  ==============
setup WNS, SS, lanes / top             +32.3 / +85.9   +22.5 / +81.3
hold WNS, FF, lanes / top              +8.7 / +9.1     +7.9 / +8.8
clk insertion, SS (limit 600)          554.7 ps        585.1 ps
clk skew, SS / FF (limit 100)          42.4 / 44.0 ps  48.8 / 41.1 ps
lane mean register arrival, SS         496.6-503.5     516.1-519.0
top's arrival at lane clk pins, SS     231.8 ps        238.8 ps
=====================================  ==============  ==============

Measured again on the rebuilt assembly, every group's external delay stays
inside its revised budget (``pix_ready`` 582.7 of 625 ps, ``est_`` 527.5 of
570, ``pix_`` inputs 510.9 of 565, ``rst_n`` 453.8 of 480, the minimum
delays 17 to 80 ps above theirs), except ``scan_out`` below. Flat timing
now leaves out three gate inputs per lane copy whose every arc is disabled
by ``test_mode`` low (the lane's reset bypass). They were reported as
unconstrained endpoints once synthesis built that bypass with an OA21.

Before and after
----------------

Worst slack through each port group per lane copy, from the flat sessions
(setup at SS, hold at FF, in ps). The full table per port is
``runs/rebudget_port_slack.rst``.

==============  =======  ============  ===========  ===========  ==========
port group      copy     setup before  setup after  hold before  hold after
==============  =======  ============  ===========  ===========  ==========
pix\_ inputs    u_lane0  234.6         127.0        31.1         95.5
pix\_ inputs    u_lane1  203.2         145.9        35.2         95.1
pix\_ inputs    u_lane2  191.7         171.1        63.6         126.1
pix\_ inputs    u_lane3  191.3         182.6        86.8         110.2
pix_ready       u_lane0  203.2         219.3        96.9         166.2
pix_ready       u_lane1  231.8         127.0        129.4        175.2
pix_ready       u_lane2  179.6         205.5        104.9        116.2
pix_ready       u_lane3  127.8         200.3        128.2        105.9
cand\_ outputs  u_lane0  442.8         419.0        51.2         50.2
cand\_ outputs  u_lane1  468.3         366.8        51.0         43.7
cand\_ outputs  u_lane2  484.5         382.3        43.6         49.2
cand\_ outputs  u_lane3  464.7         398.8        43.9         51.6
cand_ready      u_lane0  328.2         156.8        91.1         109.5
cand_ready      u_lane1  270.8         140.5        113.4        116.3
cand_ready      u_lane2  395.4         224.7        50.7         72.8
cand_ready      u_lane3  380.2         188.1        60.5         93.9
est\_ outputs   u_lane0  207.1         179.8        174.6        173.3
est\_ outputs   u_lane1  178.7         214.1        174.4        166.7
est\_ outputs   u_lane2  504.8         515.0        60.9         53.7
est\_ outputs   u_lane3  467.5         511.4        60.7         57.3
rst_n           u_lane0  202.8         274.4        202.2        187.6
rst_n           u_lane1  202.9         273.6        202.1        188.5
rst_n           u_lane2  345.7         299.3        124.2        169.6
rst_n           u_lane3  358.2         300.1        114.9        168.9
scan_in         u_lane0  216.6         227.7        161.6        163.6
scan_in         u_lane1  198.2         222.7        178.8        167.1
scan_in         u_lane2  260.9         320.4        101.5        101.4
scan_in         u_lane3  419.3         373.9        67.2         80.2
scan_out        u_lane0  232.4         184.3        202.1        201.6
scan_out        u_lane1  188.3         154.3        227.4        228.2
scan_out        u_lane2  312.2         296.9        158.8        140.0
scan_out        u_lane3  323.0         398.1        138.9        131.1
==============  =======  ============  ===========  ===========  ==========

Open items
----------

- ``scan_out``: the first port table read a lane port's own net by name, so
  it missed the two outputs that the lane drives through an ``assign``, and
  ``scan_out`` kept half a period. The corrected table measures 577.3 ps
  (``u_lane1/scan_out[0]``), which gives 640 and 35 ps. A rebuild with those
  figures moved the lane's clock tree and put flat insertion at 608.4 ps
  (limit 600), so this record keeps the assembly built with 471.5 ps. The
  flat slack through ``scan_out`` is +154 ps or more in every copy.
- The insertion delay has 15 ps left at SS. The lane's own latency report
  gives 235 + 342 ps at SS, and the top's tree reaches the lane pins 4 ps
  later than the 235 ps source latency.
- Utilisation of the routed 136 x 188 um lane is 53.19% in the sign-off
  (core 25,552 um2), not the 52.8% that the old cell area gave, so the
  specification's 53% is still missed. Hold
  buffers rose from about 900 to 1,699, and 1,466 of them end at flop D or
  SI pins, so they come from hold between registers after the tree, not
  from the SRAM inputs or the ``pix_`` minimum delay.
- Not run here: the sign-off's record, drc and lvs checks of the lane, and a
  full sign-off of the top.
