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
valid and ready rules of ``out_``, and that ``in_ready`` rises exactly at the
edge that the interface's reset table gives after every ``rst_n`` release. A
watchdog fails a run that stops making progress. The testbench runs in the
simulator (``make bench-sim``), and the sign-off command runs it in Verilator
on the RTL with coverage and mutants.

The model has a self-test of hand-computed cases of the shift estimate, at
R = 4 and at R = 2, including the edge rules and the clamp of the fit.

A stack bank check (``tb/rdr_stack_bank_check.sv``) is bound into every
``fakeram_256x128`` in the project's own runs of the top bench in the
simulator (``make bench-sim``, every run, in CI), so each of the 16 stack
banks carries one there. The sign-off command's design check refuses a bench
that reaches inside the design, so the check is not in the sign-off's bench,
gate-level and mutant runs, and a mutant that only it would catch survives
there. It binds to the macro model, whose pins are the same in every view.
From the bank's pins alone it asserts that:

- every read of an address is followed by exactly one write of that address 5
  or 6 cycles later, so a read and a write-back that met on the bank in one
  cycle show as a missing or a stray access;
- each such write-back is an update of the word read: per pixel, the sum grows
  by a residual of at most 1020 (or saturates), the median moves as that
  residual allows, the count rises by one at most, and within a word a larger
  residual never leaves a count where a smaller one raised it;
- a write that no read accounts for holds a die-0 word (median on a target,
  sum and count 0).

Write-backs lost to a core reset are not counted, and nothing is checked
before the first reset release.

Bench runs
==========

All eleven runs pass in the sign-off bench.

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
   * - testmode
     - ``test_mode`` high and ``scan_en`` low, so the reset synchronizers and
       the lane's reset register follow the ports. Both resets together, a
       core reset in mid-tile with recovery at the next ``in_first``, an
       AXI4-Lite reset alone while the lanes work, the reset sweep over a
       register transfer, and sites checked against the model. ``in_ready``
       must rise two cycles after each ``rst_n`` release instead of four.
   * - thresholds
     - Die-count thresholds with bits 2 to 5 set, over counts just below
       them. A site of 13 dies on flat tiles with 2x2 checker blocks, each
       hot on the dies up to its level, gives counts of 0 to 12 in every lane
       under a threshold of 12. Two sites of two dies follow with thresholds
       of 17 and 33, which leave no candidate.

Unit testbenches
================

Two units hold behaviour that the ports cannot show, and each has a unit
testbench written from the specification. ``make units`` runs four seeds of
each in the simulator, in seconds.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bench
     - what it drives and asserts
   * - ``rdr_stack_update_tb``
     - Fourteen tiles a seed from random stack contents, a quarter of them
       near saturation: random input bubbles from 1% to 80% of cycles, gaps of
       0 to 24 cycles between tiles, die-0, discarded and detecting tiles, and
       pixels that are random, near the median or extreme. The bench stands in
       for the detection unit, with a 32-entry queue that drains at random
       rates or is held. A detecting tile leaves 20 candidates in a held
       queue, the next one detects nothing, and the third, which has the
       first one's tag, must wait for it. It asserts that every bank carries
       exactly the accesses that the schedule needs (the read of a word in the
       cycle it is taken, its write-back 5 or 6 cycles later, and nothing
       else), that every written word and every update output equals the
       read-modify-write of the median, sum and count rules, that a detecting
       word is taken only with ``queue_free`` >= 4 (1 + words in flight) and
       its tag free, that no other word waits, that a held word is taken at
       most one cycle after its conditions allow it, and that the stack equals
       the model at the end. A seed fails if no read waited for its tag or no
       write-back waited in the buffer.
   * - ``rdr_regs_tb``
     - Threshold lookups at rates from every cycle to none while random table
       entries are written. Every lookup must get exactly one result, all
       after the same number of cycles (3), below the specification's 16, with
       the entry's value, or either value while that entry is being written.
       Then one event a cycle on each counter input, with TILES, DISCARDS and
       CANDIDATES read after about 300, 65,760 and 2^24 + 3 events and three
       later.

