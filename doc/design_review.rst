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
