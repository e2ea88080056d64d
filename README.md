# Gavia-CCM

Gavia-CCM is the cross-camera consistency monitor of a four-camera
surround-view ISP. For each camera overlap it loads a 128 x 64 window of one
camera's pyramid luma and a 64 x 32 check tile of its neighbour, maps every
check pixel through the overlap's homography with two warp lanes, correlates
luma and gradient of both views over 8 x 8 blocks and sends one 32-bit record
per tile to the safety manager. Frame signatures flag frozen feeds. The block
is hardened flat in ASAP7 as `gavia_ccm` at 941 ps, with ten
`fakeram_256x64` SRAMs.

![Floorplan, run R27](doc/img/layout.png)

The picture shows the final GDS of release 1.5.1 (run R27), drawn by
`scripts/layout_picture.py`: the ten SRAMs (red) in rows along the north and
south edges, source bank pairs facing across their pin channels and a
reference bank at the east end of each row, the placed standard cells (blue,
without fill and decaps), the 80 spare-cell clusters (green squares, drawn
larger than they are) and the signal pins (black ticks), input on the west,
records and register port on the east and scan on the south.

**Status: signed off and released (SIGNOFF PASS, and SIGNOFF PASS at the
release bars).** Release 1.5.1 is run R27 (`runs/r27_release.rst`): a clean
clone with an empty build folder and an empty HOME, built by
`make -k -j5 signoff release` from RTL through sign-off to the release
verdict in one run of 4 hours 41 minutes. It is release 1.5's base, with one change in
the ECO stage: after its slew repair the threshold swaps judge with the
routed block's extraction again (`flow/eco.tcl`), so they swapped 34 cells
to SLVT where R26's swapped one, and the worst setup at SS rose from
+4.1 ps to +10.3 ps. The clone started at commit 1c4084a and was
fast-forwarded to commit a8fd60a (tag `v1.5.1`) before its ECO stage
began; those commits change only the ECO stage's script, the records and
the documents, which no earlier stage reads. Its synthesis netlist and
routed database equal R25's but for the clone's folder name. Release 1.5
(runs R25 and R26, tag `v1.5`, `runs/r25_release.rst`) has SIGNOFF PASS
too, and its release verdict, run by hand on R26's build, SIGNOFF PASS.

## Targets and results

