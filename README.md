# Gavia-CCM

Gavia-CCM is the cross-camera consistency monitor of a four-camera
surround-view ISP. For each camera overlap it loads a 128 x 64 window of one
camera's pyramid luma and a 64 x 32 check tile of its neighbour, maps every
check pixel through the overlap's homography with two warp lanes, correlates
luma and gradient of both views over 8 x 8 blocks and sends one 32-bit record
per tile to the safety manager. Frame signatures flag frozen feeds. The block
is hardened flat in ASAP7 as `gavia_ccm` at 941 ps, with ten
`fakeram_256x64` SRAMs.

![Floorplan, run R18](doc/img/layout.png)

The picture shows the final GDS of run R18, the release 1.2 build, drawn by
`scripts/layout_picture.py`: the ten SRAMs (red) in rows along the north and
south edges, source bank pairs facing across their pin channels and a
reference bank at the east end of each row, the placed standard cells (blue,
without fill and decaps) and the signal pins (black ticks), input on the west,
records and register port on the east and scan on the south.

**Status: signed off.** Release 1.2 is run R18: a clean clone of commit
8515e98 (tag `v1.2`) with an empty build folder, built and signed off by
`make -k -j3 signoff SIGNOFF_ARGS=--record` in one uninterrupted run of 87
minutes (`runs/r18_release.rst`). Its verdict is SIGNOFF PASS (28 passed,
`lock` 3 of 3), every project check passes, and `signoff run
signoff/gavia_ccm.toml --release` on the same database gives SIGNOFF PASS
(29 passed, `record` 22 of 22 equal to `runs/signoff.csv`). There is no
pending item (`signoff/pending` does not exist).

## Targets and results

All figures come from run R18 at commit 8515e98 (`runs/r18_release.rst`;
`runs/signoff.csv` is the file that run wrote). Timing is from sign-off's own extraction at SS
(0.63 V, 100 C), TT and FF, with 5% OCV and 28 ps setup uncertainty.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 28 passed (record run), 29 passed (`--release`) | R18 sign-off | met |
| Core clock, func mode | 941 ps, slack >= 0 at SS, TT, FF | setup +12.9 / +140.2 / +186.9 ps, hold +28.0 / +14.3 / +5.4 ps (SS / TT / FF), TNS 0 | R18 sign-off | met |
| Shift mode, 10 ns | slack >= 0 | setup +4,712.7 / +4,812.2 / +4,865.2 ps, hold +4.3 / +2.3 / +3.8 ps, TNS 0 | R18 sign-off | met |
| RTL against final netlist | equal | sign-off `rtl` PASS: 14,504 of 14,721 next states proved, 217 (frame signature and CRC) on 64 random runs of 20,000 cycles, 0 differences; `equiv` to the synthesized netlist 14,161 of 14,161; `scripts/rtl_cosim` 200,000 cycles, 1,724,960 output bits equal | R18 | met |
| Slew, capacitance | 320 ps, Liberty | 275.2 ps worst (FF); 11.9 fF (FF) | R18 sign-off | met |
| Sustained tile interval | 1,300 cycles | 1,277 cycles (`bench_tile_cycles`) | bench `workload` | met |
| Bench and gate simulation | all pass | 16 of 16 bench items; 24 of 24 gate-simulation items | R18 sign-off | met |
| Coverage | 90% of lines and branches | 99.77% of lines, 99.55% of branches | R18 sign-off | met |
| Mutants | 85% and 70% | 100% and 100% | R18 sign-off | met |
| Cells | about 49,000 estimated; sign-off size setting 98,000 | 88,296 synthesized (14,240 flops), 80,077 logic cells, 87,055 placed, 13,032.6 um2 of cells | R18 sign-off | met (size check) |
| Warp stage spread | 141 ps | 117.0 ps (W3 599.2 to W5 716.3 ps) | `scripts/stage_spread`, R18 | met |
| Hold buffers | at most 2,000, at most 800 on scan hops (release 1.2 goal) | 995 on the final database (935 after the tree, 60 after global route, none from the ECO stage), 326 on scan hops; R16: 5,089 and 4,106 | `scripts/hold_buffers`, R18 | met |
| Clock insertion delay | 350 ps at SS and FF | `core_clk` SS 209.2 to 317.9 ps, FF 133.9 to 206.4 ps; `cfg_clk` SS 289.0 to 331.9 ps, FF 169.0 to 194.5 ps | `scripts/insertion_delay`, views, R18 | met |
| Port skew, clock slew | 47.1 ps, 60 ps | 30.6 ps, 37.0 ps | R18 sign-off | met |
| Static IR drop | 3% per rail at 1.5 mW a macro | VDD 1.73% (12.1 mV), VSS 1.47% (10.3 mV) | R18 sign-off | met |
| Power at the workload | below R16's 84.3 mW (release 1.2 goal) | 83.56 mW at TT, of which 45.1 mW SRAMs, 12.3 mW clock, 1.5 mW leakage; hold buffers 0.189 mW (0.23%; R16 0.449 mW) | R18 sign-off, `scripts/hold_power` | met |
| DRC, LVS, routing | clean | 0 judged DRC markers (258 rules), LVS clean, 0 router violations, 486,399 um | R18 sign-off | met |
| Warp latency | fixed, W0 to correlator <= 17 | 4 cycles from issue for every pixel, 14 from W0 | `scripts/warp_latency`, R18 | met |
| Warp-lane register fanout | 24 loads | none over 24 of 3,904 registers | `scripts/fanout_check`, R18 | met |
| SLVT share | 35% | 18.2% placed, 19.3% final | `scripts/slvt_check`, R18 | met |
| Outline | die of RTL freeze, 38,035 um2 | 238.356 x 159.57 um (38,034 um2), 1.50, 53.5% at floorplan | R18 sign-off `goals`, `scripts/floorplan_check` | met |
| Scan | 16 chains shifted end to end | 16 of 16, 885 or 886 flops; 13,156 of 14,145 hops on one clock leaf | `scripts/scan_flush`, R18 | met |
| Four-state reset | control outputs known | 3 of 3 known from 15 ns after release | `scripts/reset_xcheck`, R18 | met |
| Hand-off views | written and read back | PASS: LEF pins within 1 nm of the database, SS Liberty arcs within 0.001 ps of `report_checks`, SDC in bare `sta` | `make views`, R18 | met |

