# Calcite-RDR

Calcite-RDR is the repeater-defect stack registrar of a reticle-qualification
inspector's image ASIC. It takes 64x64 tiles of 8-bit pixels over a 128-bit
valid/ready stream, aligns each tile to the first die of its reticle site to
1/16 pixel, keeps a per-pixel median, residual sum and exceedance count over
up to 63 dies, and reports the pixels whose count reaches a die-count
threshold on a 64-bit candidate stream. It is configured over AXI4-Lite.
The design is built in ASAP7 as a top level, `calcite_rdr`, with four
hardened copies of the partition `rdr_lane`, each holding nine SRAM macros,
in two speed grades with the same ports, outlines and pins: 1.06 GHz
(943 ps) at SS and 1.2 GHz (833 ps). Release 1.5 carries both.

<img src="doc/images/calcite_rdr.png" width="320" alt="Routed top: four lanes around the spine, the process-monitor keep-out beside the north pair">

## Releases

| release | grade | design files | record | verdict of the release run |
|---|---|---|---|---|
| 1.0 | 1.06 GHz | 2a76977 | 044afc2 | not signed off: the top's static IR drop |
| 1.1 | 1.06 GHz | 0c3d7a9 | 1d32d79 | both levels signed off |
| 1.2 | 1.06 GHz | f408536 | 08b3f52 | signed off as built and as handed over |
| 1.3 | 1.06 GHz | 737aef8 | 80ce271 | signed off as built and as handed over |
| 1.4 | 1.06 GHz | 7062328 | 88df533 | signed off but for the frozen check of `calcite_rdr_change` |
| 1.5 | 1.06 and 1.2 GHz | 5234305 | 73a5db1 | signed off but for the frozen check of `calcite_rdr_change` |

A release is built from its design-files commit (`git checkout COMMIT`, then
`make all`); the record commit adds only its run record, figures and
documents, and for release 1.5 also the release script rewritten after the
release commit (section Open). Tags `v1.2` to `v1.5` are made where the repository keeps them,
but a checkout of the main branch alone carries none, so this table is the
reference.

## Release 1.5

**Release 1.5 (design files of commit 5234305, record 73a5db1)** carries both
grades. Its build came from an empty build folder in a clean checkout of
the release commit, and its `make signoff` ran the eight sign-off
configurations with `--record`, three at a time, and then the own checks of
both grades; `--release` runs went beside it and after it from a second
checkout on the same build (`runs/release_1.5.rst`, which also says why the first attempt
of the make stopped).

Verdicts: `make signoff` ended on `make signoff: exit status 0` after
3 h 57 min. Its `--record` runs gave SIGNOFF PASS for `rdr_lane`,
`rdr_lane_change`, `rdr_lane_1200`, `calcite_rdr`, `calcite_rdr_eco`,
`calcite_rdr_1200` and `calcite_rdr_1200_eco`, and SIGNOFF OPEN for
`calcite_rdr_change`, whose only open item is the frozen check that the
command refuses (pending row, reason `tool:`; `make change-top-compare`
stands in and passed). Every own check of both grades passed. The
`--release` runs of `rdr_lane`, `rdr_lane_change`, `rdr_lane_1200`,
`calcite_rdr_eco`, `calcite_rdr_1200` and `calcite_rdr_1200_eco` gave
SIGNOFF PASS, `rdr_lane_change` and `calcite_rdr_eco` after the make.
Those of `calcite_rdr` and `calcite_rdr_change` were made in a later
session, after the lanes' again, on a second build of the same commit
made from empty: `calcite_rdr` gave SIGNOFF PASS, and
`calcite_rdr_change` SIGNOFF FAIL on the refused frozen check alone. Every figure equals the work
build's, and every DEF of the release build is the same bytes: the
1.06 GHz grade's as in release 1.4's build. The release is therefore
**not signed off in full**: `calcite_rdr_change` alone is not.

## The 1.06 GHz grade

Both levels carry spare-cell islands in their base layers, and a change of
function is built from the lane's spares as a metal-only ECO: with the
change, a die-count threshold of 0 means no detection for the tile
(specification, section Stack update and detection). The grade is handed
over as built (`build/handoff/`) and with the change
(`build/handoff/change/`). Its five configurations are the lane
(`rdr_lane`), the changed lane (`rdr_lane_change`), the top as built
(`calcite_rdr`), the top as handed over (`calcite_rdr_eco`) and the top
with the changed lanes (`calcite_rdr_change`, an assembly of its own,
written by `eco/change_top.tcl`). It was released in 1.4 (design files of
commit 7062328, record 88df533, `runs/release_1.4.rst`), and release 1.5
built it again: every DEF is the same bytes as in release 1.4's build, and
every figure below is the same in the release 1.5 run.

