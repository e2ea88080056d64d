# Gavia-CCM

Gavia-CCM is the cross-camera consistency monitor of a four-camera
surround-view ISP. For each camera overlap it loads a 128 x 64 window of one
camera's pyramid luma and a 64 x 32 check tile of its neighbour, maps every
check pixel through the overlap's homography with two warp lanes, correlates
luma and gradient of both views over 8 x 8 blocks and sends one 32-bit record
per tile to the safety manager. Frame signatures flag frozen feeds. The block
is hardened flat in ASAP7 as `gavia_ccm` at 941 ps, with ten
`fakeram_256x64` SRAMs.

![Floorplan, run R13](doc/img/layout.png)

The picture shows the final GDS of run R13, the release 1.0 build, drawn by
`scripts/layout_picture.py`: the ten SRAMs (red) in rows along the north and
south edges, source bank pairs facing across their pin channels and a
reference bank at the east end of each row, the placed standard cells (blue,
without fill and decaps) and the signal pins (black ticks), input on the west,
records and register port on the east and scan on the south.

**Status: not signed off.** Release 1.0 is run R13, a clean rebuild of commit
b834297 with `make signoff`. Its verdict is SIGNOFF OPEN: 27 checks pass and
one, `rtl`, fails and stands open under a `tool:` row of `signoff/pending`
(on this netlist the check pairs no register with 79 RTL registers that
synthesis merged or removed, and fails 682 next states; yet it passed R10's
final netlist, made from the same synthesized netlist, and `equiv` proves
R13's final netlist equal to that synthesized one). `scripts/rtl_cosim`, the RTL and the final
netlist side by side over 200,000 cycles, stands in for it and passes. Every
other sign-off check and every project check passes on R13. The `--release`
run on the same database gives SIGNOFF FAIL (28 passed, `rtl` failed: the release bars fail on the listed item, as they must; `record` passed, 22 of 22 figures equal to `runs/signoff.csv`).

## Targets and results

All figures come from run R13: a clean clone of commit b834297 with an empty
build folder, built by `make gds` and signed off in the same clone by
`make -k -j3 signoff SIGNOFF_ARGS=--record` (`runs/r13_release.rst`;
`runs/signoff.csv` is the file that run wrote). Timing is from sign-off's own
extraction at SS (0.63 V, 100 C), TT and FF, with 5% OCV and 28 ps setup
uncertainty.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 27 passed, `rtl` open (`tool:` row) | R13 sign-off | open |
| Core clock, func mode | 941 ps, slack >= 0 at SS, TT, FF | setup +15.2 / +152.1 / +200.3 ps, hold +26.9 / +13.1 / +5.4 ps (SS / TT / FF), TNS 0 | R13 sign-off | met |
| Shift mode, 10 ns | slack >= 0 | setup +4,694.1 / +4,796.6 / +4,853.3 ps, hold +18.8 / +13.1 / +5.4 ps, TNS 0 | R13 sign-off | met |
| RTL against final netlist | equal | sign-off `rtl`: 682 of 14,592 next states not proved (79 RTL registers unpaired); `equiv` to the synthesized netlist: 14,135 of 14,135 registers; `scripts/rtl_cosim`: 200,000 cycles, 1,724,960 output bits equal | R13 | open (`tool:` row) |
| Slew, capacitance | 320 ps, Liberty | 287.7 ps worst at FF; 13.3 fF | R13 sign-off | met |
| Sustained tile interval | 1,300 cycles | 1,277 cycles (`bench_tile_cycles`) | bench `workload` | met |
| Bench and gate simulation | all pass | 16 of 16 bench items; 24 of 24 gate-simulation items | R13 sign-off | met |
| Coverage | 90% of lines and branches | 99.77% of lines, 99.55% of branches | R13 sign-off | met |
| Mutants | 85% and 70% | 100% and 100% | R13 sign-off | met |
| Cells | about 49,000 estimated; sign-off size setting 98,000 | 89,141 synthesized, 80,431 logic cells, 92,059 placed | R13 sign-off | met (size check) |
| Warp stage spread | 141 ps | 84.4 ps (W9 598.1 to W0 682.5 ps) | `scripts/stage_spread`, R13 | met |
| Hold buffers | counted by class | 4,891 by class (R10: 14,905), of which 4,082 on scan hops (R10: 12,190), and 11 from the ECO stage | `scripts/hold_buffers`, R13 | -- |
| Clock insertion delay | 350 ps at SS and FF | `core_clk` SS 219.4 to 330.7 ps, FF 142.0 to 216.6 ps; `cfg_clk` SS 285.0 to 327.1 ps, FF 166.6 to 191.7 ps | `scripts/insertion_delay`, views, R13 | met |
| Port skew, clock slew | 47.1 ps, 60 ps | 25.7 ps, 37.9 ps | R13 sign-off | met |
| Static IR drop | 3% per rail at 1.5 mW a macro | VDD 1.76% (12.3 mV), VSS 1.59% (11.1 mV) | R13 sign-off | met |
| Power at the workload | reported | 84.2 mW at TT, of which 45.1 mW SRAMs, 12.8 mW clock, 1.5 mW leakage | R13 sign-off | -- |
| DRC, LVS, routing | clean | 0 judged DRC markers (258 rules), LVS clean, 0 router violations, 512,467 um | R13 sign-off | met |
| Warp latency | fixed, W0 to correlator <= 17 | 4 cycles from issue for every pixel, 14 from W0 | `scripts/warp_latency`, R13 | met |
| Warp-lane register fanout | 24 loads | none over 24 of 3,876 registers | `scripts/fanout_check`, R13 | met |
| SLVT share | 35% | 16.5% | `scripts/slvt_check`, R13 | met |
| Outline | die of RTL freeze, 38,035 um2 | 238.356 x 159.57 um (38,034 um2), 1.50, 53.8% at floorplan | R13 sign-off `goals`, `scripts/floorplan_check` | met |
| Scan | 16 chains shifted end to end | 16 of 16, 883 or 884 flops | `scripts/scan_flush`, R13 | met |
| Four-state reset | control outputs known | 3 of 3 known from 15 ns after release | `scripts/reset_xcheck`, R13 | met |
| Hand-off views | written and read back | PASS: LEF pins within 1 nm of the database, SS Liberty arcs within 0.001 ps of `report_checks`, SDC in bare `sta` | `make views`, R13 | met |

## Release 1.0

Release 1.0 is commit b834297 built as run R13 (`runs/r13_release.rst`). It
is not signed off: `rtl` stands open under its `tool:` row, so the verdict is
SIGNOFF OPEN, and `signoff run signoff/gavia_ccm.toml --release` on R13's
database gives SIGNOFF FAIL on `rtl` alone, the release bars failing on the listed item. The tag `v1.0` marks b834297, the commit that
R13 built; the commits after it add only run records, documents and the
layout picture, and change no file that the flow or the sign-off reads.

Delivered, all from `make signoff` (views in `build/gavia_ccm/views/`):

- `gavia_ccm.gds`, the block's GDS (the SRAMs are empty cells there, since the
  kit has no layout for `fakeram_256x64`);