Per seed the stack bench makes about 10,000 reads and 13,000 write-backs, of
which 950 to 1,660 waited a cycle in the write buffer, and its detecting tiles
waited for their tag in about 2,100 to 2,600 cycles.

Results
=======

The figures come from ``signoff run signoff/NAME.toml --only
bench,coverage,mutants`` on each level, before the bank check and the testmode
run were added (out folders ``build/signoff/verif_*_before``) and after
(``build/signoff/verif_top`` and ``build/signoff/verif_lane``).

==========================================  ===========  ===========  ======
figure                                      before       after        bar
==========================================  ===========  ===========  ======
workload throughput (pixels per kcycle)     16,001       16,001       15,940
bench time, all runs, top (s)               29.6         32.1         40
bench time, all runs, lane (s)              35.5         35.4         40
line coverage, top and lane                 100%         100%         90%
branch coverage, top                        99.8%        100%         90%
branch coverage, lane                       99.6%        100%         90%
mutants caught, top                         28 of 30     29 of 30     26
mutants caught in control logic, top        18 of 20     18 of 20     14
mutants caught, lane                        28 of 30     28 of 30     26
mutants caught in control logic, lane       15 of 20     15 of 20     14
==========================================  ===========  ===========  ======

Coverage has one exclusion, the estimator's default state arm, which no state
value reaches.

Release 1.3 added clock gates to the estimator's fit registers and job record
and to the resampler's tile records, which moved the draw at those lines.
The whole sign-off runs of its release build give 100% of lines and branches
at both levels, 28 of 30 mutants caught in the lane (15 of 20 in control
logic) and 28 of 30 at the top (18 of 20 in control logic), one fewer than
before at the top. The bench is locked from that release on, so a new
survivor is listed rather than answered with a better test.

A new case beside the locked ones, the thresholds run, answers top 0. With
it both levels keep 100% of lines and branches over the eleven runs, and the
top's mutants run gives 29 of 30 (18 of 20 in control logic), with top 25, 94
and 107 left.

Mutants
=======

The testmode run and the ``in_ready`` release check catch the top's survivor
13, the test-mode input inverted at the core reset synchronizer's bypass. In
``func`` it let the core leave reset two cycles early, and in test mode it
held the core in reset. The mutant sits in the core synchronizer, although
the flattened netlist names the net after the AXI4-Lite copy. The survivors
left are these, numbered as in each level's draw. The reasons for the lane's
come from reading the RTL. The sign-off command's proof did not decide them,
and we have not proved them either.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - mutant
     - change
     - why the bench does not catch it
   * - top 0 (release 1.3)
     - bit 3 of ``u_lane0``'s job record stuck at 0 where the estimator's
       new clock gate loads it, which is bit 3 of the die-count threshold
     - Caught by the thresholds run. Before it, the only detecting tile with
       bit 3 of its threshold set had a threshold of 63 and counts of 1 at
       most, so 55 in its place changed nothing. The model showed the same
       of bits 2, 4 and 5 stuck at 0.
   * - top 25 (release 1.3)
     - a full flag of counter 4's segments stuck at 1 in the carry into the
       segment above
     - Of the same kind as top 23 below, whose place in the draw it takes;
       not analysed further.
   * - top 23
     - DISCARDS segment 0's full flag stuck at 1 in the carry into an upper
       segment
     - It shows only after 65,280 discards, far more than a bench run makes.
       ``unit-regs`` catches the same fault after 65,536 events.
   * - top 107
     - the lookup's result-valid flag inverted at ``rdr_regs``
     - The framer then loads the result one cycle late, and before the first
       lookup after a reset it holds a stale one. The trailer is read only with
       a tile's last beat, at least 1,023 cycles after its lookup, so no lane
       sees a difference. ``unit-regs`` catches it.
   * - top 94
     - the same flag inverted where the framer loads the result
     - As above, and no unit bench shows it either, because the specification
       leaves the trailer undefined on every beat but the last.
   * - lane 4, lane 98
     - the intake's row stage loaded on every cycle, or with one bit stuck
       on its hold path
     - The stage is read only in the cycle after a buffer write, and that
       write always loads it, so the held value is never used.
   * - lane 90
     - the stack update's stage-1 clock gate always open
     - Stage 1 is read only behind its valid bit, so loading it every cycle
       changes power alone.
   * - lane 94
     - queue entry 4's clock gate not forced open in reset
     - The entry's payload has no reset and is read only after a write, behind
       ``entry_valid``, which is reset.
   * - lane 107
     - the x axis denominator loaded in every state
     - It is the sum of the two rises, which change only in the difference
       state ahead of it, so it holds the same value through the divide.
   * - lane 25
     - the y axis sign of the fit's numerator inverted on its hold path
     - Not shown. The flag then toggles on every edge of the fit clock
       between its load and its use. The estimator takes the same steps for
       every tile, and since no run catches the change, it reads the flag
       after an even number of fit-clock edges.
   * - lane 102
     - the resampler's issue no longer waits for the next row's first word
     - Not shown. That word is fetched ahead, and under the tile buffer's
       schedule it is always there before the issue needs it, so no run
       meets the wait.

