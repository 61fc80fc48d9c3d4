=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and the
plan was fixed wherever the case held. The specification carries every fix.
Rows R1 to R10 are from that review and rows S1 to S5 from a second review of
the plan.

The last column names the bench runs and checks that were made. The bench runs
and the project's own checks are described in the verification notes. Where a
run covers a fix only in part, the entry says so.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 16-entry candidate queue needed 24 free entries before each stack
       read, so even an empty queue refused the read. The first last-die tile
       froze its lane and, through the common ``in_ready``, the whole block.
     - high
     - 32 entries. A word is read only with room for four candidates from it
       and from every word in flight (28 at most). Entries hold the pixel fields
       only.
     - flood run (threshold 0, ``out_ready`` throttled, no hang and no lost
       candidate) and lanes run
   * - R2
     - Refusing a stack read that met the write-back bank locked the lane after
       two input bubbles four cycles apart, with a refusal every third cycle
       from then on. That gives about 10,700 pixels per kcycle against 15,940.
     - high
     - The read always goes ahead and the write-back waits one cycle in a
       one-word buffer, so the latency is 5 or 6 cycles.
     - The stack update's unit testbench (bubbles from 1% to 80%, reads held
       for queue room and for their tag) asserts that every bank carries
       exactly the read and the write-back that the schedule needs, the
       write-back 5 or 6 cycles after its read, with the read-modify-write's
       value. The stack bank check bound into every stack macro asserts the
       pairing, the latency and the update rules in every lane in the
       project's ten simulator runs of the top bench. The sign-off's own
       bench and mutant runs leave it out, because its design check refuses a
       bench that reaches inside the design. The bubbles and workload runs (16,001 pixels per
       kcycle, no ``in_ready`` stall) show the rate and the data.
   * - R3
     - The tile buffer was guarded by a time bound only. A resampler held up by
       a burst of candidates let the intake overwrite rows of tile N with tile
       N+2 before they were read, and nothing reported it.
     - high
     - Position rule. Row j of a slot is written only after the resampler has
       passed output row j+R+2 of the old tile.
     - flood run over the following tiles, and lanes run (one lane's
       resampler held back by its candidates)
   * - R4
     - Framing by beat count never recovered. A core reset in mid-tile, or a
       tile of 1025 beats, misaligned every later tile, so die 0 of one site
       was stacked as the last die of the one before.
     - high
     - Every ``in_first`` starts a tile. Beats are dropped after a reset or an
       over-long tile until ``in_first``. A short tile is padded and discarded.
       Each event sets a sticky status bit.
     - framing run (short, long and cut tiles, core reset in mid-tile) and
       resets run
   * - R5
     - With the SAD minimum at the edge of the range, the fit needed the sum one
       step beyond it, which was not computed. At R = 4 a shift of +3.75 pixels
       came out as +4.0.
     - high
     - SADs over -(R+1) .. +(R+1) on a common window, minimum taken within
       -R .. +R.
     - shifts run (R - 0.25, R and R + 0.4 pixels, which are 1.75, 2.0 and
       2.4 at R = 2, both axes and signs, and a flat tile)
   * - R6
     - The kit's SRAM models OR a write into the old word and return unknown
       data after a cycle without a read. One site inherited another's
       statistics, and power-up X reached ``out_valid``.
     - medium
     - Overwrite models for the three macros, used by sign-off. Read data are
       used only in the cycle after a read.
     - four-state reset check, and shifts and workload runs with two sites in
       a row in the same lanes
   * - R7
     - With only the core in reset, the AXI4-Lite slave took a threshold write
       that ``rdr_regs`` applied after its reset and answered OKAY.
     - medium
     - Each domain's in-reset state crosses to the other. The address and data
       readies are low while either domain is in reset, and an access in
       flight at a core reset ends with SLVERR.
     - resets run (each reset alone in mid-traffic and in each cycle of a
       register transfer, an access in the first cycle after each reset) and
       registers run
   * - R8
     - Flops behind a clock gate whose enable ignored reset kept their power-up
       value through a synchronous reset.
     - medium
     - Every clock gate is forced open while its domain is in reset.
     - four-state reset check from an unknown start, and resets run from
       random traffic
   * - R9
     - The lane outline was sized from synthesis area alone. Hold buffers on
       884 SRAM inputs and routing growth raised utilisation to 55.6%, and the
       macro columns were wider than the outline.
     - medium
     - Outline from a routed estimate (136 x 185 um), SRAM clocks ahead of
       their input registers by up to 50 ps, R set from placed cells.
     - The floorplan check measured 53.68% on the routed 136 x 185 um lane,
       so the outline grew to 136 x 188 um. With the SLVT clock tree the
       routed lane measures 52.88%, inside the 52.5% to 53.5% that the check
       holds, with 1,018 hold buffers (run record *Clock trees of SLVT
       buffers*).
   * - R10
     - The keep-out was placed in a strip north of the lanes, where the spine
       does not jog. The requirements put it on the spine beside the north
       pair.
     - medium
     - The north pair moves 30 um east and the spine jogs through the channel
       between the pairs. Top logic sits above the keep-out. The die is about
       314 x 380 um, and 314 x 386 um with the 188 um lane.
     - floorplan check (keep-out, channels, pin sides) on the placed and
       routed top, and the layout picture
   * - S1
     - A site whose die 0 was cut short or lost to a reset still had its later
       dies accepted. They accumulated on the previous site's stack, or on
       unknown SRAM after power-up, and the last die reported those counts.
     - high
     - Site validity in the framer. A tile with die != 0 is discarded unless
       die 0 of its site completed since the last reset, and a sticky status
       bit records it.
     - framing run (orphan dies) and registers run (``site_open``)
   * - S2
     - During a long egress stall the candidate queue could hold entries of
       more last-die tiles than there were tags, so a candidate left with the
       site of a later tile.
     - high
     - Tags go to last-die tiles only, with two records. The first stack read
       of such a tile waits until no queued or in-flight candidate carries its
       tag, which is a permitted stall.
     - flood run with ``out_ready`` held low, and lanes run (tag reuse with
       last dies 40 to 43)
   * - S3
     - At the edge of the range with a lower outer neighbour, or with a
       degenerate fit, the parabolic fit gave shifts far beyond R + 1/2 pixel,
       a zero divisor or a wrong sign. The tile was stacked misaligned and the
       tile buffer's reach bound no longer held.
     - high
     - The fraction is set to the outward half pixel at the edge, to 0 for a
       zero divisor and is clamped to half a pixel otherwise. Equal minima go
       to the smallest shift.
     - shifts run and the reference model's self-test
   * - S4
     - The asynchronous assertion of one domain's reset reached running logic
       through single flops. A metastable sample could let parts of
       ``rdr_regs`` disagree on whether an access was cancelled, corrupting the
       table or hanging the handshake. Static timing and RTL simulation do not
       show it.
     - medium
     - Synchronous resets, clock-gate overrides and cross-domain flags use a
       level synchronized through two flops on both edges. Asynchronous
       assertion only forces port outputs low.
     - Partly. The resets run places each reset in each cycle of a transfer.
       A metastable sample itself cannot be simulated.
   * - S5
     - Counted from the clock port, up to 600 ps of insertion delay leaves no
       room in the 420 ps and 380 ps port budgets, and the lane's constraints
       carried only the trunk latency.
     - medium
     - Sign-off counts port budgets from the mean clock arrival at the
       registers, so insertion delay is not taken out of them. The lane's port
       delays are referenced the same way.
     - constraint sets, and the flat timing check, which reports each lane
       port's slack in every context