- `gavia_ccm.lef`, the abstract: outline, 225 signal pins on the die edge, the
  M9 supply straps as pins, M1 to M7 obstructed with pin access kept;
- `gavia_ccm.v`, the netlist with scan; `gavia_ccm.spef`, one SPEF for every
  corner (the kit has one set of extraction rules);
- `gavia_ccm_ss.lib`, `gavia_ccm_tt.lib`, `gavia_ccm_ff.lib`, each written in
  a session with one corner loaded and without port drivers;
- `gavia_ccm_func.sdc` and `gavia_ccm_shift.sdc`, the signed-off modes with
  the port delays resolved to numbers;
- `gavia_ccm_insertion.txt`, the clock insertion delay at SS and FF;
- the integration notes, `doc/integration.rst`, with R13's figures.

Open in release 1.0: the `rtl` check (above), and the items under "What is
closed and what is open".

## RTL freeze

The RTL is frozen at commit 9231aed. Its scan netlist (run R09) holds 88,930
standard cells in 12,795.2 um2, with 171.4 um2 of taps and 7,022.4 um2 of
SRAMs, 19,989.0 um2 in all. At 53% utilization that asks for a core of
37,715 um2, which at 1.5 to 1 is 237.9 x 158.6 um. The fixed core is
236.196 x 157.41 um (37,179.6 um2, 53.8%) in a die of 238.356 x 159.57 um,
and the locked limits hold the die to it.

The warp stage spread failed its limit at freeze (267.1 ps in R09). It was
closed without reopening the RTL: the flow now bounds the warp stages' paths
for repair (commits b0ca70f and 46be754, run R11), so the stage cut and the
RTL are those of 9231aed.

## What is closed and what is open

Closed: the specification (with the size by unit at one, two and three
lanes), interface, integration and review documents; the RTL at two lanes
(frozen); the reference model, the testbench with coverage and mutants; the
floorplan, power grid and bump model, scan, the designed clock tree, routing,
GDS, the timing ECO stage with its hold step, and the hand-off views; the
warp stage spread (R11 to R13); the hold buffers, counted by class, with the
largest class, the scan hops, cut from 12,190 to 4,082 buffers at its cause
(a 20 ps margin on every endpoint, and chains that entered gated registers
from plain ones); R12's hold miss at the chain heads, cured at its cause by a
larger margin on the sixteen chain heads, with the ECO stage's hold step as
the scripted repair of what routing still takes (R13: 11 buffers).