## Release 1.2

Release 1.2 is run R18 (`runs/r18_release.rst`), signed off: SIGNOFF PASS in
the record run and in the `--release` run, every project check PASS, all
from one clean build of commit 8515e98, tagged `v1.2`. The commits after it
add only run records, documents and the layout picture. Tag `v1.1` stays on
609fff2.

Changed since 1.1 (flow and constraints only; RTL and bench unchanged):

- Hold margins by endpoint class from measured drift. `scripts/hold_drift`
  compares every endpoint's hold slack at FF under the tree stage's and the
  global route's estimates with sign-off's extraction (run R17, on R16's
  databases). The margins are the global route's worst loss or its 99.9th
  percentile loss plus 2 ps: registers 10 ps, crossing 13 (was 20), SRAM
  inputs 15 (was 20), chain heads 33 (was 40), ports 10 (was 20). R18's own
  drift stayed inside every one (the crossing by 0.5 ps).
- Scan chains stitched again by clock leaf once the tree is built
  (`flow/scan_chains.tcl`): 13,156 of 14,145 hops launch and capture on one
  clock net (R16: 5,251), and the step from one leaf to the next prefers a
  leaf clocked no later.
- Hold buffers 5,089 -> 995 (scan hops 4,106 -> 326), placed cells 91,250 ->
  87,055, power 84.33 -> 83.56 mW, wire 504,689 -> 486,399 um, stage spread
  128.7 -> 117.0 ps. The thinnest hold margin is now +2.3 ps (shift, TT, the
  register-port crossing), against +4.3 ps in R16.
- `make signoff` also runs `scripts/hold_power` (the hold buffers' power
  share) and `scripts/hold_drift`; reports give build paths relative to the
  checkout.

Delivered, all from `make signoff` (views in `build/gavia_ccm/views/`): the
same set as release 1.1 below, rebuilt by R18.

Open in 1.2: see "What is closed and what is open".

## Release 1.1

Release 1.1 is run R16 (`runs/r16_release.rst`), signed off: SIGNOFF PASS in
the record run and in the `--release` run, every project check PASS. The
tag `v1.1` marks commit 609fff2, from which R16's ECO stage, sign-off,
checks and views were built; its synthesis, floorplan, placement, tree and
routing were built in the same clean clone from commit 89ef0c5, and no
commit in between changes their inputs. The commits after 609fff2 add only
run records, documents and the layout picture.

Changed since 1.0:

- Synthesis keeps every register apart under its RTL name
  (`flow/synth_canonicalize.tcl`: `keep` on each register cell, no fsm
  recoding). Run R14 found that sign-off's `rtl` check failed only after the
  tree stage's timing repair, through its search for the partners of merged
  and recoded registers; with names kept it pairs every register by name and
  passes. 91 flops more, 845 cells fewer; the warp stage spread grew from
  84.4 to 128.7 ps (W5, limit 141).
