# Gavia-CCM

Gavia-CCM is the cross-camera consistency monitor of a four-camera
surround-view ISP. For each camera overlap it loads a 128 x 64 window of one
camera's pyramid luma and a 64 x 32 check tile of its neighbour, maps every
check pixel through the overlap's homography with two warp lanes, correlates
luma and gradient of both views over 8 x 8 blocks and sends one 32-bit record
per tile to the safety manager. Frame signatures flag frozen feeds. The block
is hardened flat in ASAP7 as `gavia_ccm` at 941 ps, with ten
`fakeram_256x64` SRAMs.

![Placed layout, run R06](doc/img/layout.png)

The picture is the placed database of run R06, drawn by
`scripts/layout_picture.py` from its DEF: source banks and one reference bank
along the north and south edges, the warp between them, input on the west and
correlation and records on the east.

**Status: not signed off.** The design is at full size and placed at the
specification's clock, and placed setup timing is met at the slow corner
with ideal clocks (WNS +38.8 ps). A first pass with the flow's stock clock
tree was routed to GDS with no router violations (R08), but its insertion
delay is 481 ps against 350 and one scan path misses setup by 104 ps. The
clock tree is not yet designed, and no full `signoff run` exists yet.

## Targets and results

The figures below come from commit a991682 and run R06 (`runs/`), except the
stage spread, which comes from run R07 on the current warp RTL, and the bench,
mutant, latency and lane figures, which come from the current commit. The table
compares each target with what was measured.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV | 941 ps, WNS >= 0 | WNS +38.8 ps, hold +12.2 ps (placed, ideal clocks) | R06 | met at placement only |
| Sustained tile interval | 1,300 cycles | 1,277 cycles (`bench_tile_cycles`) | bench `workload` | met |
| Bench, 12 runs on the RTL | all pass | 12 of 12 | `make function` | met |
| Mutants | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 on the default draw; 25 of 30 and 18 of 20 on a second draw (`--seed 2`) | `make function` | met on the default draw |
| Cells | about 49,000 planned (98,000 in the locked limits) | 88,808 synthesized, 83,163 placed | R06 | over the plan |
| Lane counts 1 and 3 | records bit-exact | 12 of 12 runs pass; tile_cycles 2,049 at one lane, 1,282 at three | `scripts/lanes_regression` | met |
| Warp latency, issue to correlator | fixed, W0 to correlator <= 17 | 4 cycles from issue for all 50,468 pixels, 14 from W0 without waits | `scripts/warp_latency` on the bench's `lanes` run | met |
| Warp stage spread | 141 ps | 314.4 ps (W1 to W8 within 146 ps) | `scripts/stage_spread`, R07 | open |
| Warp-lane register fanout | 24 loads | none over 24 of 3,654 registers | `scripts/fanout_check`, R06 | met |
| SLVT share | 35% | 17.4% | `scripts/slvt_check`, R06 | met |
| Utilization at floorplan | 53% | 53.6% | `scripts/floorplan_check`, R06 | met |
| Outline | near 1.5:1 | 238.356 x 159.57 um die, 1.50 | R06 | met |
| Scan | 16 chains, each shifted end to end | 16 of 16 chains shift a random pattern end to end, 869 or 870 flops | `scripts/scan_flush` (Icarus, netlist of R06) | met |
| Clock insertion delay, SS and FF | 350 ps | 335 to 481 ps at SS with the stock tree (FF not read) | R08 | open |
| Routing | no overflow, no violation | 0 overflow, 0 router violations, 534,058 um | R08 | met on the first route |
| Static IR drop | 3% per rail | not run | | open |
| Hold at FF, DRC, LVS | clean | hold +28.2 ps at SS (estimated parasitics); FF, DRC, LVS not run | R08 | open |

## What is closed and what is open

Closed: the specification, interface and review documents; the complete RTL
at two lanes; the reference model and the testbench, whose twelve runs pass;
mutants; the floorplan, power grid, pins, scan stitching and placement flow.

Open: warp stage balance; the clock tree (SRAM and clock-gate sinks, insertion
delay, hold); clock tree, routing, GDS, hand-off views and
the full sign-off. Every open item stands in `signoff/pending` with its
figure.

## Project checks

The project's own scripts cover only what `signoff` does not measure. Each
prints one PASS or FAIL line, fails when it cannot run, and was seen to fail
on the bad input given in the table below.

| Script | Measures | Seen to fail on |
|---|---|---|
| `scripts/floorplan_check` | utilization, outline, macro rows and orientation, keep-outs, pin sides, layers, scan chains | an SRAM turned to R180 in a copy of R06 |
| `scripts/fanout_check` | warp-lane register loads, limit 24 | R03 and R04 (queue_valid with 86 loads) |
| `scripts/slvt_check` | SLVT share, limit 35% | a copy of R06 with half the cells swapped to SLVT (58.7%) |
| `scripts/stage_spread` | worst arrival per warp stage, limit 141 ps | every run so far (R07: 314.4 ps) |
| `scripts/warp_latency` | latency from coordinate issue and from W0 | a run that yields no pixels |
| `scripts/lanes_regression` | bench runs at 1 and 3 lanes | an unknown run name |
| `scripts/scan_flush` | shift through all 16 chains of the netlist | chain 5 cut at its input buffer |
| `flow/place_checks.tcl` (in the flow) | legal placement, macros, supply connections | two overlapping SRAMs, and 138 loose supply pins of repair buffers |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, Python 3 and KLayout's Python module (for
the layout picture). No kit file is kept in the repository.

## Use

The test command, which CI runs, is

    make test

It runs `signoff run signoff/gavia_ccm.toml --only lock,design,bench,mutants`,
synthesis and placement (`make place`), the early sign-off on the placed
database and the floorplan check. Other targets are `synth`, `floorplan`,
`place`, `cts`, `route`, `gds`, `signoff`, `checks`, `early`. Each stage
saves its database under `build/gavia_ccm/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, unit contracts, design review |
| `rtl/` | SystemVerilog of every unit, one module per file |
| `sim/` | behavioural model of the SRAM for simulation |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench |
| `constraints/` | SDC by mode, and the flow's copy with `scan_en` free |
| `flow/` | ORFS configuration and the floorplan, power, scan and placement scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |
