# Calcite-RDR

Calcite-RDR is the repeater-defect stack registrar of a reticle-qualification
inspector's image ASIC. It takes 64x64 tiles of 8-bit pixels over a 128-bit
valid/ready stream, aligns each tile to the first die of its reticle site to
1/16 pixel, keeps a per-pixel median, residual sum and exceedance count over
up to 63 dies, and reports the pixels whose count reaches a die-count
threshold on a 64-bit candidate stream. It is configured over AXI4-Lite.
The design is built in ASAP7 for 1.06 GHz (943 ps) at SS as a top level,
`calcite_rdr`, with four hardened copies of the partition `rdr_lane`, each
holding nine SRAM macros.

<img src="doc/images/calcite_rdr.png" width="320" alt="Routed top: four lanes around the spine, the process-monitor keep-out beside the north pair">

**Release 1.3 (tag `v1.3`).** The lanes rebuilt for power: clock gates on
registers that loaded a few cycles a tile, an LVT clock tree with its large
clock gates cloned by cluster, a hold margin set from measurement with a
hold step after routing, and a threshold swap by slack after routing (run
record *Lane power recovery*). The lane's logic draws 7.726 mW at the
workload against release 1.2's 8.715 mW (-11.3%), with 362 hold buffers
against 1,026. The top is built on the new lanes and handed over after its
hold ECO (48 delay cells). Both levels give SIGNOFF PASS as released and as
handed over in one `make signoff` of the release commit in a clean checkout,
and in the `--release` runs (`runs/release_1.3.rst`).

| target | specification | lane | top | source |
|---|---|---|---|---|
| clock, SS, 5% OCV, 28 ps uncertainty | 943 ps | setup +17.8 ps | setup +119.3 ps | sign-off slack |
| hold at FF, 8 ps uncertainty | no negative slack | +4.6 ps | +9.2 ps | sign-off slack |
| flat timing, both corners, every instance | setup at least +5 ps, hold at FF at least +5 ps | +10.4 ps setup, +6.2 ps hold | +108.9 ps, +9.9 ps | `make flat-timing` |
| lane logic power at the workload (TT) | at least 10% under release 1.2's 8.715 mW | 7.726 mW (-11.3%) | | sign-off power, `make power-table` |
| hold buffers in a lane | at most 400 | 362 | | `make power-table` |
| ECO: setup at SS against the top as built | at most 5 ps worse | | unchanged | `make eco-check`, sign-off |
| ECO: lane ports in every copy | within the lane's constraint set | all groups inside | | `make eco-check` |
| core-clock insertion through the hierarchy | at most 600 ps | | 476.2 ps | `make flat-timing` |
| skew through the hierarchy | at most 100 ps | | 39.6 ps | `make flat-timing` |
| throughput | at least 15,940 pixels per kcycle | | 16,001 | bench workload run |
| partition utilisation | 53% (52.5% to 53.5%) | 52.88% | | `make top-check` |
| die area | lane at most 25,650 um2, top 122,200 um2 | 25,568 um2 | 121,324 um2 | sign-off goals |
| channels between partitions | at most 12 um | | 12.00 um | `make top-check` |
| SLVT share | at most 35% | 3.3% | 1.3% | `make hierarchy-checks` |
| static IR drop, per rail | 2% (0.5% lane, 1.5% top) | 0.474% | 1.14% VDD, 1.09% VSS; 1.61% with the lane | sign-off ir, `make hierarchy-checks` |
| routing layers | lane M6, top M7, power M8/M9 | M6 | M7, M9 | `make top-check` |
| router and DRC violations | none | 0 | 0 | sign-off routing, drc |