All figures come from run R27 at commit a8fd60a (tag `v1.5.1`,
`runs/r27_release.rst`), and `runs/signoff.csv` is the file that R27
wrote. Timing is from sign-off's own
extraction at SS (0.63 V, 100 C), TT and FF, with 5% OCV and 28 ps setup
uncertainty.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 passed (`lock` 3 of 3, `record` written); release verdict SIGNOFF PASS, 29 passed (`record` 22 of 22) | R27 sign-off and release verdict | met |
| Core clock, func mode | 941 ps, slack >= 0 at SS, TT, FF | setup +10.3 / +139.3 / +186.7 ps, hold +27.5 / +14.5 / +6.4 ps (SS / TT / FF), TNS 0 | R27 sign-off | met |
| Shift mode, 10 ns | slack >= 0 | setup +4,687.6 / +4,797.1 / +4,855.4 ps, hold +10.4 / +9.8 / +6.4 ps, TNS 0 | R27 sign-off | met |
| Slew, capacitance | within the Liberty limits | no pin over at any corner in either mode, after the ECO stage's 3 buffers, on two scan-enable nets and the record queue's `rec_ready` select (R25: 109 SE pins over, 0.59 ns against 0.32 ns) | R27 sign-off `electrical` | met |
| RTL against final netlist | equal | `rtl` 14,539 of 14,802 next states proved, 67 of 67 outputs, the rest on 64 random runs with 0 differences; `equiv` 14,247 of 14,247; `scripts/rtl_cosim` 200,000 cycles, 1,724,960 output bits equal | R27 | met |
| Register-port crossing | interface sections 4.1, 5 and 6 under either reset | `reg_core_reset` and `reg_cfg_reset` pass, and each failed on the earlier bridge | bench | met |
| Sustained tile interval | 1,300 cycles | 1,280 cycles at full input rate, set by the input, since a tile is 1,280 beats and at most one is taken a cycle (specification 6.6). The bench's mean gaps between records are 1,277 (`bench_tile_cycles`, `workload` run) to 1,286 (alternate rows) | specification 6.6, bench `workload` and `lanes` | met |
| Bench and gate simulation | all pass | 12 of 12 bench runs (16 items) and 24 of 24 gate-simulation items on the synthesized and final netlists | R27 sign-off | met |
| Coverage | 90% of lines and branches | 99.77% / 99.56% | R27 sign-off | met |
| Mutants | 85% and 70% | 100% (30 of 30) and 100% (20 of 20) | R27 sign-off | met |
| Cells | about 49,000 estimated; sign-off size setting 98,000 | 87,872 synthesized, 79,729 logic cells by the size check (buffers and ties aside), 13,188.1 um2 of cells | R27 sign-off | met (size check) |
| Spare cells | 80 clusters of the planned content, every row point outside the pin channels within 20 um | 80 clusters, reach 19.81 um, none used | `scripts/spare_map`, R27 | met |
| Warp stage spread | 141 ps | 132.7 ps (W9 549.7 to W0 682.4 ps) | `scripts/stage_spread`, R27 | met |
| Hold buffers | at most 2,000, at most 800 on scan hops | 982, 418 on scan hops | `scripts/hold_buffers`, R27 | met |
| Clock insertion delay | 350 ps at SS and FF | `core_clk` SS 215.1 to 319.9 ps, FF 137.5 to 207.2 ps | `scripts/insertion_delay`, views, R27 | met |
| Port skew, clock slew | 47.1 ps, 60 ps | 31.6 ps (`core_clk`, SS), 1.8 ps (`cfg_clk`); clock slew 37.0 ps | R27 sign-off `clocks` | met |
| Static IR drop | 3% per rail at 1.5 mW a macro | VDD 1.83% (12.8 mV), VSS 1.44% (10.1 mV) | R27 sign-off | met |
| Power at the workload | below 84.3 mW (release 1.1's, a project target) | 84.08 mW at TT (84.083); hold buffers 0.118 mW (0.14%) | R27 sign-off, `scripts/hold_power` | met |
| DRC, LVS, routing | clean | 0 judged DRC markers (258 rules), LVS clean (no device extraction in the kit), 0 router violations; wire 496,111 um | R27 sign-off | met |
| Warp latency | from coordinate issue to interpolated pixel at the correlator, fixed, at most 17 cycles | 4 cycles from coordinate issue; W0 to correlator 14 cycles without waits, up to 19 with them | `scripts/warp_latency`, R27 | met |
| Warp-lane register fanout | 24 loads | none over 24 of 3,904 registers | `scripts/fanout_check`, R27 | met |
| SLVT share | 35% | 16.2% placed | `scripts/slvt_check`, R27 | met |
| Outline | die of RTL freeze, 38,035 um2 | 238.356 x 159.57 um (38,034 um2), 1.50, 53.4% at floorplan | R27 sign-off `goals`, `scripts/floorplan_check` | met |
| Scan | 16 chains shifted end to end | 16 of 16, 895 or 896 flops | `scripts/scan_flush`, R27 | met |
| Four-state reset | control outputs known | 3 of 3 known from 15 ns after release | `scripts/reset_xcheck`, R27 | met |
| Hand-off views | written and read back | PASS (`build/gavia_ccm/views/`) | `make views`, R27 | met |

## Release 1.5.1

Release 1.5.1 is release 1.5's base built again in one clean run (R27),
with the ECO stage's threshold swaps judging the routed block with its
extraction after the slew repair. For the top owner (`doc/integration.rst`,
section 9):

- The RTL, constraints, outline, pins, power grid, placement and routing
  are release 1.5's: against R26's final database no cell moved, the wire
  length and via count are the same, and 33 cells have another threshold
  (31 RVT and 2 LVT cells to SLVT, same footprint and pins).
- Setup at SS is +10.3 ps (release 1.5: +4.1 ps); hold, power (84.08 mW),
  static drop, clock insertion delays and the budgets' reference registers
  are release 1.5's, and the record port's timing is within 0.3 ps of it.
- The hand-off views (`build/gavia_ccm/views/`) replace release 1.5's whole,
  since the Liberty and GDS follow the new thresholds.

How it was made:

- `flow/eco.tcl` reads the routed block's extraction back after a slew or
  hold repair, before the swaps. After `repair_design` the session had
  timed the repaired nets without their extraction, and in R26 one of them
  was the record queue's `rec_ready` select, so the swaps left those paths
  alone (`runs/r25_release.rst`, section 7).
- R27 ran the release command from a clean clone of commit 1c4084a, which
  was fast-forwarded to a8fd60a before its ECO stage began.

## Release 1.5

Release 1.5 replaces release 1.4's metal-only change with a new base built
from RTL. For the top owner (`doc/integration.rst`, section 9):

- `rec_data[2]` and LAST_RECORD bit 2 carry low coverage, as in release 1.4:
  1 when a block of the tile had fewer valid pixels than MIN_VALID, 0 for an
  abandoned tile (`doc/spec.rst` section 10, `doc/interface.rst` section 3).
  Bits 1:0 stay 0. The bit is now made by a register of the record queue in
  the base.
- The register-port front end captures no request in the `reg_ack` cycle or
  in reset, so a core reset that clears the core's acknowledge before that
  cycle no longer makes it take the completed access again and answer the
  next access with the repeat's data. Its held write flag, address and data
  are no longer cleared by the configuration reset, so the core can no
  longer perform an access that nobody made when that reset meets a request
  that its synchronizer has already taken (`doc/spec.rst` section 12.3,
  `doc/design_review.rst` section 4). A master that keeps the protocol of
  `doc/interface.rst` section 4.1 needs no change.
- Every cell is placed and every net routed anew from the unchanged flow, so
  the hand-off views (`build/gavia_ccm/views/`) replace release 1.4's whole.
  Outline, pins and power grid follow from the same scripts.

How it was made:

- `eco/low_coverage.patch` and `eco/low_coverage_bench.patch` applied to
  `rtl/`, `model/` and `tb/`, and `tests/cases/` regenerated by
  `model/gen_cases.py`.
- `rtl/ccm_cfg_bridge.sv`: capture only outside the `reg_ack` cycle and
  reset; held fields in a register of their own with no reset. The reason
  of the crossing's bound in `constraints/func.sdc` states why the fields are
  stable.
- Two bench tests, each seen to fail on the earlier bridge and to pass on
  the mended one: `reg_core_reset` (a minimum-length core reset swept in
  quarter core cycles from capture to acknowledge, against a read and a
  write, with the next access raised in the cycle after `reg_ack`) and
  `reg_cfg_reset` (a configuration reset meeting a write held over a core
  reset). They run after `core_reset` and `cfg_reset` in the same
  simulations, since sign-off allows at most 12 bench runs.
- `make signoff` signs off the base with `--record`, and `make release`
  gives its release verdict. The metal-only stage, the base digest and the
  change's checks left the build (see Release 1.4).

## Release 1.4

Release 1.4 is run R24 (`runs/r24_release.rst`): release 1.3's base,
rebuilt from its frozen RTL and scripts and found equal to release 1.3's
final database, with record bit 2 (low coverage) made in metal only from the
spares. Tag `v1.4` is commit b6c82e8, the built commit. Both configurations
were signed off (SIGNOFF PASS and `--release` SIGNOFF PASS on each); the
project check `scripts/eco_hold` stood open (the base's worst hold 0.2 to
0.6 ps below release 1.3's at SS and at TT in the shift mode).

The metal-only stage and its files run at that commit, with its Makefile,
and are kept in the tree outside this release's build, sign-off and CI:
`eco/low_coverage.patch`, `eco/low_coverage_bench.patch`,
`eco/low_coverage.tcl`, `flow/eco_metal.tcl`, `scripts/eco_design`, `scripts/eco_hold`, `scripts/eco_paths`,
`scripts/base_digest` with `signoff/base_v1.3.digest` and
`tests/cases/base_digest/run`, and `signoff/gavia_ccm_eco.toml`. Its lessons
for a later metal-only change are in `doc/integration.rst`, section 8.2.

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

Closed in release 1.5: record bit 2 in the base RTL; the register-port
crossing's two faults (design review RP-1 and RP-2), each with a bench test
seen to fail on the earlier bridge and to pass on the mended one; the gaps
and misstatements of the specification, interface and integration notes
listed for this release; R25's slew miss on a merged scan-enable net,
repaired by the ECO stage's new slew step in R26.

Closed in release 1.5.1: one clean run (R27) from an empty build folder
through the ECO stage's slew repair, sign-off and release verdict; the
cause of R26's low swap count (the session's parasitics after
`repair_design`), mended in the ECO stage, with the worst setup at SS back
to +10.3 ps; release 1.5's own release verdict (SIGNOFF PASS, run by hand
on R26's build); interface 4.1's access time measured again on the mended
bridge (5 or 6 cycles, as before the mend).

Open:
- After a repair, the ECO stage's swaps judge a net that the repair split
  with its wire from before the split (pessimistic) and a new buffer's net
  with the session's estimate; the stage makes no new extraction after the
  repair's route, which would judge the changed nets exactly. In the
  scratch session whose endpoint count R27's swaps repeated
  (`runs/r25_release.rst`, section 7), seven `rec_ready` endpoints whose
  loads had moved to the new buffer were judged on that estimate.
- R27's clone was fast-forwarded during the run (see Status); no stage
  read a changed file after it had started, but the run did not start at
  the tagged commit.
- The slew miss's cause stays in the global route stage: its setup repair
  removes buffers, and no slew repair follows it there. The ECO stage now
  repairs the result on the routed block; a later base should repair slew
  after that setup repair, so that the detailed route sees the final tree.
- `reg_cfg_reset` compares each register-file access with the open request
  on a copy of the RTL bridge and register file inside the bench, since the
  bench may not reach into the design. In the netlist runs only its
  read-back checks the netlist, and at zero delay the earlier fault shows
  only as a read of address 0; its delay-skewed form (a write into a
  register that nobody addressed) is not simulated.
- With `+verilator+rand+reset+2 +verilator+seed+4` the RTL bench stops at
  1 ns on the assertion in `ccm_corr_accum` (idle slots clear), which is
  evaluated before the reset synchronizer has asserted; the bench's
  random-start run uses seed 7. Not changed in this release.
- `scripts/warp_latency` still prints its 17-cycle limit against W0 to
  correlator; the requirement's limit applies from coordinate issue (4
  cycles).
- The thinnest hold is +6.4 ps at FF (R27 as R26, `u_normalizer/scaled[41]`
  SI, a scan hop), against +1.5 ps in releases 1.3 and 1.4. The specification's list of changes for
  a later base (section 15.8, from R19: spare flops' scan hops over SRAM
  banks, clusters with no logic within 20 um) is not taken in this base.
- The spare reach has 0.19 um to spare (19.81 um, limit 20).
- DRT-1231 did not recur in R20 to R27 (R26's and R27's ECO routes ended clean), so the
  retry in `flow/eco_route.tcl` has not acted yet.
- Hosts of this machine kind differ in speed: R25's route took 88 minutes
  and twice R24's CPU time per pass for the same kind of work, and R27's, on
  the same machine a few hours later, 71 minutes for the same passes.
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
| `scripts/base_digest` (release 1.4 only, at tag `v1.4`) | the cells (name, master, place, orientation) and the GDS base layers of a build against release 1.3's final database (`signoff/base_v1.3.digest`, from R19), base layers as `signoff`'s `[frozen]` base_layers | R19's final database with one cell a site over (`tests/cases/base_digest/run`), a digest without one layer line, an unparsed digest line |
| `scripts/eco_hold` (release 1.4 only) | after a metal-only change, the worst hold of the base's own endpoints in each mode at each corner against the base's sign-off (no worse, none negative) | R22's database against R19's sign-off (shift mode at TT, +7.9 against +8.5 ps) |
| `scripts/eco_paths` (release 1.4 only) | worst setup and hold at SS, TT and FF through the spares that a metal-only change used | R19's base database, which has no used spare |
| `scripts/warp_latency` | latency from coordinate issue and from W0 | a run that yields no pixels |
| `scripts/lanes_regression` | bench runs at 1 and 3 lanes | an unknown run name; the 3-lane step fault of `tests/cases/lanes_regression/run` (6 of 6 runs fail at 3 lanes; the same run with the fault line left as it is passes 6 of 6) |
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
the four-state reset check, the lanes regression (`make lanes`: the bench's
six lane-independent runs at 1 and at 3 warp lanes), synthesis and
placement (`make place`), the early sign-off on the placed database, the
floorplan check and the spare map of the placed database. CI (`.ci/run`)
runs it as `make -k -j3 test`: the function sign-off (on `FUNCTION_CORES`,
4) and the reset check run beside synthesis and placement, the lanes
regression takes the first of their slots to free, and the three goals on
the placed database run side by side. The function sign-off's bench and
mutants run the built lane count only, so the lanes regression is the one
test of the 1- and 3-lane walks: a 3-lane fault in `rtl/ccm_warp_coord.sv`
(lanes 0 and 1 stepping by half the pixel coefficient instead of twice it,
`tests/cases/lanes_regression/step_b_halved.patch`) passes every other goal
and fails all six runs at 3 lanes. Each goal leaves its exit status and seconds in `build/ci/GOAL`, and
`.ci/run` counts the goals from these records; a goal without one did not
run and counts as failed. From a clean clone of commit 3f9ba89 with an
empty HOME on an otherwise idle machine, `.ci/run` passed 7 of 7 goals in
1,108 s: synthesis and placement 1,030 s (the critical path), the early
sign-off 78 s after them, the function sign-off 287 s, the reset check
16 s, and the lanes regression 353 s from the reset check's end. Before the
lanes regression was a goal, a clean clone took 1,126 s with an 8-thread
routing job beside it for the first 14 minutes, against 1,586 s for the
goals one after the other.

The block is built from a clean checkout and signed off by the release
command

    make -k -j5 signoff release

It runs synthesis, floorplan, placement, clock tree, routing, the GDS of the
routed block and the timing ECO stage (`flow/eco.tcl`), each saving its
database under `build/gavia_ccm/`. Then `signoff run
signoff/gavia_ccm.toml --record` judges the final database with every check
and writes its figures to `runs/signoff.csv`, the project's checks run on the
final database, and the hand-off views are written to
`build/gavia_ccm/views/`. `release` then applies the release bars
(`build/signoff/release/gavia_ccm/`), with `record` comparing against the
figures just written. `SIGNOFF_ARGS=` signs off against the recorded
figures instead. The flow's own make runs serially under any `-j`, one
stage goal a call. Stage targets are `synth`, `floorplan`, `place`, `cts`,
`route`, `gds` and `views`. The flow runs on 8 threads (`NUM_CORES`).
On a machine of 15 cores and 47 GB, R27 reached its final database after
217 minutes (71 in the detailed route, 31.2 GB at its peak, and 32 in the
ECO stage's route after its slew repair, 33.1 GB), its sign-off after 249
minutes and its release verdict after 281 minutes (33.9 GB at most). A detailed route holds about 32 to 34 GB at its peak, so a
machine with less than about 40 GB cannot run one beside another detailed
route or a sign-off run.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, unit contracts, integration notes, design review |
| `rtl/` | SystemVerilog of every unit, one module per file |
| `sim/` | behavioural model of the SRAM for simulation |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench |
| `constraints/` | SDC by mode, and the flow's set with `scan_en` free, the warp stage bound and hold margins by class |
| `flow/` | ORFS configuration, floorplan, power, scan, spare cells, clock tree, timing ECO stage and view scripts; `eco_metal.tcl`, the metal-only stage of release 1.4 |
| `eco/` | release 1.4's metal-only change (record bit 2): RTL, bench and database patches, run at tag `v1.4` and outside this build |
| `scripts/` | the project's own checks, the size table, the pin table of the integration notes and the layout picture |
| `signoff/` | sign-off configuration and locked limits (no pending item) |
| `runs/` | run table, run records, report excerpts and the sign-off record (`signoff.csv`) |