- The ECO stage's hold step is off by default (`ECO_HOLD ?= 0`): on R16 its
  detailed route stopped four times (DRT-1231 on one scan flop's SI pin),
  and sign-off passes hold without it. The threshold swaps follow the hold
  step when it is on, and need no routing.
- The flow's make runs serially under any `-j`, so the release command
  `make -k -j3 signoff SIGNOFF_ARGS=--record` builds from a clean checkout.
- `scripts/hold_buffers` counts the final database, with the ECO stage's
  buffers and hold delay cells in a column of their own.
- `signoff/layout.toml` takes the database as a variable
  (`-D database=placed.odb`) for single checks on earlier stages.

Delivered, all from `make signoff` (views in `build/gavia_ccm/views/`):

- `gavia_ccm.gds`, the block's GDS (the SRAMs are empty cells there, since the
  kit has no layout for `fakeram_256x64`);
- `gavia_ccm.lef`, the abstract: outline, 225 signal pins on the die edge, the
  M9 supply straps as pins, M1 to M7 obstructed with pin access kept;
- `gavia_ccm.v`, the netlist with scan (14,161 scan flops); `gavia_ccm.spef`,
  one SPEF for every corner (the kit has one set of extraction rules);
- `gavia_ccm_ss.lib`, `gavia_ccm_tt.lib`, `gavia_ccm_ff.lib`, each written in
  a session with one corner loaded and without port drivers;
- `gavia_ccm_func.sdc` and `gavia_ccm_shift.sdc`, the signed-off modes with
  the port delays resolved to numbers;
- `gavia_ccm_insertion.txt`, the clock insertion delay at SS and FF;
- the integration notes, `doc/integration.rst`.

Release 1.0 (run R13, tag `v1.0`) was not signed off: `rtl` stood open.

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
GDS, the timing ECO stage (threshold swaps), and the hand-off views; the
warp stage spread (R11 to R13); the hold buffers, counted by class, with the
largest class, the scan hops, cut from 12,190 to 4,082 buffers at its cause
(a 20 ps margin on every endpoint, and chains that entered gated registers
from plain ones); R12's hold miss at the chain heads, cured at its cause by a
larger margin on the sixteen chain heads; the `rtl` sign-off check (R14,
R16), by register names kept through synthesis.

Closed in release 1.2: the hold buffering (5,089 -> 995) by margins
measured per endpoint class and chains stitched by clock leaf, with power
below release 1.1's.

Open:
- The ECO stage's hold step: its detailed route stopped on R16 (DRT-1231),
  so it is off. Hold is repaired before detailed routing with the measured
  margins instead, and sign-off meets it without the step (+2.3 ps in
  shift at TT on the register-port crossing, the thinnest margin of the
  block). Why the router loses that pin's access point was not found.
- The crossing class's margin (13 ps) came within 0.5 ps of its drift on
  R18 (12.5 ps); one more placement sample could need 1 or 2 ps more there.
- The SRAM model is typical only, so paths through the SRAMs, their power and
  the IR drop rest on an estimate (`doc/integration.rst`, section 7).
- Sign-off's `slack` check cannot run on a global-route database ("extraction
  found no routed net"), so flow changes are judged there with the project's
  estimates (`scripts/hold_buffers`, `scripts/hold_drift`) only.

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
| `scripts/hold_drift` | hold slack drift at FF per endpoint class, tree and global-route estimates against sign-off's extraction (a table, no limit) | a missing database, a table line with one field |
| `scripts/hold_power` | the hold buffers' power at the workload and share of sign-off's total (no limit) | a run folder without the per-instance power table |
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

    make -k -j3 signoff SIGNOFF_ARGS=--record

(the release command: run R18 is exactly this, in a clean clone with an
empty build folder). The flow's own make runs serially under any `-j`, one
stage goal a call, so `-j3` only lets the sign-off run, the project checks
and the views run side by side once the layout is built.

which runs synthesis, floorplan, placement, clock tree, routing, the GDS of
the routed block, the timing ECO stage (`flow/eco.tcl`) and its GDS, then
`signoff run signoff/gavia_ccm.toml` in both modes at SS, TT and FF, the
project's checks on the placed and final databases, and the hand-off views.
The release bars are applied by `signoff run signoff/gavia_ccm.toml --release`
in a run of its own. Stage targets are `synth`, `floorplan`, `place`, `cts`,
`route`, `gds` and `views`. Each stage saves its database under
`build/gavia_ccm/`. The whole command takes about 90 minutes on 8 cores,
with 32 GB at the peak of detailed routing (R18: 87 minutes from an empty
build folder to the last check, of which 33 in detailed routing and about
25 for the sign-off run, checks and views).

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
| `signoff/` | sign-off configuration and locked limits (no pending item) |
| `runs/` | run table, run records, report excerpts and the sign-off record (`signoff.csv`) |