Release 1.4: die-count threshold of 0
=====================================

Release 1.4 gives a die-count threshold of 0 a new meaning, no detection for
the tile, as a metal-only ECO of the lane. The RTL patch adds a zero test of
``update_threshold`` to the four hit terms of ``rdr_detect``, and the model
patch asks for a nonzero threshold before a candidate. The change was reviewed
by a reviewer who had no part in it, by working the cases below through the
patched RTL and model.

Several cases were also simulated on a copy of the repository with both
patches applied, with the released testbench and case files written by the
patched model. The ten released runs, regenerated from the patched model, pass
on the patched RTL. The released case files of the flood and bubbles runs fail
on it, as the new rule requires, and the other eight pass. A directed case
with thresholds of 0 and 1 alternating on one entry, single-die sites,
discarded last dies and throttled egress passes on the patched RTL and fails
on the released ``rdr_detect`` at the first threshold-0 site.

Rows E1 to E7 are findings. Rows E8 to E13 are cases that were worked without
a fault, with the run of the patched bench that must cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The ECO has no cells to wire. The zero test needs a few gates and each
       hit term a third input, but the lane of release 1.3 was built without
       spare gates. Its flow places none, and fill, decap and tap cells cannot
       be made into logic by metal.
     - high
     - Spare gates must be placed in the lane's base layers of 1.4, near the
       detection pass, so that the ECO wires the new terms from them. The 1.4
       base then differs from the 1.3 layout while its RTL stays the same.
       Done: 47 islands a lane, denser over the detection pass and stack
       update (specification, section Spare cells).
     - the floorplan check's spare items; the sign-off of ``rdr_lane_change``
       (frozen, equiv, rtl and slack, which times the hit path into the
       capture registers) and the project's equivalence step on the changed
       netlist
   * - E2
     - The flood run and the second half of the bubbles run make every pixel
       a candidate by a threshold of 0. Regenerated from the patched model,
       the flood run gives 121 candidates instead of 32,889, and ``in_ready``
       is never low (30,487 cycles before). The bubbles run gives 568 instead
       of 33,336. The patched bench therefore loses the stimulus that covers
       R1, R3 and S2 (queue admission, position rule, tag wait with queued
       candidates) and the write-back check that covers R2.
     - medium
     - A run of the patched bench takes over the flood run. It must flood at threshold 1
       with ``out_ready`` throttled over the following tiles, and repeat three
       detecting tiles in a row with egress held. The third of these must be
       a site of two or more dies, since a single-die site no longer floods.
       The bubbles check needs gaps of 0 to 24 cycles between tiles and a
       last die at threshold 1 in which every pixel has exceeded at least
       once (for example exceedance threshold 0 and a die 0 that differs from
       the later dies at every pixel). Both are in zero, since the patched
       bench is at its twelve runs.
     - zero (a flood at threshold 1 with egress at half, and sites queued
       behind it; a site of 26 dies with every gap from 0 to 24 cycles, whose
       last die at threshold 1 makes all 4,096 pixels of each lane
       candidates). In every run the write buffer holds a write-back only
       in detecting tiles, whose words are not read again, so a fault in it
       is left to the stack bank check (verification notes, Known gaps)
   * - E3
     - A last die at threshold 0 is still a detecting tile in
       ``rdr_stack_update``. It takes a tag, needs ``queue_free`` >= 4 (1 +
       words in flight) and waits for its tag. Site X's last die at threshold
       1 leaves 32 candidates queued with ``out_ready`` low. The single die of
       site Y follows at threshold 0, finds ``queue_free`` at 0 and is
       refused, so Y's stack update waits although Y cannot make a candidate,
       and with egress held it waits without bound. A later detecting tile
       with X's tag waits until X's last candidate has left. The patch also
       names its zero test ``detecting``, which the stack update uses for last
       die and not discarded.
     - low
     - Wording. Function and rate are as for a tile that finds no candidate.
       The specification must say that a threshold of 0 removes the
       candidates only, and that such a tile still takes a tag, queue
       admission and the tag wait. Renaming the new term (for example
       ``threshold_set``) keeps the two names apart. Taking such tiles out of
       the tag sequence would change a second file and is not proposed.
     - zero (sites at thresholds 0 and 1 behind the flood, with egress
       throttled); the flag is named ``threshold_set`` in the patch
   * - E4
     - With the table at its reset values the new rule does not act, and
       detection is not off. With no table write since reset, a site whose
       die 1 is sent 63 times before its last die gives 128 candidates a lane,
       all with count 63, in the patched model and RTL alike.
     - low
     - Wording. The specification must say that after a reset every entry
       holds 63, so only a pixel that exceeded on 63 dies is a candidate and
       an in-order site of up to 63 dies gives none. It must not say that a
       reset table gives no candidates. The framer's trailer register resets
       to 0, but the lookup result replaces it about 1,017 cycles before the
       tile's last beat, so it never reaches a lane.
     - zero, at its start: after the bench's reset of both domains and
       before any table write, a site whose die 1 is sent 63 times before its
       last die gives 128 candidates a lane, all with count 63, as in the
       model
   * - E5
     - Software cannot tell the ECO from the block. ID reads 0x52445231 on the
       1.4 base and on the ECO alike. A threshold of 0 written for a left-out
       site makes no candidate on the ECO, and 4,096 a tile in every lane on
       the base, with ``in_ready`` held while they drain.
     - low
     - Wording in the interface. The block does not show whether the ECO is
       present, so software must take it from the chip's revision. A
       threshold of 63 gives no candidate on both for an in-order site of up
       to 63 dies.
     - no run, wording only
   * - E6
     - The model takes a tile's thresholds when its header is accepted at
       ``in_``, and the RTL when the header leaves the framer's port slice.
       While a short tile is padded, the next header waits there for up to
       1,023 cycles. If that header is a last die whose entry is 0, a write of
       1 to the entry that reaches ``rdr_regs`` in that time gives the RTL 1
       and the model 0, so the RTL reports candidates that the model does
       not. The bench cannot show it, because it writes the table only with
       the ingress idle.
     - low
     - None in the design, which follows the interface's ordering rule. The
       patched bench must keep the table writes at idle ingress, as the
       released bench does, and the verification notes must state this rule.
     - zero, whose table writes land after the headers of the tiles in
       flight have passed the framer, as the interface's ordering rule
       allows
   * - E7
     - A single-die site gives count' = 0, so with the ECO it gives no
       candidate at any threshold. Under the old rule a threshold of 0 was
       the only way to get candidates from it. The specification says only
       that such a tile gives count' = 0 and sum' = 0.
     - low
     - Wording. The specification must say that a die-0 tile that is also
       the last die gives no candidate, and that it still takes a tag and
       queue admission.
     - zero, with a single-die site at threshold 0 (none at threshold 1)
   * - E8
     - Worked without a fault: one entry changes from 0 to 1 and back from 1
       to 0 between consecutive sites, with each write made while the last
       die before it is still in the lanes. Each tile carries the value of its
       own header in its trailer. The stack update keeps it in the tile's own
       slot record, and the detection pass takes it with the word at stage 5,
       so the last words of one site and the first of the next never mix.
       The site before the write keeps its value and the next site takes the
       new one, in the RTL and the model. A site's detection follows the value
       in force when its last die's header passed the framer.
     - none
     - none needed
     - zero (consecutive sites at 0, 1, 0 and 1 with no write between them,
       and one entry written to 0 and back to 1 while tiles are in the
       lanes)
   * - E9
     - Worked without a fault: an orphan, a short and a long last die at
       thresholds 0 and 1. An orphan or short tile is discarded, so it is not
       a detecting tile and the threshold never acts. A long tile keeps its
       first 1024 beats and gives candidates at 1 and none at 0. STATUS and
       DISCARDS are the same at both thresholds.
     - none
     - none needed
     - zero: an orphan, a short and a long last die at threshold 0 and
       again at 1, with STATUS and the counters read after each group, and a
       discarded last die behind the flood
   * - E10
     - Worked without a fault: tiles at threshold 0 and 1 interleaved under
       back-pressure. A threshold-0 word reserves four entries at take and
       returns all four in the next cycle. Its tag clears three cycles after
       its last word, so no entry leaks and no tag stays busy. Near-floods of
       about 13,600 candidates a site at threshold 1, between sites at
       threshold 0, passed at 85% egress throttling with the stack bank check.
     - none
     - none needed
     - zero (see E3)
   * - E11
     - Worked without a fault: counters and status. TILES and DISCARDS do not
       depend on the threshold, and CANDIDATES counts only accepted
       candidates, so a threshold-0 tile adds none. STATUS is unchanged.
     - none
     - none needed
     - counter checks at the end of zero and of the released runs
   * - E12
     - Worked without a fault: all four lanes take one trailer, so a
       threshold of 0 acts on every lane at once and the merge gets nothing.
       One lane at 0 and another at 1 in the same tile cannot occur.
     - none
     - none needed
     - zero
   * - E13
     - Worked without a fault: throughput. With every entry at threshold 0,
       a flood of every pixel under the old rule, two five-die and two
       single-die sites ran at 16,001 pixels per kcycle, without a cycle of
       ``in_ready`` low. The regenerated workload run also gives 16,001. The
       timing of the added zero test was not checked.
     - none
     - none needed
     - the workload run on the patched design (16,001 pixels per kcycle in
       the sign-off of ``rdr_lane_change``), and that sign-off for timing
