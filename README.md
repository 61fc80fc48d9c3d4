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

**Release 1.2 (tag `v1.2`).** The layouts of release 1.1 after an ECO, and
hand-off views from them. The top gets 30 delay cells at the cause of its
thinnest hold paths in flat timing (`out_ready`'s capture in the merge, and
the top's side of the `cand_` and `est_` outputs of the north lanes), placed
and routed on the released routed layout with every other cell in place.
The lane keeps its layout whole and is handed over with a constraint set
whose source latency is what the top delivers (run record *Hold ECO of the
released top*). Both levels give SIGNOFF PASS as released and as handed
over, in one `make signoff` of the release build in a clean checkout and in
the `--release` runs on that build.

| target | specification | lane | top | source |
|---|---|---|---|---|
| clock, SS, 5% OCV, 28 ps uncertainty | 943 ps | setup +16.0 ps | setup +130.0 ps | sign-off slack |
| hold at FF, 8 ps uncertainty | no negative slack | +6.0 ps | +8.7 ps | sign-off slack |
| flat timing, both corners, every instance | no negative slack | +23.7 ps setup, +9.1 ps hold | +125.3 ps, +8.2 ps | `make flat-timing` |
| ECO: flat hold at FF, every instance | at least +5 ps | +9.1 ps | +8.2 ps | `make eco-check` |
| ECO: setup at SS against release 1.1 | at most 5 ps worse | unchanged | unchanged | `make eco-check`, sign-off |
| ECO: lane ports in every copy | within the lane's constraint set | all groups inside; `cand_` hold -2.0 ps against -5 | | `make eco-check` |
| core-clock insertion through the hierarchy | at most 600 ps | | 471.2 ps | `make flat-timing` |
| skew through the hierarchy | at most 100 ps | | 39.4 ps | `make flat-timing` |
| throughput | at least 15,940 pixels per kcycle | | 16,001 | bench workload run |
| partition utilisation | 53% (52.5% to 53.5%) | 52.88% | | `make top-check` |
| die area | lane at most 25,650 um2, top 122,200 um2 | 25,568 um2 | 121,324 um2 | sign-off goals |
| channels between partitions | at most 12 um | | 12.00 um | `make top-check` |
| SLVT share | at most 35% | 8.0% | 1.3% | `make hierarchy-checks` |
| static IR drop, per rail | 2% (0.5% lane, 1.5% top) | 0.474% | 1.20% VDD, 1.11% VSS; 1.67% with the lane | sign-off ir, `make hierarchy-checks` |
| routing layers | lane M6, top M7, power M8/M9 | M6 | M7, M9 | `make top-check` |
| router and DRC violations | none | 0 | 0 | sign-off routing, drc |

All figures are from the build of commit f408536 in a clean checkout, at
the default 6 threads: its `make signoff` run (the sign-off of each level as
released and as handed over, with `--record`, then the project's own checks)
and the `--release` runs on the same build. The lane and top columns are
the levels as handed over (`rdr_lane_eco` and `calcite_rdr_eco`). The
release commit holds the same design files. The runs, with report excerpts,
are in `runs/release_1.2.rst`, `runs/signoff.csv` and `signoff/reports/`.

Closed: function (ten bench runs, 100% of lines and branches, mutants 29 of
30 at the top and 28 of 30 in the lane), equivalence, timing at both levels
and flat with at least 8.2 ps of hold everywhere, clock insertion with 129 ps
of margin and skew, the lane's constraint set against the assembly (every
port of every copy inside it, source latency as delivered), throughput, lane
utilisation within half a point of 53%, die areas, channels, keep-out, pin
sides and pin order, scan chains on the final netlists, routing layers,
static IR drop at both levels and through the hierarchy, DRC and LVS, and
the hand-off views (`make handoff`).

Open:

- the sign-off judges static drop with the specification's macro power added
  to each SRAM's own Liberty power (about 3 mW a macro), which is listed in
  `signoff/pending`; the drops above are on that higher power;
- the mutant survivors listed in `doc/verification.rst`;
- the sign-off's frozen check refuses a start that is the final layout
  itself, so the lane's ECO configuration freezes its netlist against the
  released one, and `make eco-lane-check` holds the lane's DEF, GDS,
  netlist and parasitics to the release's byte for byte.

## Test

    make ci

This runs the sign-off command's lock, design, bench, coverage and mutants
checks on the RTL, the lane's flow through global placement with its early
sign-off and an equivalence proof of the placed netlist, the lane's routed
views, the top's flow through placement with its early sign-off, the
floorplan and pin order checks, the four-state and scan shift checks, the
unit testbenches and the top bench in the simulator, each check also on its
bad input. `.ci/run` installs what it needs and calls it. A clean run of
release 1.2 at the default 6 threads took 18.2 minutes beside a release
build (`runs/ci.rst`).

    make all                  # both levels to GDS, their ECO and hand-off views (make lane, make top, make eco)
    make handoff              # the views of both levels as handed over in build/handoff/, with a manifest
    make flat-timing          # flat timing of the assembly as handed over, at SS and FF
    make eco-check            # the ECO against its targets in flat timing
    make signoff              # all of the above, the sign-off of each level as released and handed over, the own checks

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
| `eco/` | the ECO of release 1.2: the top's hold ECO script and its target selection, the lane's corrected constraint set |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
