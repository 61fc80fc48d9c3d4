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

**Status.** The lane `rdr_lane` is signed off: its whole sign-off run gives
SIGNOFF PASS. The top `calcite_rdr` is not signed off yet: its whole run
passed 28 checks and failed only `levels`, because it started while the
lane's own run was still going; run alone afterwards, `levels` passes on the
same GDS and RTL. A whole rerun of the top is the next step. Figures are from
commit b093513, whose layouts both runs judged, and are recorded in
`runs/signoff.csv`; excerpts of the two reports are in `signoff/reports/`,
and what is still open stands in `signoff/pending`.

| target | specification | lane | top | source |
|---|---|---|---|---|
| clock, SS, 5% OCV, 28 ps | 943 ps | setup +27.6 ps | setup +90.5 ps | sign-off slack |
| hold at FF, 8 ps | no negative slack | +5.9 ps | +9.0 ps | sign-off slack |
| flat timing, both corners, every instance | no negative slack | +22.5 ps setup, +7.9 ps hold | +81.3 ps, +8.8 ps | `make flat-timing` |
| core-clock insertion through the hierarchy | at most 600 ps | | 585.1 ps | `make flat-timing` |
| skew through the hierarchy | at most 100 ps | | 48.8 ps | `make flat-timing` |
| throughput | at least 15,940 pixels per kcycle | | 16,001 | bench workload run |
| partition utilisation | 53% | 53.19% (missed) | | sign-off placement |
| channels between partitions | at most 12 um | | 12.00 um | `make top-check` |
| SLVT share | at most 35% | 4.1% | 2.8% | `make hierarchy-checks` |
| static IR drop, per rail | 2% (0.5% lane, 1.5% top) | 0.474% | 1.23% | sign-off ir |
| routing layers | lane M6, top M7, power M8/M9 | M6 | M7, M9 | `make top-check` |
| router and DRC violations | none | 0 | 0 | sign-off routing, drc |

Closed: function (nine bench runs, coverage 100% of lines and 99.8% of
branches at the top, 28 of 30 mutants and 18 of 20 in control logic), equivalence,
timing at both levels and flat, clock insertion and skew, throughput, IR
drop, channels, keep-out, pin sides, scan chains and routing layers. RTL
freeze is declared at commit c799eae.

Open: a whole sign-off run of the top that passes in one run, the lane's
routed utilisation of 53.19% against 53%, and the other items in
`signoff/pending`. The specification's cell limits are twice the
requirements' estimates; both are noted there.

## Test

    make ci

This runs the sign-off command's lock, design, bench, coverage and mutants
checks on the RTL, the lane's flow through global placement with its early
sign-off and an equivalence proof of the placed netlist, the lane's routed
views, the top's flow through placement with its early sign-off and the
floorplan check, and the
four-state and scan shift checks, each also on its bad input. `.ci/run`
installs what it needs and calls it.

    make all                  # lane: synthesis to GDS, views and picture
    make top-final            # top: synthesis to GDS on the lane's views
    make flat-timing          # flat timing of the assembly at SS and FF
    make signoff              # every level from a clean checkout, then the sign-off and own checks

## Tools

The sign-off command `signoff` is required; it judges every level. The flow
needs OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts, and the team's synthesis, place-and-route, simulation
and equivalence tools, whose versions and use are given in `tools/README.rst`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM overwrite models |
| `tb/`, `model/`, `tests/cases/` | the self-checking testbench, the reference model and the cases it generates |
| `constraints/` | SDC by level and mode |
| `flow/` | stage scripts: floorplan, power grid, scan, placement, clock tree, routing, GDS, views |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
