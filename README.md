# Gavia-CCM

Gavia-CCM is the cross-camera consistency monitor of a four-camera
surround-view ISP. For each camera overlap it loads a 128 x 64 window of one
camera's pyramid luma and a 64 x 32 check tile of its neighbour, maps every
check pixel through the overlap's homography with two warp lanes, correlates
luma and gradient of both views over 8 x 8 blocks and sends one 32-bit record
per tile to the safety manager. Frame signatures flag frozen feeds. The block
is hardened flat in ASAP7 as `gavia_ccm` at 941 ps, with ten
`fakeram_256x64` SRAMs.

![Floorplan, run R24](doc/img/layout.png)

The picture shows the final GDS of release 1.4's changed database (run
R24), drawn by `scripts/layout_picture.py`: the ten SRAMs (red) in rows
along the north and south edges, source bank pairs facing across their pin
channels and a reference bank at the east end of each row, the placed
standard cells (blue, without fill and decaps), the 80 spare-cell clusters
(squares, drawn larger than they are; orange where the low-coverage change
used spares, green where all are free) and the signal pins (black ticks),
input on the west, records and register port on the east and scan on the
south.

**Status: signed off, one project target open.** Release 1.4 is run R24: a clean clone of commit
b6c82e8 (tag `v1.4`) with an empty build folder and an empty HOME, built and
signed off by `make -k -j5 signoff release` in one uninterrupted run
(`runs/r24_release.rst`). It rebuilt release 1.3's base, equal to release
1.3's final database (`scripts/base_digest`), and made record bit 2 (low
coverage) on it in metal only, from the spares. The base's sign-off gives
SIGNOFF PASS (29 passed, `record` equal to release 1.3's rows) and the
change's SIGNOFF PASS (29 passed); `--release` gives SIGNOFF PASS on both (29 and 30 passed, `record` 22 of 22 each). One project
check is open: `scripts/eco_hold` finds the worst hold of the base's
endpoints 0.2 to 0.6 ps below release 1.3's at SS and at TT in the shift
mode (at FF, which binds hold, 0.2 ps better), listed in `signoff/pending`;
in the release run it did not run at all, through a wrong argument in the
Makefile, corrected since.

## Targets and results

All figures come from run R24 at commit b6c82e8 (`runs/r24_release.rst`;
`runs/signoff.csv` is the file that run wrote for the change, and the
base's rows are release 1.3's, which R24's base equalled). Timing is from
sign-off's own extraction at SS (0.63 V, 100 C), TT and FF, with 5% OCV and
28 ps setup uncertainty. Where the change differs from the base, both are
given (base, then change).

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, both configurations | base: SIGNOFF PASS, 29 passed; change: SIGNOFF PASS, 29 passed; `--release`: SIGNOFF PASS on both (29 and 30 passed) | R24 sign-off | met |
| Core clock, func mode | 941 ps, slack >= 0 at SS, TT, FF | base setup +11.4 / +148.1 / +213.9 ps, hold +26.0 / +13.6 / +1.5 ps; change setup +11.4 / +144.9 / +213.2 ps, hold +25.8 / +13.8 / +1.7 ps (SS / TT / FF), TNS 0 | R24 sign-off | met |
| Shift mode, 10 ns | slack >= 0 | base setup +4,688.4 / +4,796.5 / +4,854.1 ps, hold +9.2 / +8.5 / +1.5 ps; change hold +8.6 / +8.1 / +1.7 ps, TNS 0 | R24 sign-off | met |
| The change's own paths | slack >= 0, slew and capacitance within limits | setup +167.2 / +246.5 / +288.9 ps, hold +40.4 / +23.4 / +14.4 ps through the 39 used spares; worst slew 270.4 ps at SS (a base pin), no pin over | `scripts/eco_paths`, R24 sign-off | met |
| Base endpoints' hold after the change | no worse than release 1.3's | FF +1.7 ps (was +1.5); SS func +25.8 (+26.0), shift SS +8.6 (+9.2), shift TT +8.1 (+8.5) ps; no endpoint worse by more than 1 ps | `scripts/eco_hold`, by hand on R24's sign-off folders | open (`signoff/pending`) |
| Metal only | no cell added, removed, moved or resized beyond the renamed spares; base layers, pins, outline as 1.3 | `frozen` 3 of 3 (0 changes); the stage's own check of every cell; base digest equal (219,128 cells, 22 base layers) | R24 | met |
| RTL against final netlist | equal | base `rtl` 14,574 of 14,795 next states proved, change 14,579 of 14,793, the rest on 64 random runs with 0 differences; `equiv` 14,235 of 14,235 and 14,238 of 14,238; `scripts/rtl_cosim` 200,000 cycles, 1,724,960 output bits equal on each | R24 | met |
| Sustained tile interval | 1,300 cycles | 1,280 cycles at full input rate, set by the input, since a tile is 1,280 beats and at most one is taken a cycle (specification 6.6). The bench's mean gaps between records are 1,277 (`bench_tile_cycles`, `workload` run) to 1,286 (alternate rows), on both | specification 6.6, bench `workload` and `lanes` | met |
| Bench and gate simulation | all pass | 16 of 16 bench items and all gate-simulation items on each; the change's bench is revision 1.4's, with its regenerated cases | R24 sign-off | met |
| Coverage | 90% of lines and branches | base 99.77% / 99.55%, change 99.77% / 99.56% | R24 sign-off | met |
| Mutants | 85% and 70% | 100% and 100% on each | R24 sign-off | met |
| Cells | about 49,000 estimated; sign-off size setting 98,000 | 88,296 synthesized (change 88,420), 80,077 logic cells, 88,371 placed (1,200 of them spares, 39 used by the change), 13,190.8 um2 of cells | R24 sign-off | met (size check) |
| Spare cells | 80 clusters of the planned content, every row point outside the pin channels within 20 um | 80 clusters, reach 19.93 um; 39 of 1,200 spares used in 6 clusters | `scripts/spare_map`, R24 | met |
| Warp stage spread | 141 ps | 123.1 ps (W12 601.9 to W5 725.0 ps), both | `scripts/stage_spread`, R24 | met |
| Hold buffers | at most 2,000, at most 800 on scan hops | 1,052, 377 on scan hops, both | `scripts/hold_buffers`, R24 | met |
| Clock insertion delay | 350 ps at SS and FF | base `core_clk` SS 211.7 to 328.0 ps, FF 135.5 to 211.0 ps; change SS 212.0 to 327.6 ps, FF 135.7 to 210.7 ps | `scripts/insertion_delay`, views, R24 | met |
| Port skew, clock slew | 47.1 ps, 60 ps | base 34.0 ps, change 33.6 ps (entry 0 of the bit-2 queue is a port register); 45.4 ps | R24 sign-off | met |
| Static IR drop | 3% per rail at 1.5 mW a macro | VDD 1.74% (12.2 mV), VSS 1.60% (11.2 mV), both | R24 sign-off | met |
| Power at the workload | below 84.3 mW | 84.01 mW at TT, both; hold buffers 0.188 mW | R24 sign-off, `scripts/hold_power` | met |
| DRC, LVS, routing | clean | 0 judged DRC markers (258 rules), LVS clean, 0 router violations, both; wire 491,363 um and 491,812 um | R24 sign-off | met |
| Warp latency | from coordinate issue to interpolated pixel at the correlator, fixed, at most 17 cycles | 4 cycles from coordinate issue; W0 to correlator 14 cycles without waits, up to 19 with them; both | `scripts/warp_latency`, R24 | met |
| Warp-lane register fanout | 24 loads | none over 24 of 3,904 registers, both | `scripts/fanout_check`, R24 | met |
| SLVT share | 35% | 18.1% placed, 19.1% final, both | `scripts/slvt_check`, R24 | met |
| Outline | die of RTL freeze, 38,035 um2 | 238.356 x 159.57 um (38,034 um2), 1.50, 53.5% at floorplan, both | R24 sign-off `goals`, `scripts/floorplan_check` | met |
| Scan | 16 chains shifted end to end | 16 of 16, 895 or 896 flops, both (the used spare flops still shift) | `scripts/scan_flush`, R24 | met |
| Four-state reset | control outputs known | 3 of 3 known from 15 ns after release, RTL of 1.3 and of 1.4 | `scripts/reset_xcheck`, R24 | met |
| Hand-off views | written and read back | PASS for both (`build/gavia_ccm/views/`, 1.4 in `build/gavia_ccm/eco_low_coverage/views/`) | `make views`, R24 | met |

## Release 1.4

Release 1.4 is run R24 (`runs/r24_release.rst`): release 1.3's base, rebuilt
from its frozen RTL and scripts and found equal to release 1.3's final
database, with record bit 2 (low coverage) made in metal only from the
spares. Tag `v1.4` is commit b6c82e8; `v1.3` stays on 21421ef (not rebuilt
from its tag in this release; R24's base, built from b6c82e8, equals it). Later commits hold the run's records, the corrected `eco_hold`
argument and documents.

What changed for the top owner (`doc/integration.rst`, section 9):

- `rec_data[2]` and LAST_RECORD bit 2 carry low coverage: 1 when a block of
  the tile had fewer valid pixels than MIN_VALID, 0 for an abandoned tile
  (record format revision 1.4, `doc/spec.rst` section 10 and
  `doc/interface.rst`). Bits 1:0 stay 0.
- Pins, outline, LEF and power grid are release 1.3's (`frozen`, base
  digest). The views of 1.4 come from the changed database.

How it was made:

- `eco/low_coverage.patch` (RTL), `eco/low_coverage_bench.patch` (model,
  cases and bench of revision 1.4) and `eco/low_coverage.tcl` (the database
  patch), applied by make to a copy; the base's `rtl/`, `model/`, `tb/` and
  `tests/cases/` stay at 1.3, and the base's sign-off checks 1.3.
- The third attempt (runs R23, R24): bit 2 has a queue of its own whose
  free entries follow the flag, so that `rec_ready` reaches the new flops
  through the base's `send` gate, one spare buffer, a NOR2 and an AOI21,
  and no base strobe of the queue is loaded. Each entry is one cone in one
  cluster; 39 spares in 6 clusters, 61 nets routed again.
- `make signoff release` builds and signs off both; the base's sign-off and
  heavy checks wait for the change's route, and the base is signed off
  without `--record` so that `record` compares it with release 1.3's rows.
- New checks: `scripts/base_digest` (base against release 1.3),
  `scripts/eco_hold` (the base's endpoints' hold after the change), the spare
  map's used spares, the floorplan check on a routed database.
- CI prints the goals that `make test` ran, passed and failed, and runs its
  independent goals side by side (1,126 s from a clean clone).

Delivered, all from `make signoff release`: release 1.3's views of the base
(`build/gavia_ccm/views/`) and release 1.4's views of the changed database
(`build/gavia_ccm/eco_low_coverage/views/`): GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF, SDC by mode, insertion delay.

Open in 1.4: see "What is closed and what is open".

## Release 1.3

Release 1.3 is run R19 (`runs/r19_release.rst`), signed off: SIGNOFF PASS in
the record run and in the `--release` run, every project check PASS, all
from one clean build of commit 21421ef, tagged `v1.3`. `v1.2` stays on
8515e98. The commits after 21421ef add the metal-only stage's route fix and
path report, the ECO trial, run records, documents and the layout picture.
Of the base flow they touch only `flow/eco.tcl` inside its hold step, which
the release leaves off (`ECO_HOLD=0`), comments, and the timing ECO stage's
prerequisites in the Makefile, so `make` builds the same base from the
final commit.

Changed since 1.2 (flow, constraints and checks; RTL and bench unchanged):

- Spare cells: 80 clusters of 15 cells (two SDFHx1 flops, two INVx1, two
  BUFx2, two NAND2, two NOR2, AOI21, OAI21, XNOR2, tie-high, tie-low) on a
  grid derived from the SRAM rows (`flow/spares.tcl`, specification section
  15.7), inputs tied, outputs open, logic spares dont_touch, flops on the
  ungated `core_clk` tree and in the scan chains. `scripts/spare_map` checks
  count, content, ties and the 20 um reach on the final database.
- A metal-only ECO stage (`make eco`, `make eco-signoff`, `flow/eco_metal.tcl`,
  `doc/integration.rst` section 8), tried on record bit 2 in run R20.
- The ECO stages' detailed route takes the wire off a net whose pin the
  router finds without access point (DRT-1231) and routes again
  (`flow/eco_route.tcl`).
- The register-port crossing's hold margin is 15 ps, the larger of what
  R16's and R18's drift give (was 13).

The metal-only stage was tried on record bit 2 (low coverage), the change
planned for release 1.4, in run R20 (`runs/r20_eco_trial.rst`): 6 spare
flops and 26 spare gates from 8 clusters, at most 25.1 um from the logic
they join, 56 nets routed again, no cell added, moved or resized. `equiv`
(against the resynthesized netlist), `rtl` (against the patched RTL),
`frozen` (base layers, pins, outline), `routing`, `lvs` and `drc` pass.
`slack` fails setup at SS by 121.6 ps and `electrical` a slew by 2.2 ps:
the patch tapped a weak driver on the `rec_ready` path with spares 15 to
21 um away. A second attempt (R22: entry 3 and 2 first beside that driver,
`send` through one spare buffer) brought setup to -3.0 ps at SS (7 base
endpoints on rec_ready) with `equiv` and `frozen` passing, but the slew miss
grew to 348.6 ps on the flag's long net; no third attempt was made. The timing ECO's hold step ran once on the
release base (run R21): 5 buffers, its route ended with no violation,
`slack` and `routing` pass, and the thinnest hold rose to +6.5 ps; the
release keeps it off, since sign-off meets hold without it.

Delivered, all from `make signoff` (views in `build/gavia_ccm/views/`): the
same set as release 1.1 below, rebuilt by R19, with the spare map in
`doc/integration.rst`.

Open in 1.3: see "What is closed and what is open".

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

Closed in release 1.3: spare cells in the base (80 clusters, reach 19.93 um)
and the crossing class's margin set from two samples.

Closed in release 1.4: record bit 2 as a metal-only change from the spares,
signed off on both configurations; its timing misses of R20 and R22 closed
by the third attempt; the base shown equal to release 1.3's; CI within 20
minutes.

Open:
- `scripts/eco_hold`: after the change, the base's worst hold is 0.2 to
  0.6 ps below release 1.3's at SS (both modes) and at TT in the shift mode,
  on a crossing into `u_cfg_bridge/reg_rdata[7]` whose launch clock trunk's
  extracted load fell by 0.42 fF, although no clock net was routed again.
  At FF it is 0.2 ps better. In the release run the script did not run (a
  wrong argument in the Makefile, corrected after the run), so its figures
  come from running it by hand on that run's sign-off folders.
- The change costs its own `rec_ready` path 8.7 ps (+23.1 to +14.4 ps at
  SS), through a 32 um tap on a flop's QN; the block's worst setup is
  unchanged.
- The thinnest hold is +1.5 ps at FF in the base (+1.7 after the change), on
  the scan hop out of `spare_c70_ff1` over SRAM bank 0, which drifted
  24.7 ps from the global route's estimate. It and the seven clusters with no
  logic within 20 um are in the specification's list of changes for the
  next base (section 15.8).
- The spare reach has 0.07 um to spare (19.93 um, limit 20).
- DRT-1231 did not recur in R20 to R24, so the retry in
  `flow/eco_route.tcl` has not acted yet.
- Why R18's route took 33 minutes against R19's and R24's 45 to 49 for the
  same kind of work is not settled: R24 repeated R19's route pass for pass,
  and R18's logs are gone (`runs/r24_release.rst`, section 6).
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
| `scripts/floorplan_check` | utilization, outline, macro rows and orientation, keep-outs, pin sides, layers (a routed database's signal layers from its DEF), scan chains | an SRAM turned to R180 in a copy of R06, an M8 segment on a signal net of the changed database (`tests/cases/floorplan_check/run`) |
| `scripts/fanout_check` | warp-lane register loads, limit 24 | R03 and R04 (queue_valid with 86 loads) |
| `scripts/slvt_check` | SLVT share, limit 35% | a copy of R06 with half the cells swapped to SLVT (58.7%) |
| `scripts/stage_spread` | each warp stage's longest data path from the launching clock pin, extracted and with propagated clocks at SS, limit 141 ps | R10 (262.3 ps), a SPEF of another run, a database lacking the stages |
| `scripts/hold_buffers` | hold buffers by path class, with each class's worst hold before repair (a count, no limit) | a placed database without hold buffers |
| `scripts/hold_drift` | hold slack drift at FF per endpoint class, tree and global-route estimates against sign-off's extraction (a table, no limit) | a missing database, a table line with one field |
| `scripts/hold_power` | the hold buffers' and the spares' power at the workload and share of sign-off's total (no limit) | a run folder without the per-instance power table |
| `scripts/spare_map` | spare clusters against the plan: count, content, ties, dont_touch, clock, reach outside the pin channels (limit 20 um), channel rows, per-unit neighbourhood; with `--used`, a change's used spares by cluster | R19's final database without cluster 45 (`tests/cases/spare_map/run`), the changed database without cluster 45, a used list naming a missing cell, a database without spares, a wrong cluster count |
| `scripts/base_digest` | the cells (name, master, place, orientation) and the GDS base layers of a build against release 1.3's final database (`signoff/base_v1.3.digest`, from R19), base layers as `signoff`'s `[frozen]` base_layers | R19's final database with one cell a site over (`tests/cases/base_digest/run`), a digest without one layer line, an unparsed digest line |
| `scripts/eco_hold` | after a metal-only change, the worst hold of the base's own endpoints in each mode at each corner against the base's sign-off (no worse, none negative) | R22's database against R19's sign-off (shift mode at TT, +7.9 against +8.5 ps) |
| `scripts/eco_paths` | worst setup and hold at SS, TT and FF through the spares that a metal-only change used | R19's base database, which has no used spare |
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
early sign-off on the placed database, the floorplan check and the spare map
of the placed database. CI (`.ci/run`) runs it as `make -k -j3 test`: the
function sign-off (on `FUNCTION_CORES`, 4) and the reset check run beside
synthesis and placement, and the three goals on the placed database run side
by side. Each goal leaves its exit status and seconds in `build/ci/GOAL`, and
`.ci/run` counts the goals from these records; a goal without one did not
run and counts as failed. From a clean clone CI took 1,126 s, with an
8-thread routing job beside it for the first 14 minutes (load average 6 to
17, median 13), against 1,586 s for the goals one after the other with the
same job beside them for the last 16 minutes. Synthesis and placement,
1,035 s of it, are the critical path; the early sign-off adds 90 s.

The base and its metal-only change are built from a clean checkout and signed
off by the release command

    make -k -j5 signoff release

It builds release 1.3's base (synthesis, floorplan, placement, clock tree,
routing, the GDS of the routed block, the timing ECO stage `flow/eco.tcl`),
then the low-coverage change from the base's final database (`make eco`:
`eco/low_coverage.patch` and `eco/low_coverage_bench.patch` applied to a copy
of the RTL, bench and model, the copy's cases regenerated, the changed RTL
synthesized and `eco/low_coverage.tcl` run on the base's final database by
`flow/eco_metal.tcl`). The base's sign-off and its heavy checks wait for the
change's full-block route. Then `signoff run signoff/gavia_ccm.toml` judges
the base without `--record`, so that `record` compares it with release 1.3's
rows of `runs/signoff.csv`, and `signoff run signoff/gavia_ccm_eco.toml
--record` judges the change with every check. The project's checks run on
both databases (`make base-signoff`, `make eco-signoff`), `scripts/base_digest`
holds the base to release 1.3's cells and base layers, and the hand-off views
are written for both (`build/gavia_ccm/views/`,
`build/gavia_ccm/eco_low_coverage/views/`). `release` then applies the
release bars to both, side by side (`build/signoff/release/`). With `-j5` the
two sign-off runs and three checks run at once once both layouts are built. The flow's own
make runs serially under any `-j`, one stage goal a call. Stage targets are
`synth`, `floorplan`, `place`, `cts`, `route`, `gds`, `eco` and `views`. Each
stage saves its database under `build/gavia_ccm/`. The flow runs on 8 threads
(`NUM_CORES`). Run R24 took 196 minutes on a machine with 15 cores and
47 GB: the base's final database after 109, the change's after 142, both
sign-offs after 170 and both release verdicts after 196; the largest
resident set was 35.0 GB, the change's detailed router. A detailed route holds about 34 GB at its peak, so a machine
with less than about 40 GB cannot run one beside another detailed route or a
sign-off run.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, unit contracts, integration notes, design review |
| `rtl/` | SystemVerilog of every unit, one module per file |
| `sim/` | behavioural model of the SRAM for simulation |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench |
| `constraints/` | SDC by mode, and the flow's set with `scan_en` free, the warp stage bound and hold margins by class |
| `flow/` | ORFS configuration, floorplan, power, scan, spare cells, clock tree, ECO stages and view scripts |
| `eco/` | metal-only changes: the RTL patch and the database patch of each, and the bench patch of `low_coverage` (record bit 2) |
| `scripts/` | the project's own checks, the size table, the pin table of the integration notes and the layout picture |
| `signoff/` | sign-off configuration and locked limits (no pending item) |
| `runs/` | run table, run records, report excerpts and the sign-off record (`signoff.csv`) |
