.. =====================================================================
.. r18_release.rst
.. Release 1.2 build: hold buffers by measured margin, chains by leaf
.. =====================================================================

####################################################
R18 Release 1.2: hold buffers and power recovered
####################################################

1. Run
======

R18 is a clean clone of commit 8515e98 (tag ``v1.2``) with an empty build
folder, built and signed off by the README's release command
``make -k -j3 signoff SIGNOFF_ARGS=--record`` in one uninterrupted run from
08:25 to 09:52 (5,195 s, exit 0), with nothing patched or rerun by hand.
The clone sits beside the lock's source, so the ``lock`` check ran (3 of 3).
``signoff run signoff/gavia_ccm.toml --release --out build/signoff/release
-j 8`` then ran on the same database (827 s).

Against release 1.1 (run R16) the commit changes the flow and its
constraints only; RTL (frozen at 9231aed) and bench are the same:

- the scan chains are stitched again by clock leaf once the tree is built
  (``flow/scan_chains.tcl``, called from ``flow/post_cts.tcl``);
- the hold margins by endpoint class are those that run R17 measured
  (``constraints/flow.sdc``, ``runs/r17_hold_recovery.rst``): registers
  10 ps as before, crossing 13, SRAM inputs 15 and chain heads 33 (were 20,
  20 and 40), ports 10 (was 20);
- ``make signoff`` also runs ``scripts/hold_power`` and
  ``scripts/hold_drift``.

2. Verdicts
===========

- Record run: SIGNOFF PASS, 28 passed (not applicable: frozen, antenna,
  rebuilt, levels, faults, record; ``record`` wrote ``runs/signoff.csv``).
  Every project check PASS: reset_xcheck, warp_latency, fanout_check,
  slvt_check, floorplan_check, insertion_delay, stage_spread, scan_flush,
  hold_buffers, rtl_cosim, views (8 lines), hold_power, hold_drift.
- ``--release`` run: SIGNOFF PASS, 29 passed, ``record`` 22 of 22 equal to
  the ``runs/signoff.csv`` of the record run, which is the committed one.

Excerpts: ``runs/excerpts/r18_signoff.txt`` (record run),
``r18_release.txt`` (``--release``), ``r18_checks.txt`` (hold buffers, stage
spread, insertion delay, hold power) and ``r18_hold_drift.txt``.

3. Before and after
===================

Timing is sign-off's, from its own extraction, in ps; "hold buffers" are
counted by ``scripts/hold_buffers`` on the final database, with the ECO
stage's included (none in either run: its hold step is off).

==================================== ============================ ============================
Figure                               R16 (release 1.1)            R18 (release 1.2)
==================================== ============================ ============================
func setup SS / TT / FF              +10.3 / +142.7 / +189.5      +12.9 / +140.2 / +186.9
func hold SS / TT / FF               +17.1 / +8.9 / +4.3          +28.0 / +14.3 / +5.4
shift setup SS / TT / FF             +4,696.2 / +4,797.8 /        +4,712.7 / +4,812.2 /
                                     +4,853.3                     +4,865.2
shift hold SS / TT / FF              +14.4 / +8.9 / +4.3          +4.3 / +2.3 / +3.8
TNS, every mode and corner           0                            0
hold buffers, all                    5,089                        995
... added by the tree stage          4,789                        935
... added after it, to routing       300                          60
... added by the ECO stage           0                            0
... on scan hops                     4,106                        326
... core_clk functional              178                          297
... SRAM inputs                      101                          78
... clock crossings                  12                           31
... ports and other                  237                          165
... mixed classes                    455                          98
scan hops on one clock net           5,251                        13,156
scan hops between two clock nets     8,894                        989
cells synthesized / logic / placed   88,296 / 80,077 / 91,250     88,296 / 80,077 / 87,055
cell area (um2)                      13,352.3                     13,032.6
utilization                          55.3%                        54.4%
power at the workload (TT, mW)       84.33                        83.56
... internal / switching / leakage   54.76 / 13.02 / 1.55         54.18 / 12.84 / 1.55
... clock / sequential /             12.80 / 16.19 / 10.28 /      12.30 / 16.19 / 10.01 /
combinational / macro                45.06                        45.06
... hold buffers (total, share)      0.449 mW, 0.53%              0.189 mW, 0.23%
... hold buffers internal /          0.233 / 0.215 / 0.000        0.081 / 0.108 / 0.000
switching / leakage (mW)
SLVT share, placed / final           18.2% / 18.3%                18.2% / 19.3%
warp stage data path W0 ... W12      675.5 622.7 615.4 599.6      671.3 613.1 615.5 599.2
(ps, SS)                             626.5 728.3 626.6 634.8      621.3 716.3 624.7 632.5
                                     610.9 667.3 630.7 627.3      610.7 666.7 643.6 630.1
                                     600.6                        602.5
