Search range from the placed cell count
=======================================

The plan sets the search range R to the value that brings the placed lane
nearest 24,000 cells. We built the lane three times from the same commit
(0189b07), changing only ``SEARCH_RANGE`` in the package, and ran synthesis,
floorplan, scan swap and global placement with four threads. Counts are from
``reports/3_place_summary.rpt`` of each run. They leave out 3,402 tap and
endcap cells, and they come before clock tree synthesis and hold repair.

====  ============  =====  ==========  ================  ===========  =========
R     placed cells  flops  SLVT share  cell area (um2)   utilisation  setup WNS
====  ============  =====  ==========  ================  ===========  =========
2     24,407        7,961  6.4%        4,814.7           53.0%        +30.3 ps
3     25,261        8,057  6.7%        4,918.1           53.4%        +22.5 ps
4     26,343        8,153  8.0%        5,060.4           54.0%        +33.5 ps
====  ============  =====  ==========  ================  ===========  =========

Cell area includes the taps; the macros add 8,514.7 um2 to the 25,148 um2
core. Slack is at the slow corner with ideal clocks and wires estimated by
fan-out, so it only shows that none of the three is far off.

Each step of R adds four difference units (two a side on each axis) and
about 900 cells. R = 2 is 407 cells from the estimate, so we set R = 2.

Note that utilisation is already 53.0% before the clock tree and hold
buffers. The plan's outline allowed 10% growth from synthesis for these, and
the routed lane will show whether the outline must grow at RTL freeze.