| target | specification | base | with the change | source |
|---|---|---|---|---|
| clock, SS, 5% OCV, 28 ps uncertainty | 943 ps | lane +19.0 ps, top +129.7 ps as built, +131.4 ps handed over | lane +19.1 ps, top +131.4 ps | sign-off slack |
| hold at FF, 8 ps uncertainty | no negative slack | lane +7.1 ps, top +10.0 ps | lane +7.1 ps, top +10.0 ps | sign-off slack |
| flat timing, both corners, every instance, on the lanes' sign-off parasitics | setup at least +5 ps, hold at FF at least +5 ps | lanes +21.5 / +7.1 ps, top +126.4 / +9.9 ps | lanes +21.4 / +7.1 ps, top +126.4 / +10.0 ps | `make flat-timing`, `make flat-timing-change` |
| metal-only ECO of the lane | no cell added, removed, moved or resized | | 0, 0, 0, 0; 13 spares used, 43 nets rerouted | sign-off frozen and goals |
| spare cells | 1% to 3% of each level's cells, every cell within 25 um (lane) or 50 um (top) of an island | lane 658 (2.56%), 22.0 um; top 252 (1.79%), 39.4 um | | `make top-check` |
| lane logic power at the workload (TT) | at least 10% under release 1.2's 8.715 mW | 7.738 mW (-11.2%) | 7.739 mW | sign-off power, `make power-table` |
| hold buffers in a lane | at most 400 | 296 | 296 | `make power-table` |
| core-clock insertion through the hierarchy | at most 600 ps | 509.7 ps | 509.8 ps | `make flat-timing` |
| skew through the hierarchy | at most 100 ps | 67.0 ps | 66.9 ps | `make flat-timing` |
| throughput | at least 15,940 pixels per kcycle | 16,001 | 16,001 | bench workload run |
| partition utilisation | 53% (52.5% to 53.5%) | 53.24% | 53.24% | `make top-check` |
| die area | lane at most 25,650 um2, top 122,200 um2 | 25,568 um2, 121,324 um2 | same | sign-off goals |
| channels between partitions | at most 12 um | 12.00 um | same | `make top-check` |
| SLVT share | at most 35% | 3.0% lane, 1.1% top | same | `make hierarchy-checks` |
| static IR drop, per rail | 2% (0.5% lane, 1.5% top) | lane 0.474%; top 1.178% VDD, 1.089% VSS; 1.652% / 1.563% added | same | sign-off ir, `make hierarchy-checks` |
| routing layers | lane M6, top M7, power M8/M9 | M6, M7, M9 | same | `make top-check` |
| router and DRC violations | none | 0 | 0 | sign-off routing, drc |

All figures are from the release run of release 1.5 (commit 5234305) at
the default 6 threads: its `make signoff` in a clean checkout and its own
checks, and they equal release 1.4's. The top's base figures are the top as
handed over (`calcite_rdr_eco`) but for setup, which is the top as built;
the change column is the changed lane and the top with the changed lanes.
Slack and power are the sign-off's, in ps and mW. The runs, with report
excerpts, are in `runs/release_1.5.rst` and `runs/release_1.4.rst`, the
ECO's spares and rewiring in `runs/lane_change.rst`, and the figures in
`runs/signoff.csv` and `signoff/reports/`. Releases 1.2 and 1.3 stay
buildable from their commits (`make all` of release 1.3's in a clean clone
passed on 2026-12-24), and release 1.5 rebuilt release 1.4's DEFs byte
for byte.

<img src="doc/images/rdr_lane_change.png" width="240" alt="Changed lane: spare islands in yellow, the spares that the change used in red">

## The 1.2 GHz grade

The grade runs `clk` at 833 ps and `axi_clk` at 1666 ps with the same
function (the detection change in its base layers), ports, outlines, pins
and pin order, so either lane drops into the same top floorplan. It is
built with `make GRADE=1200 ...` from the patched sources, in folders of its
own, and `make all` builds it beside the 1.06 GHz grade. Its three
configurations are `rdr_lane_1200`, `calcite_rdr_1200` (the top as built)
and `calcite_rdr_1200_eco` (the top as handed over, after its hold ECO).
All three gave SIGNOFF PASS with `--record` and with `--release` in the
release run of release 1.5, and every own check of the grade passed. The closure is in the run record *1.2 GHz
grade: first closure* (`runs/grade_1200.rst`): the grade needed no RTL
change, only its own synthesis at 833 ps, the lane's rebudgeted set, the
lane clock pins held to the set's latency, and the top's hold ECO.