Open:
- `rtl` (sign-off): the check fails 682 register next states on R13's final
  netlist, as it did on R11's and R12's, and passes R10's, built from the
  same synthesized netlist. It stands in `signoff/pending` as a `tool:` row
  with what was seen; `scripts/rtl_cosim` stands in and passes. The cause was
  not found, so the block is not signed off.
- The SRAM model is typical only, so paths through the SRAMs, their power and
  the IR drop rest on an estimate (`doc/integration.rst`, section 7).

## Project checks

The project's own scripts cover only what `signoff` does not measure. Each
prints one PASS or FAIL line, fails when it cannot run, and was seen to fail
on the bad input given in the table below.

| Script | Measures | Seen to fail on |
|---|---|---|
| `scripts/floorplan_check` | utilization, outline, macro rows and orientation, keep-outs, pin sides, layers, scan chains | an SRAM turned to R180 in a copy of R06 |
| `scripts/fanout_check` | warp-lane register loads, limit 24 | R03 and R04 (queue_valid with 86 loads) |
| `scripts/slvt_check` | SLVT share, limit 35% | a copy of R06 with half the cells swapped to SLVT (58.7%) |
| `scripts/stage_spread` | each warp stage's longest data path from the launching clock pin, extracted and with propagated clocks at SS, limit 141 ps | R10 (262.3 ps), a SPEF of another run, a database lacking the stages |
| `scripts/hold_buffers` | hold buffers by path class, with each class's worst hold before repair (a count, no limit) | a placed database without hold buffers |
| `scripts/warp_latency` | latency from coordinate issue and from W0 | a run that yields no pixels |
| `scripts/lanes_regression` | bench runs at 1 and 3 lanes | an unknown run name |
| `scripts/scan_flush` | shift through all 16 chains of the netlist | chain 5 cut at its input buffer |
| `scripts/insertion_delay` | clock insertion delay and skew at SS and FF from an extracted routed database, limit 350 ps | a placed database with no tree, and R08's stock tree (416.0 ps) |
| `scripts/reset_xcheck` | four-state reset simulation in Icarus, control outputs known after reset | the record queue's valid reset removed in a copy of the RTL |
| `scripts/size_by_unit` | cells of each unit by lane count, adding up to the block | a unit's count changed by one, a cut statistics file |
| `scripts/rtl_cosim` | the RTL and the final netlist side by side in Verilator on random traffic, every output compared each cycle | one inverted output buffer, one NAND turned NOR |
| `make views` | every hand-off view written and read back: LEF pins against the database, Liberty arcs against `report_checks`, SDC in a bare `sta`, netlist ports, insertion table | a pin moved by one track, a Liberty with the port drivers left in (10.2 ps off), an SDC naming a missing object |
| `flow/place_checks.tcl` (in the flow) | legal placement, macros, supply connections | two overlapping SRAMs, and 138 loose supply pins of repair buffers |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, Python 3 and KLayout's Python module (for
the layout picture). No kit file is kept in the repository.

## Use

The test command, which CI runs, is

    make test

It runs `signoff run signoff/gavia_ccm.toml --only lock,design,bench,coverage,mutants`,
the four-state reset check, synthesis and placement (`make place`), the
early sign-off on the placed database and the floorplan check.

The whole level is built from a clean checkout and signed off by

    make -k signoff SIGNOFF_ARGS=--record

which runs synthesis, floorplan, placement, clock tree, routing, the GDS of
the routed block, the timing ECO stage (`flow/eco.tcl`) and its GDS, then
`signoff run signoff/gavia_ccm.toml` in both modes at SS, TT and FF, the
project's checks on the placed and final databases, and the hand-off views.
The release bars are applied by `signoff run signoff/gavia_ccm.toml --release`
in a run of its own. Stage targets are `synth`, `floorplan`, `place`, `cts`,
`route`, `gds` and `views`. Each stage saves its database under
`build/gavia_ccm/`. The flow takes about 2 hours on 8 cores, with 34 GB at the
peak of detailed routing (R13: 118 minutes, of which 23 for the ECO stage's
reroute of its hold buffers), and the sign-off run with the checks and views
about 23 minutes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, unit contracts, integration notes, design review |
| `rtl/` | SystemVerilog of every unit, one module per file |
| `sim/` | behavioural model of the SRAM for simulation |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench |
| `constraints/` | SDC by mode, and the flow's set with `scan_en` free, the warp stage bound and hold margins by class |
| `flow/` | ORFS configuration, floorplan, power, scan, clock tree, ECO and view scripts |
| `scripts/` | the project's own checks, the size table, the pin table of the integration notes and the layout picture |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, report excerpts and the sign-off record (`signoff.csv`) |
