========================
Calcite-RDR verification
========================

The block is verified at its ports against a reference model. The model is bit
exact for the lane pipeline and for the top's framing, threshold lookup and
registers, and it writes the case files of every bench run: the ingress tiles,
the register and reset commands, and the expected candidates of each lane in
order. The self-checking testbench was written from the specification apart
from the RTL. It adds ingress bubbles, egress throttling, AXI4-Lite traffic in
random channel order and resets at the ports, and it checks every candidate,
every register read and response, the counters and SHIFT registers, and the
valid and ready rules of ``out_``. A watchdog fails a run that stops making
progress. The testbench runs in the simulator, and the sign-off command runs it
on the RTL with coverage and mutants.

The model has a self-test of hand-computed cases of the shift estimate, at
R = 4 and at R = 2, including the edge rules and the clamp of the fit.

Bench runs
==========

All nine runs pass in the sign-off bench.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - run
     - what it checks
   * - workload
     - Two sites of five dies at full rate with register traffic in the
       background and ``out_ready`` high. It prints the throughput against the
       specification's limit, fails on any cycle with ``in_ready`` low under a
       beat, and gives the activity for power.
   * - bubbles
     - Random ingress bubbles from 1% to 80% with egress throttled, over three
       sites. Then gaps of 0 to 24 cycles between tiles, with defects in row 63
       of every die and every pixel a candidate on the last die, so that a lost
       or misdirected write-back of an earlier die shows in the sums.
   * - flood
     - A die-count threshold of 0 (every pixel a candidate) with ``out_ready``
       throttled, over the following tiles, so the position rule and the queue
       admission both act. Then three detecting tiles in a row while egress is
       held, so the third takes the first one's tag while that tile's
       candidates still wait.
   * - framing
     - Short tiles (``in_first`` inside a tile and on its last beat), long
       tiles, orphan dies (no die 0, a die 0 cut short, another site's die 0 in
       between), die 63 with the table wrap, a core reset in mid-tile with
       recovery at the next ``in_first``, beats dropped after a reset, and the
       STATUS bits with write 1 to clear.
   * - shifts
     - At R = 2, shifts of 0, +-1/16, +-1.75, +-2.0 and +-2.4 pixels on both
       axes, a flat tile (zero denominator), two diagonal shifts and true shifts
       beyond the range. High-contrast waves push the SAD rises past 2^14.
       The run ends with two sites in a row with different data in the same
       lanes.
   * - resets
     - Both resets at their minimum length from random traffic, a core reset
       with a last die in the lanes, an AXI4-Lite reset alone in mid-tile, each
       reset in each cycle of a register transfer with an access in the first
       cycle after it, both resets together in mid-traffic, and a tile offered
       in the first cycle after a core reset.
   * - registers
     - Every register and table entry with reserved bits, byte strobes,
       writes to read-only and unmapped addresses, address bits [1:0], a write
       and a read of one entry offered together, STATUS and ``site_open``,
       CANDIDATES with its low byte at 0xFF, and thresholds taken when the
       header passed.
   * - lanes
     - One lane at a time floods candidates with egress throttled, so its
       resampler falls behind, the position rule holds its ``pix_ready`` and
       the station that feeds it waits while the other lanes are ready. The
       last dies are 40 to 43, so ``dies`` reaches bit 5, and the lanes reuse
       their tags. Textured sites afterwards show any lost beat.
   * - saturation
     - Die 1 of one site is sent 76 times before the last die, so sums reach
       65535 and counts 63.

Results
=======

==========================================  ===========  ======
figure                                      result       bar
==========================================  ===========  ======
workload throughput (pixels per kcycle)     16,001       15,940
line coverage, top                          99.8%
branch coverage, top                        99.1%
mutants caught                              28 of 30     26
mutants caught in control logic             18 of 20     14
==========================================  ===========  ======

Coverage has one exclusion, the estimator's default state arm, which no state
value reaches.

Own checks
==========

These cover what the bench and the sign-off command do not measure. Each was
seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - check
     - what it does
     - bad input
   * - four-state reset
     - Starts the top and one lane from unknown state, applies resets of the
       minimum length and fails if any handshake output is unknown afterwards.
     - the merge's output valid without its reset
   * - scan shift
     - Traces every chain in the netlist for length and polarity and shifts a
       pattern through it, two chains in the lane and ten at the top with the
       lane's netlist inside. It runs on netlists only.
     - a flop with its scan enable low, a chain cut at a scan input
   * - flat timing
     - Links the top's netlist with each lane copy's netlist and parasitics,
       one corner a session. It reports slack per instance, the port slack
       table for the rebudget record, and clock insertion and skew over every
       register of the top and the four lanes.
     - no clock at the top, a missing lane SPEF, a malformed limit
   * - hierarchy figures
     - Measures the SLVT share of each level, adds the two levels' IR drops per
       rail against the shares, and writes the port slack record.
     - a netlist over the SLVT limit, drops that add past the limit, unreadable
       reports
   * - floorplan
     - Holds the placed and routed design to the outline, utilisation,
       keep-out, channels, pin sides, lane pin order, macro orientation,
       chains and routing layers.
     - a placed design that breaks these rules

Known gaps
==========

- The design review's stack bank check (no bank sees two accesses in a cycle,
  write-back latency at most 6) cannot be made from the ports. The write buffer
  is used only in last-die tiles, the only tiles whose reads can be held, and
  their write-backs are never read again, so a fault in the buffer does not
  reach the ports. A mutant of the buffer survived for this reason. The bank
  and latency assertions were run in a unit testbench of the stack update
  during design, with random bubbles from 1% to 80%, and saw no bank conflict
  and a latency of 5 or 6. That testbench is not part of the repository.
- The AXI4-Lite reset synchronizer's test-mode bypass stuck at 1 cannot be seen
  in ``func``.
- The DISCARDS counter's carry into its upper segments needs 65,280 discards.
  TILES and DISCARDS never pass 255 in the bench.
- The threshold lookup's result-valid flag inverted is not seen, because the
  result is held until the next lookup, at least 1,023 cycles later.
- Scan and test mode are not exercised by the bench. The scan shift check does
  that on netlists.