<img src="doc/images/calcite_rdr_1200.png" width="280" alt="Routed top of the 1.2 GHz grade"> <img src="doc/images/rdr_lane_1200.png" width="200" alt="Routed lane of the 1.2 GHz grade">

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, sign-off | at least +5 ps at both levels | lane +10.2 ps, top +58.4 ps as built, +53.1 ps handed over | sign-off slack |
| setup at SS, flat on every instance | at least +5 ps | lanes +16.0 ps, top +30.3 ps | `make GRADE=1200 flat-timing` |
| hold at FF, flat on the sign-off's lane parasitics | at least +5 ps | lanes +6.5 ps, top +7.5 ps | `make GRADE=1200 flat-timing` |
| insertion and skew through the hierarchy | at most 600 ps and 100 ps | 537.0 ps and 73.1 ps at SS | `make GRADE=1200 flat-timing` |
| lane clock pins | within 10 ps of the set's 212 ps at SS | 213.8 to 216.8 ps | `make GRADE=1200 flat-timing` |
| SLVT share | at most 35% | lane 3.7%, top 2.3% | `make GRADE=1200 hierarchy-checks` |
| static drop | lane 0.6%, top 1.4%, 2% summed per rail | lane 0.535%, top 1.316% / 1.242%, summed 1.851% / 1.777% | sign-off ir, `make GRADE=1200 hierarchy-checks` |
| lane utilisation | 52.5% to 53.5% | 53.41% | `make GRADE=1200 top-check` |
| outlines, pins, pin order, channels, keep-out, layers | as the 1.06 GHz grade | as the 1.06 GHz grade | `make GRADE=1200 top-check`, sign-off goals |
| spare cells | same mix, 1% to 3%, reach 25 um / 50 um | lane 630 (2.40%, 22.2 um), top 228 (1.63%, 42.3 um) | `make GRADE=1200 top-check` |
| throughput | at least 15,940 pixels per kcycle | 16,001 | bench workload run at 833 ps |
| function | patched bench, 100% of lines and branches, mutants at least the changed lane's (lane 28 of 30 with 15 of 20, top 29 of 30 with 18 of 20) | 12 runs at 833 ps, 100%, lane 28 of 30 with 15 of 20, top 29 of 30 with 18 of 20 | sign-off bench, coverage, mutants |
| DRC and LVS | clean | clean | sign-off drc, lvs |
| lane power at the workload (TT) | recorded against the 1.06 GHz grade | 69.8 mW (logic 8.761 mW, +13.2%) | `make GRADE=1200 power-table` |

The figures are from the release run of release 1.5 (commit 5234305, 6
threads): the `--record` runs of its `make signoff` and its own checks. They
equal those of the work build of the same design files in the run record,
whose DEFs the release build repeats byte for byte.

## Closed and open