Detection change
================

Release 1.4 takes a die-count threshold of 0 as no detection for the tile.
The RTL, model and bench changes are patches in ``eco/change``, and ``make
change-sources`` applies them to a copy of the tracked files of ``rtl``,
``model``, ``tb``, ``tests/cases`` and ``designs`` under ``build/change``. A
patch that does not apply exactly stops the make. The patched model then writes every
case again in the copy, and the copy's design descriptions name the copy's
files and add the run ``zero`` to the released ones, twelve runs in all. The
bench patch changes only the folder that the bench reads its cases from, and
the message that names it.

The new rule changes only the flood and bubbles runs, whose tiles at
threshold 0 no longer give candidates. The flood run then no longer holds
the ingress, and the second half of the bubbles run no longer shows the sum
of every pixel, so the zero run takes over both. In run order it holds:

- right after the bench's reset, with every table entry at its reset value
  of 63 and before any table write, a site whose die 1 comes 63 times before
  its last die. Rows 0 and 63 swap their checkerboard phase after die 0, so
  they reach count 63 and give 128 candidates a lane;
- a site of 26 dies with gaps of 0 to 24 cycles between its tiles, each gap
  once (the gaps start with the site before it). Die 0 and the later dies
  add a checkerboard of 16 levels to one texture in opposite phases, so they
  differ at every pixel, and with an exceedance threshold of 0 the last die
  at threshold 1 makes every pixel a candidate. Every row and column of the
  texture has the same sum, so the shift estimate is zero;
- sites at thresholds 0, 1, 0 (a single die) and 1 follow each other with no
  register write between them, so every lane takes a site at 1 right behind
  one at 0;
- a flood at threshold 1 with every pixel over it, with egress throttled to
  half, and behind it sites at 0 and 1 and a discarded last die, which wait
  in the lanes while the flood drains;
- the threshold of one table entry written to 0 and back to 1 while tiles
  are in the lanes;
- thresholds of one bit, 2 to 32, each on a site whose blocks reach counts
  of exactly the threshold and of one less, so that a test for a threshold
  of 0 that leaves out a bit shows;
- an orphan, a short and a long last die at threshold 0 and again at 1. The
  orphan and the short one carry a flood and must be discarded, the long
  one keeps its first 1024 beats, and STATUS and the counters are read after
  each group.

The model writes the case only if the site after the reset gives 128
candidates of count 63 in every lane, the gap site 4,096 in every lane, and
the last two groups the same STATUS and DISCARDS with candidates at
threshold 1 alone. We also dropped, in the model, each write-back of an
earlier die in turn, at every pixel of the gap site and of rows 0 and 63 of
the site after the reset (425,472 cases), and every one changed that pixel's
candidate. The zero run takes 254,521 cycles, against 129,969 before these
three parts, and the bench's watchdog stops a run at 300,000 cycles.

