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
delays 17 to 80 ps above theirs), except ``scan_out``, which kept half a period in that build. Flat timing
now leaves out three gate inputs per lane copy whose every arc is disabled
by ``test_mode`` low (the lane's reset bypass). They were reported as
unconstrained endpoints once synthesis built that bypass with an OA21.

Before and after
----------------

Worst slack through each port group per lane copy, from the flat sessions
(setup at SS, hold at FF, in ps). "Before" is the assembly that the budgets
were measured on (ee7b93a). "After" is the final assembly: the revised set
with the measured ``scan_out`` budget, the SLVT lane tree and the LVT top
tree, as released (commit 2a76977, run record *Clock trees of SLVT
buffers*). The
full table per port is ``runs/rebudget_port_slack.rst``, generated by
``make flat-timing FLAT_BEFORE=build/rebudget/before``.

==============  =======  ============  ===========  ===========  ==========
port group      copy     setup before  setup after  hold before  hold after
==============  =======  ============  ===========  ===========  ==========
pix\_ inputs    u_lane0  234.6         177.6        31.1         102.1
pix\_ inputs    u_lane1  203.2         190.0        35.2         94.7
pix\_ inputs    u_lane2  191.7         172.8        63.6         112.9
pix\_ inputs    u_lane3  191.3         200.8        86.8         117.7
pix_ready       u_lane0  203.2         190.0        96.9         176.5
pix_ready       u_lane1  231.8         177.6        129.4        168.3
pix_ready       u_lane2  179.6         168.4        104.9        105.7
pix_ready       u_lane3  127.8         172.8        128.2        99.6
cand\_ outputs  u_lane0  442.8         443.2        51.2         25.1
cand\_ outputs  u_lane1  468.3         406.5        51.0         18.1
cand\_ outputs  u_lane2  484.5         436.9        43.6         11.8
cand\_ outputs  u_lane3  464.7         456.2        43.9         21.4
cand_ready      u_lane0  328.2         236.9        91.1         109.3
cand_ready      u_lane1  270.8         206.3        113.4        120.4
cand_ready      u_lane2  395.4         277.6        50.7         93.1
cand_ready      u_lane3  380.2         258.1        60.5         104.4
est\_ outputs   u_lane0  207.1         218.6        174.6        192.6
est\_ outputs   u_lane1  178.7         223.8        174.4        160.1
est\_ outputs   u_lane2  504.8         508.2        60.9         39.7
est\_ outputs   u_lane3  467.5         514.7        60.7         40.7
rst_n           u_lane0  202.8         388.9        202.2        146.3
rst_n           u_lane1  202.9         389.1        202.1        146.2
rst_n           u_lane2  345.7         402.9        124.2        152.9
rst_n           u_lane3  358.2         400.6        114.9        155.1
scan_in         u_lane0  216.6         267.0        161.6        139.3
scan_in         u_lane1  198.2         241.7        178.8        150.9
scan_in         u_lane2  260.9         367.7        101.5        110.6
scan_in         u_lane3  419.3         393.8        67.2         101.7
scan_out        u_lane0  232.4         236.4        202.1        206.0
scan_out        u_lane1  188.3         205.8        227.4        209.1
scan_out        u_lane2  312.2         349.6        158.8        146.4
scan_out        u_lane3  323.0         430.5        138.9        96.7
==============  =======  ============  ===========  ===========  ==========

The b093513 assembly, built with ``scan_out`` at half a period, had the same
slack signs; its figures are in the history of this file.

The final assembly against the revised set
------------------------------------------

The figures below are from ``checks/hierarchy.py budgets`` on flat timing of
release 1.3 (commit 87597a0): the top as its flow builds it on the rebuilt
lanes, and the same top after its hold ECO (run record *Hold ECO of the
released top*). The ECO changes no clock and no path inside a lane, so only
the groups that it delays move.

===============  ===============  ===========  ======  ======================  ======
group            delay            top as       ECO     worst port, ECO         set
                                  built
===============  ===============  ===========  ======  ======================  ======
pix\_ inputs     input -max, SS   459.9        459.9   u_lane2/pix_data[23]    565
pix\_ inputs     input -min, FF   26.2         26.2    u_lane1/pix_data[11]    -20
pix_ready        output -max, SS  523.6        523.6   u_lane2/pix_ready       625
pix_ready        output -min, FF  40.0         40.0    u_lane3/pix_ready       30
cand\_ outputs   output -max, SS  192.4        192.4   u_lane3/cand_data[10]   335
cand\_ outputs   output -min, FF  -5.8         0.0     u_lane0/cand_data[41]   -5
cand_ready       input -max, SS   286.2        286.2   u_lane1/cand_ready      345
cand_ready       input -min, FF   30.3         30.3    u_lane3/cand_ready      0
est\_ outputs    output -max, SS  517.9        517.9   u_lane1/est_valid       570
est\_ outputs    output -min, FF  9.8          9.8     u_lane2/est_shift_y[1]  -5
rst_n            input -max, SS   360.4        360.4   u_lane3/rst_n           480
rst_n            input -min, FF   109.4        109.4   u_lane0/rst_n           40
scan and test    input -max, SS   477.5        477.5   u_lane1/scan_in[0]      550
scan and test    input -min, FF   26.3         27.9    u_lane3/scan_in[1]      -5
scan_out         output -max, SS  509.8        509.8   u_lane0/scan_out[0]     640
scan_out         output -min, FF  60.3         61.9    u_lane3/scan_out[1]     35
clk pin          arrival, SS      175.9        175.9   u_lane3                 178
===============  ===============  ===========  ======  ======================  ======

The top as built needed -5.8 ps of hold outside at ``u_lane0/cand_data[42]``
against the set's -5 ps; the ECO's delay cells bring every ``cand_`` output
of every copy inside the set. The rebudget is made once, and the set is not
revised again. The set's source latency is the latest lane pin arrival, as
the top delivers it: 178 ps, which the lane's flow reads as its fixed 194 ps
(run record *Lane power recovery*), since the figure moves no path.
Release 1.2's figures, on the top of release 1.1 and its ECO, are in the
history of this file.

Open items
----------

- Not run on this build: a second rebudget. The earlier open items of this
  record (``scan_out`` at half a period, 15 ps of insertion margin, lane
  utilisation above 53%) were closed by the clock-tree rebuild; the
  ``cand_`` outputs' hold and the source latency by the top's hold ECO.
