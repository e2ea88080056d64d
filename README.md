# Gavia-CCM

Gavia-CCM is the cross-camera consistency monitor of a four-camera
surround-view ISP. For each camera overlap it loads a 128 x 64 window of one
camera's pyramid luma and a 64 x 32 check tile of its neighbour, maps every
check pixel through the overlap's homography with two warp lanes, correlates
luma and gradient of both views over 8 x 8 blocks and sends one 32-bit record
per tile to the safety manager. Frame signatures flag frozen feeds. The block
is hardened flat in ASAP7 as `gavia_ccm` at 941 ps, with ten
`fakeram_256x64` SRAMs.

![Floorplan, run R12](doc/img/layout.png)

The picture shows the final GDS of run R12, drawn by
`scripts/layout_picture.py`: the ten SRAMs (red) in rows along the north and
south edges, source bank pairs facing across their pin channels and a
reference bank at the east end of each row, the placed standard cells (blue,
without fill and decaps) and the signal pins (black ticks), input on the west,
records and register port on the east and scan on the south.

**Status: not signed off.** The last two clean rebuilds both end in SIGNOFF FAIL. R11 (commit 7ed6bff, full sign-off run) failed `electrical` (28 pins of one net at FF, up to 6.5 ps over the 320 ps slew limit) and `rtl` (the check could not pair 681 registers of the final netlist with the RTL, while `equiv` proved that netlist equal to the synthesized one). R12 (commit 86414c6, slew margin 30 ps) cured the slew miss but failed `slack` on one hold endpoint (`scan_in[10]` to the first flop of chain 10, -3.6 ps at FF, -0.07 ps at TT); its sign-off run was stopped there. No `--release` run was made, so there is no release 1.0 and no `v1.0` tag. The sign-off figures below are R11's; R10 (commit 9231aed plus the ECO stage) remains the last SIGNOFF PASS, on a block that missed the stage spread.

## Targets and results

The figures come from run R11, a clean clone of commit 7ed6bff built with an
empty build folder by `make gds`, then `make -k signoff` and
`make signoff-run SIGNOFF_ARGS=--record` at commit 097c5a6 in that clone,
whose later commits touch no file that the flow reads (`runs/signoff.csv` is
R11's). Figures marked R12 come from the second clean rebuild, commit
86414c6. Timing is from sign-off's own extraction
at SS (0.63 V, 100 C), TT and FF, with 5% OCV and 28 ps setup uncertainty.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| Core clock, func mode | 941 ps, slack >= 0 at SS, TT, FF | setup +10.2 / +143.7 / +200.5 ps, hold +15.3 / +10.2 / +5.7 ps (SS / TT / FF), TNS 0 | R11 sign-off | met |
| Shift mode, 10 ns | slack >= 0 | setup +4,693.8 ps, hold +14.9 / +10.2 / +5.7 ps | R11 sign-off | met |
| Hold, R12 | slack >= 0 | -3.6 ps at FF, -0.07 ps at TT on `scan_in[10]` to chain 10's first SI, both modes | R12 sign-off | open |
| Sign-off verdict | SIGNOFF PASS | FAIL on `electrical` and `rtl`, 26 checks passed | R11 sign-off | open |
| Slew, R12 | 320 ps | `electrical` 13 of 13 passed | R12 sign-off | met |
| RTL against final netlist | equal | sign-off `rtl`: 683 of 14,592 registers not proved (681 unpaired); `equiv` to the synthesized netlist passes; `scripts/rtl_cosim` 200,000 cycles, 116 records, 1,604 register reads equal | R11 | open |
| Sustained tile interval | 1,300 cycles | 1,277 cycles (`bench_tile_cycles`) | bench `workload` | met |
| Bench and gate simulation | all pass | 16 of 16 bench items; 24 of 24 gate-simulation items | R11 sign-off | met |
| Coverage | 90% of lines and branches | 99.77% of lines, 99.55% of branches | R11 sign-off | met |
| Mutants | 85% and 70% | 100% and 100% | R11 sign-off | met |
| Cells | about 49,000 estimated; sign-off size setting 98,000 | 89,141 synthesized, 92,134 placed with 4,975 hold buffers | R11 | met (size check) |
| Warp stage spread | 141 ps | 72.5 ps (W3 598.3 to W0 670.8 ps); R12 79.4 ps | `scripts/stage_spread`, R11, R12 | met |
| Hold buffers | counted by class | 4,975 (R10: 14,905), of which 4,063 on scan hops (R10: 12,190) | `scripts/hold_buffers`, R11 | -- |
| Clock insertion delay | 350 ps at SS and FF | SS 217.2 to 325.7 ps, FF 140.6 to 215.7 ps | `scripts/insertion_delay`, R11 | met |
| Static IR drop | 3% per rail at 1.5 mW a macro | VDD 1.76% (12.3 mV), VSS 1.56% (10.9 mV) | R11 sign-off | met |
| Power at the workload | reported | 84.2 mW at TT, of which 45.1 mW SRAMs, 12.8 mW clock, 1.5 mW leakage | R11 sign-off | -- |
| DRC, LVS, routing | clean | 0 DRC markers (258 rules), LVS clean, 0 router violations, 513,167 um | R11 sign-off | met |
| Warp latency | fixed, W0 to correlator <= 17 | 4 cycles from issue for every pixel, 14 from W0 | `scripts/warp_latency` | met |
| Warp-lane register fanout | 24 loads | none over 24 of 3,876 registers | `scripts/fanout_check`, R11 | met |
| SLVT share | 35% | 16.5% | `scripts/slvt_check`, R11 | met |
| Outline | die of RTL freeze, 38,035 um2 | 238.356 x 159.57 um (38,034 um2), 1.50, 53.8% at floorplan | R11 sign-off `goals`, `scripts/floorplan_check` | met |
| Scan | 16 chains shifted end to end | 16 of 16, 883 or 884 flops | `scripts/scan_flush`, R11 | met |
| Four-state reset | control outputs known | 3 of 3 known from 15 ns after release | `scripts/reset_xcheck` | met |
| Hand-off views | written and read back | PASS: LEF pins equal the database's, Liberty arcs within 0.001 ps of `report_checks` (R10), SDC in bare `sta` | `make views`, R11 | met |

## Release 1.0

Release 1.0 was not made. It needs one clean rebuild with SIGNOFF PASS under
`signoff run signoff/gavia_ccm.toml --release`, and neither R11 nor R12 got
there. The views, the integration notes (`doc/integration.rst`, with R10's
figures) and the scripts that a release would ship are in place and were run
on R11 (`make views`: PASS).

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
GDS, the timing ECO stage and the hand-off views; the warp stage spread (R11,
R12); the hold buffers counted by class and the largest class, the scan
hops, cut from 12,190 to 4,063 buffers at its cause (a 20 ps margin on every
endpoint, and chains that entered gated registers from plain ones).

Open:
- The hold miss of R12 on the port path of chain 10 (-3.6 ps at FF). A hold
  step in the ECO stage crashed OpenROAD (segmentation fault) and was taken
  out, so no scripted fix stands.
- The sign-off `rtl` check on R11's final netlist, whose registers it could
  not pair with the RTL; it passes R10's. `scripts/rtl_cosim` passes on R11.
  R12 did not reach the check.
- No release run, no `v1.0` tag. `doc/integration.rst` still gives R10's
  figures.
- `signoff/pending` is empty, since the stage spread passes.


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
`build/gavia_ccm/`. The flow takes about 95 minutes on 8 cores and 32 GB, the
sign-off run about 17.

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