The patched bench on the released RTL, in a copy with the model, bench and
case patches and without the RTL patch, fails the zero, flood and bubbles
runs at the first candidate of a tile at threshold 0 (in zero, site 0xE00
at cycle 115,826), and passes the other nine. A copy of the patched RTL
whose test for a threshold of 0 leaves out bit 3 fails the zero run at the
site with a threshold of 8, and passes the thresholds run.

Each of the three new parts of zero was also run alone, as a case of its
own, on copies of the patched RTL with one fault each, and the whole patched
bench was run on the same copies:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - fault
     - site after reset
     - gap site
     - last dies at 0 and 1
     - whole bench
   * - a threshold of 63 also taken as no detection
     - fails
     - passes
     - passes
     - zero fails, the other eleven pass
   * - a write-back dropped in the cycle that the next tile's first word is
       taken
     - fails
     - fails
     - passes
     - zero, flood, resets, lanes and testmode fail
   * - the write-back of a tile's last word dropped
     - fails
     - fails
     - fails
     - all but workload and saturation fail
   * - a discarded last die taken as detecting
     - passes
     - passes
     - fails
     - zero, framing and resets fail
   * - the RTL as released
     - passes
     - passes
     - fails
     - zero, flood and bubbles fail
   * - the write buffer never written, or written with the word behind it
     - passes
     - passes
     - passes
     - every run passes

Every fault but the first also fails the zero run as it was before these
parts, so those rows show what the new parts check rather than a catch that
they add. The first is caught by the site after the reset alone.

The sign-off command's function checks on the patched copy gave these
figures (``signoff run signoff/rdr_lane_change.toml --only bench,coverage``
with ``--out build/so_lane``, the same for the top with ``--out
build/so_top``, and ``--only mutants -j 4`` on each with ``--out
build/so_lane_mutants`` and ``--out build/so_top_mutants``):

=================================  ==========  ==========  ==================
figure                             lane        top         target (lane, top)
=================================  ==========  ==========  ==================
bench runs passed                  12 of 12    12 of 12    all
simulation time, all runs (s)      24.4        24.1        under 40
lines and branches covered         100%        100%        100%
mutants caught                     28 of 30    29 of 30    28, 28
mutants caught in control logic    15 of 20    18 of 20    15, 18
=================================  ==========  ==========  ==================

The machine was shared with other jobs, and the simulation time moved with
its load by more than the change. The same two sign-off runs with the zero
case as it was before these parts gave 28.9 s (lane) and 26.3 s (top),
shortly before. Run one at a time on one build, twice each, the twelve runs
took 14.9 and 16.4 s before and 18.6 and 18.8 s after, of which the zero run
took 3.4 and 4.7 s before and 7.8 and 8.6 s after.

The survivors are the released ones listed under Mutants (lane 4, 25, 90,
94, 98, 102 and 107, top 25, 94 and 107). Neither draw holds a mutant in the
changed lines.