All figures are from the release runs of commit 737aef8, at the default 6
threads: its `make signoff` in a clean checkout (the sign-off of the lane, of
the top as built and of the top as handed over, with `--record`, then the
project's own checks) and the `--release` runs on the build of commit 87597a0,
which has the same design files and gave the same layouts. The top column is
the top as handed over (`calcite_rdr_eco`). The runs, with report excerpts,
are in `runs/release_1.3.rst`, `runs/signoff.csv` and `signoff/reports/`.
Release 1.2 stays buildable from its tag.

Closed: function (ten bench runs, 100% of lines and branches, mutants 28 of
30 in the lane with 15 of 20 in its control logic, and 18 of 20 in the top's
control logic),
equivalence, timing at both levels and flat with at least 6.2 ps of hold at
FF everywhere, clock insertion and skew, the lane's constraint set against
the assembly, the lane's power and hold-buffer targets, throughput, lane
utilisation, die areas, channels, keep-out, pin sides and the released pin
order, scan chains on the final netlists, routing layers, static IR drop at
both levels and through the hierarchy, DRC and LVS, and the hand-off views
(`make handoff`).

Open:

- the sign-off judges static drop with the specification's macro power added
  to each SRAM's own Liberty power (about 3 mW a macro), which is listed in
  `signoff/pending`; the drops above are on that higher power;
- the mutant survivors listed in `doc/verification.rst`; at the top 28 of 30
  mutants are caught against release 1.2's 29: the new clock gate's line in
  the estimator drew a mutant of its own (bit 3 of a six-bit field of
  `u_lane0`'s job record stuck at 0), which no bench run shows, and the
  testbench is locked;
- the window of the shift estimator is still clocked 32 ps after the sums
  that load it, although both now hang one level under their gates: the tree
  builder placed the window's gate clones deeper in the trunk, and 85 of the
  362 hold buffers stand at the window (run record *Lane power recovery*);
- the lane's own sign-off reads its hold at FF at +4.6 ps, 1.5 ps under the
  flow's extraction, so flat timing's +6.2 ps with the flow's parasitics
  would be about +4.7 ps with the sign-off's;
- the lane's pins are held as released by the pin order table and the
  floorplan check, not by the sign-off's frozen check, which would need
  release 1.2's layout in the same build.

## Test

    make ci

This runs the sign-off command's lock, design, bench, coverage and mutants
checks on the RTL, the lane's flow through global placement with its early
sign-off and an equivalence proof of the placed netlist, the lane's routed
views, the top's flow through placement with its early sign-off, the
floorplan and pin order checks, the four-state and scan shift checks, the
unit testbenches and the top bench in the simulator, each check also on its
bad input. `.ci/run` installs what it needs and calls it. A clean run of
release 1.3 is recorded in `runs/ci.rst`.

    make all                  # both levels to GDS, the top's ECO and hand-off views (make lane, make top, make eco)
    make handoff              # the views of both levels as handed over in build/handoff/, with a manifest
    make flat-timing          # flat timing of the assembly as handed over, at SS and FF
    make eco-check            # the ECO against its targets in flat timing
    make power-table          # the lane's power by group against release 1.2, and its power targets
    make hold-margin          # each lane endpoint's hold at FF alone and in flat timing, compared
    make signoff              # all of the above, the sign-off of the lane and of the top as built and handed over, the own checks

Every command runs 6 threads unless `THREADS` says otherwise; the release
figures repeat exactly at that count.

## Tools

The sign-off command `signoff` is required; it judges every level. The flow
needs OpenROAD, KLayout, Verilator, ImageMagick (for the document pictures)
and the ASAP7 platform of OpenROAD-flow-scripts, and the team's synthesis, place-and-route, simulation
and equivalence tools, whose versions and use are given in `tools/README.rst`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM overwrite models |
| `tb/`, `model/`, `tests/cases/` | the self-checking testbench, the reference model and the cases it generates |
| `constraints/` | SDC by level and mode |
| `flow/` | stage scripts: floorplan, power grid, scan, placement, clock tree, routing, GDS, views |
| `eco/` | the top's hold ECO script and its target selection |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