stage spread (limit 141)             128.7 (W3 to W5)             117.0 (W3 to W5)
core_clk insertion SS / FF           212.8-321.5 / 136.5-209.4    209.2-317.9 / 133.9-206.4
cfg_clk insertion SS / FF            288.1-331.0 / 168.2-193.8    289.0-331.9 / 169.0-194.5
IR drop VDD / VSS                    1.74% / 1.49%                1.73% / 1.47%
wire length (um)                     504,689                      486,399
vias                                 925,767                      885,359
==================================== ============================ ============================

R16's figures are those of ``runs/r16_release.rst``, its excerpts and its
sign-off report; its hold-buffer power was computed here by
``scripts/hold_power`` from R16's own sign-off table. The SLVT share on the
final database was counted here by ``scripts/slvt_check`` on both final
databases (the Makefile's check counts the placed database). Both runs
synthesize the same netlist. Of the 4,195 placed cells fewer, 4,094 are
hold buffers; the other 101 were not itemized.

Targets of the job:

- Hold buffers at most 2,000 in all: 995, met. At most 800 on scan hops:
  326, met.
- Sign-off hold met at SS, TT and FF in both modes, TNS 0, every endpoint
  under at least the requirements' 10 ps uncertainty: met. The thinnest
  hold is +2.3 ps in shift at TT, on the register-port crossing
  (``u_cfg_bridge/read_hold[0]`` to ``reg_rdata[0]``; R16's thinnest was
  +4.3 ps on a scan hop at FF). The crossing's margin was set from R16's
  drift (10.5 ps at global route, 13 ps margin); on R18 that drift was
  12.5 ps (``r18_hold_drift.txt``), so this class has the least to spare.
- Power at the workload below 84.3 mW: 83.56 mW, met. The hold buffers' own
  power fell from 0.449 to 0.189 mW. The rest of the 0.77 mW is in the clock
  group (-0.49 mW) and the combinational group (-0.27 mW), with 18,290 um
  less wire; which nets the clock group saved on was not analysed.
- Setup, stage spread (117.0 ps, limit 141), insertion delay (core_clk SS
  at most 317.9 ps, limit 350), fanout, SLVT share, IR drop, DRC, LVS and
  the outline: at or inside their limits, as the verdicts show.

4. Drift on the release build
=============================

``make signoff`` ran ``scripts/hold_drift`` on R18's own databases. Its
global-route rows for the near endpoints give: one leaf 6.1 ps worst
(margin 7), two leaves 7.1 (9), ``core_clk`` functional 7.7 (10), ports 7.5
(10), crossing 12.5 (13), SRAM inputs 11.6 (15). Every class stayed inside
the margin set from R16's sample; the crossing came within 0.5 ps of it.

5. Run times
============

Stage times of R18 (and R16) from the flow's logs, in minutes: synthesis
2.6 (2.2), floorplan 0.9 (0.7), global placement 3.7 (2.9), detailed
placement 1.8 (1.9), tree stage 8.3 (8.5), global route 11.8 (11.6),
detailed route 32.9 (30.0), final report 3.3 (3.0), ECO stage report 2.8
(2.9). The record run took 86.6 minutes from an empty build folder to its
last check; the ``--release`` run 13.8 minutes.

6. Seen and not done
====================

- The trial of run R17 (R16's placement, commit f181d1c's tree stage) gave
  1,182 hold buffers after the tree; R18, whose own placement is the same
  by its log (HPWL 413,451.3 um, same chains), gave 935. The databases'
  checksums differ; the cause of the difference was not looked for.
- The placement stitch's message ``FLW-0939`` counts hops on one clock net
  before the tree exists, when every plain flop shares ``core_clk``'s net
  (10,629 of 14,145 in R18's placement log); only the tree stage's figure
  (13,156) means hops on one leaf.
- The ECO session, which times with the flow's constraints and their class
  uncertainties, read a worst hold of -5.1 ps; at sign-off's 10 ps every
  endpoint passes (thinnest +2.3 ps). Its hold step stays off.