The 1.2 GHz grade is built from the same patched copy, and its design
descriptions (``build/change/designs/*_1200.json``) run each of the twelve
runs with ``+period_ns=0.833``, so that the bench drives ``clk`` at 833 ps
and ``axi_clk`` at 1666 ps, and power is taken at the grade's period. In
the grade's work build (run record *1.2 GHz grade: first closure*) and
again in the release run of release 1.5 (run record *Release 1.5*) every run
passed, coverage was 100% of lines and branches with the same exclusion,
and the mutants caught 28 of 30 in the lane with 15 of 20 in its control
logic, and 29 of 30 at the top with 18 of 20. The survivors are the
released ones (lane 4, 25, 90, 94, 98, 102 and 107, top 25, 94 and 107).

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
       lane's netlist inside. It runs on the netlists as handed over: the
       routed lane's and the top's after its ECO, with every hold buffer added
       after placement. CI, which places the top only, runs it on the placed
       top.
     - a flop with its scan enable low, a chain cut at a scan input (both in
       the routed lane's netlist)
   * - ECO targets
     - ``make eco-check``: flat timing of the assembly as handed over against
       that of release 1.1. Hold at FF at least 5 ps in the top and each lane
       copy; setup at SS no more than 5 ps worse in the top, each copy and
       each port group of each copy; every lane port of every copy within the
       lane's constraint set; the set's source latency true of the clock's
       arrival at the lane pins. ``make eco-lane-check`` holds the lane's
       layout files to the release's, byte for byte.
     - ``make eco-check-bad``: the released assembly with the released set
       (fails the top's hold, the ``cand_`` outputs of ``u_lane2`` and the
       source latency); ``make eco-lane-check-bad``: a lane DEF with one cell
       moved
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
       chains and routing layers, and each level's spare cells to their
       share, mix, reach and ties.
     - a placed design that breaks these rules and has no spares, with a
       lane whose spares are renamed out of their islands
   * - equivalence
     - ``make equiv`` proves the placed lane's netlist equal to the RTL (CI),
       ``make equiv-final`` the routed lane's and ``make equiv-change`` the
       changed lane's routed netlist against the patched RTL. In a routed
       netlist each clock gate clone that the flow makes before the tree is
       first folded back into its gate, since the checker pairs no register
       under a clone. A clone is folded only where it is the same cell and
       its clock, enable and test enable reach its gate's sources through
       buffers and inverters alone.
     - the verdict is the checker's; ``make equiv-fold-bad``: a copy of the
       routed lane whose clones' enables come from ``rst_n``, which the fold
       must refuse
   * - the change's netlists
     - ``make flat-timing-change`` times the top as handed over with four
       copies of the changed lane, and ``make scan-shift-change`` shifts every
       chain of the changed netlists.
     - as for flat timing and scan shift
   * - stack update unit
     - ``make unit-stack``, as in section Unit testbenches.
     - ``make unit-stack-bad``: a copy whose write buffer writes the data of
       the word behind it
   * - core register unit
     - ``make unit-regs``, as in section Unit testbenches.
     - ``make unit-regs-bad``: a copy with the lookup's result-valid flag
       inverted, and one whose DISCARDS upper segments step without segment 0
       full
   * - stack bank check
     - Bound into the top bench, as described above.
     - ``make bench-bank-bad``: the bubbles run on the faulty write buffer copy

Known gaps
==========

- The stack's write buffer acts after any gap in the stack update's input, as
  the unit testbench shows in every kind of tile. In the lane the resampler
  sends a tile without gaps, and it starts an output pair only in a phase-0
  cycle, so the gap between two of its jobs is an even number of cycles. A
  write-back meets a read of the next tile on its bank only after a gap of
  exactly one cycle, because it comes 5 cycles after its read and the words
  go round the four banks in turn. A copy of the patched RTL that counted
  the buffer's loads found every one in a detecting tile, whose read was
  held, in all twelve runs of the patched bench, and so did a copy of the
  released RTL in the released bubbles run. Ahead of tiles that read the
  stack the zero run gave gaps of 0 to 26 cycles, all even, and odd gaps came
  only ahead of a die-0 tile, which reads nothing. The write-backs of a
  detecting tile are never read again, so a buffer fault reaches no port and
  only the bank check sees it. Copies whose buffer never writes, or writes
  the data of the word behind it, pass all twelve runs. The gaps between
  tiles in the bubbles and zero runs check write-backs lost in other ways at
  the edges of a tile.
- Scan shift is not exercised by the bench. The scan shift check does that on
  netlists. The testmode run holds ``scan_en`` low.
- The mutants listed in section Mutants as not caught by the bench.
- The equivalence job on a routed netlist proves the copy with the clock
  gate clones folded, so the clones' own wiring is held only by the fold's
  test of their inputs, not by the proof.
- A second mutant draw of the lane (``--seed 2``) catches 27 of 30, with 18
  of 20 in control logic; its survivors are not tied to the change.