Closed: function on the base (eleven bench runs, 100% of lines and
branches, mutants 28 of 30 in the lane with 15 of 20 in its control logic,
and 29 of 30 at the top with 18 of 20) and on the changed design (twelve
runs, 100% of lines and branches, lane 28 of 30 with 15 of 20, top 29 of 30
with 18 of 20); equivalence and RTL checks of both lanes in the sign-off,
and the project's own equivalence proofs of the placed, routed and changed
lanes; timing at both levels and flat at both corners on every instance,
base and changed; the top's hold ECO against its own targets (`make
eco-check`); clock insertion and skew; the lane's constraint set against
the assembly; the lane's power and hold-buffer targets; spare cells at both
levels; the metal-only ECO with no cell added, removed, moved or resized;
throughput, lane utilisation, die areas, channels, keep-out, pin sides and
the released pin order; scan chains on the final netlists, base and
changed; routing layers; static IR drop at both levels and through the
hierarchy; DRC and LVS; and the hand-off views of both levels, as built and
with the change (`make handoff`).

The 1.2 GHz grade's closure is listed in its section above, from the
release run of release 1.5: both levels signed off with `--record` and
`--release`, every own check of the grade passing.

Open:

- The `--release` runs of `calcite_rdr` and `calcite_rdr_change` of
  release 1.5 ran on a second build of commit 5234305, made from empty in
  a later session, not on the release build, which was no longer on the
  machine; that build's DEFs were not compared byte for byte with the
  release build's. In release 1.5's run, `make signoff` took about 4 h
  and the `--release` runs beside it as long again on 15 cores;
  `flow/release.sh`, rewritten after the release commit because the
  command refuses `--record` and `--release` in one run, then ran on
  5234305 from empty in a later session, after a fix of when the lanes'
  `--release` runs start (17a6157): its `make signoff` ended on exit
  status 0 after 3 h 12 min, and seven of its eight `--release` runs
  ended as in the first release run (six PASS, `calcite_rdr_change` FAIL
  on the frozen check); that of `calcite_rdr_1200_eco`, stopped with the
  script at the end of that session, was made by hand on the same build in
  the next and gave SIGNOFF PASS, and the script's closing lines, run alone
  on its log, gave exit status 1 for `calcite_rdr_change`. The script has
  not yet run whole in one go to its own exit status.
- `calcite_rdr_change` fails the sign-off's frozen check, which refuses a
  start equal to the final layout ("frozen.start is the final layout
  itself") (pending row, reason `tool:`). The top with the changed lanes is
  now written as an assembly of its own (`eco/change_top.tcl`), but its DEF
  is the same bytes as the handed-over top's, and the command 1.6d refuses
  it with the same message (tried again on a build from empty); given the assembly's database instead, it stops
  on the database's newer schema. So `calcite_rdr_change` is SIGNOFF OPEN,
  not PASS, in release 1.5, and its `--release` run fails. `make change-top-compare` stands in: the
  top's netlists, abstract, parasitics and constraint sets in the change's
  hand-off, byte for byte against the base's.
- In every bench run the stack's write buffer acts only in detecting tiles,
  whose words are not read again, so a fault in it reaches no port and only
  the stack bank check sees it (verification notes, section Known gaps).
- The equivalence proofs of routed lanes read a copy with the flow's clock
  gate clones folded back into their gates, after a check of the clones'
  inputs; the clones' own wiring is held by that check, not by the proof.
- The sign-off judges static drop with the specification's macro power added
  to each SRAM's own Liberty power (about 3 mW a macro), which is listed in
  `signoff/pending`; the drops above are on that higher power.
- The mutant survivors listed in `doc/verification.rst`, and a second mutant
  draw of the lane that catches 27 of 30.

Decided, not open: in the 1.06 GHz grade the lane's flow reads its source
latency as a fixed 178 ps, the figure the base was built with, while the
set carries the 212 ps that the top delivers, because read by the flow the new figure moved
the lane's tree and the top then missed flat setup by 75 ps (run record
*Release 1.4*); in the 1.2 GHz grade both carry 212 ps and the top's tree
holds the lane pins to it. Each grade's lane constraint set was rebudgeted
once from flat timing, as the specification asks, and not a second time.

## Test

    make ci

This runs the sign-off command's lock, design, bench, coverage and mutants
checks on the RTL, the lane's flow through global placement with its early
sign-off and an equivalence proof of the placed netlist, the lane's routed
views, the top's flow through placement with its early sign-off, the
floorplan and pin order checks, the four-state and scan shift checks, the
unit testbenches and the top bench in the simulator, each check also on its
bad input, and the 1.2 GHz grade's lane through placement with its early
sign-off. The grade's floorplan check, which needs its routed lane and
placed top, runs in `make signoff` only. `.ci/run` installs what it needs
and calls it. Clean runs are recorded in `runs/ci.rst`; the last, of commit
5234305 (release 1.5), passed in 1,511 s at 4 threads beside the release
build.

    make all                  # both levels to GDS, the top's ECO, the lane's metal-only ECO and the hand-off views
    make handoff              # the views of both levels in build/handoff/ and, with the change, in build/handoff/change/
    make change               # the detection change: patched sources, the lane's spare-cell ECO, the top with the changed lanes
    make flat-timing          # flat timing of the assembly as handed over, at SS and FF
    make eco-check            # the ECO against its targets in flat timing
    make power-table          # the lane's power by group against release 1.2, and its power targets
    make hold-margin          # each lane endpoint's hold at FF alone and in flat timing, compared
    make signoff              # all of the above for both grades, the sign-off of all eight configurations, the own checks
    make GRADE=1200 ...       # any of the above for the 1.2 GHz grade, in build/*_1200 and build/handoff/1200/
    flow/release.sh COMMIT CHECKOUT BUILD LOGS   # a release run: make signoff in a clean checkout, and --release on each configuration beside it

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
| `eco/` | the top's hold ECO, the lane's metal-only ECO, and the change's patches to the RTL, model and bench |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
