.. =====================================================================
.. r25_release.rst
.. Release 1.5: a new base from RTL
.. =====================================================================

###########################################
R25 and R26: release 1.5, a new base
###########################################

1. Runs
=======

Release 1.5 is laid out from RTL that makes record bit 2 (low coverage),
which release 1.4 had made in metal only, and that carries the two mends of
the register-port crossing (design review, section 4). Nothing else in the
RTL, constraints or flow changed before the run.

R25 is a clean clone of commit 2e8e69f with an empty build folder and an
empty HOME, running the README's release command from 10:40 on 25 December
on a machine of 15 cores and 47 GB:

.. code-block:: sh

   make -k -j5 signoff release

The clone was fast-forwarded twice while the layout was being built, at
11:13 to commit 54136bd and at 12:25 to commit b5510da. Those commits change
only the bench and its run list in ``design.json``, the documents and
``signoff/pending``, and no stage of the layout reads them, so the layout
is that of 2e8e69f and the sign-off judged the bench of b5510da.

The sign-off found one net of the scan-enable tree over the slew limit
(section 3). R25 was stopped at 14:37, 3 hours 57 minutes in, with its
sign-off 24 minutes in and the release verdict not started, and R26
restarted the same build from the routed database with the ECO stage's new
slew repair (commit 084dd57), through the same command.

2. R25 results
==============

R25's sign-off had given these verdicts when it was stopped (``mutants``,
``gatesim``, ``rtl``, ``drc``, ``ir``, ``goals`` and ``record`` had not
ended):

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        16 of 16 items passed, 138 s
  PASS  coverage     3 of 3 items passed, 300 s
  FAIL  electrical   7 of 13 items passed, 350 s
        fail slew/func/SS: 109 pins over; worst u_normalizer/luma_mask[18]$_SDFFE_PP0P_/SE 0.5935 ns (at most 0.32), ...
  PASS  slack        36 of 36 items passed, 365 s
  PASS  lvs          7 of 7 items passed, 444 s
  PASS  equiv        6 of 6 items passed, 651 s
  PASS  power        4 of 4 items passed, 776 s
  PASS  routing      6 of 6 items passed, 1167 s

``placement``, ``size``, ``structure``, ``crossings``, ``grid``,
``parasitics``, ``corners``, ``macros``, ``exceptions``, ``constrained``,
``clocks`` and ``sdc`` passed too. Every project check that ran passed:
floorplan 53.4%, fanout, SLVT 16.2% placed, hold buffers 982, stage spread
132.7 ps (W9 549.6 to W0 682.4 ps), insertion delay ``core_clk`` SS 214.3
to 319.1 ps and FF 137.3 to 206.5 ps, spare map, scan flush 16 of 16,
``rtl_cosim``, four-state reset, warp latency and every hand-off view.

Worst slack by sign-off's extraction:

====== ====== ================================ ================================
Mode   Corner Setup (ps)                       Hold (ps)
====== ====== ================================ ================================
func   SS     +10.9 (``u_gradient``)           +27.5
func   TT     +130.9 (``u_record``, rec_ready) +14.5
func   FF     +151.4                           +6.4
shift  SS     +4,686.7                         +10.6 (``reg_rdata[31]``)
shift  TT     +4,796.2                         +9.7
shift  FF     +4,854.7                         +6.4 (``u_normalizer``)
====== ====== ================================ ================================

The route took 88 minutes, against 45 in R24 on the same flow; its first
pass alone ran 31.6 minutes at 3 hours 52 minutes of CPU (R24 16.2 minutes
at 2 hours 1 minute), so this machine ran at about half R24's speed per
core. The stages before it took 2 to 3 times R24's. Its eight passes left
23,718, 2,750, 1,569 and then 0 violations, with a peak of 31.9 GB.

3. The slew miss
================

All 109 pins over the limit are SE pins of scan flops on one net, ``net8016``:
a BUFx12f (SLVT) drives 120 SE pins and four buffers, 123 to 154 fF, beyond
the load range of the cell's tables, so its slew reads 0.59 ns at SS against
the 0.32 ns of the Liberty.

==================== ===================== ===========================
Database             Driver of net8016     SE pins on net8016
==================== ===================== ===========================
tree stage           BUFx10                53
global route stage   BUFx12f (SLVT)        120
routed, final        BUFx12f (SLVT)        120
==================== ===================== ===========================

The global route stage's setup repair removed a buffer of the scan-enable
tree (its unbuffer move), merged the 67 SE pins of ``net8013`` into
``net8016`` and sized the driver up. That stage runs its slew repair before
the setup repair and none after it, and the ECO stage did not look at slew,
so nothing saw the net again before sign-off.

The fix is in the ECO stage on the routed block (``flow/eco.tcl``): it now
counts slew and capacitance violations on its own extraction and, where
there are any, runs ``repair_design`` and routes again only the nets whose
pins changed, through the same legalization and incremental route as the
hold step. On R25's final database with sign-off's SS extraction, the same
session saw 109 violations and left none with 3 buffers on 3 nets (two
scan-enable nets and the record queue's ``rec_ready`` select, section 7). Moving
the cause out of the global route stage would need a new layout from the
tree onwards, which this release does not take (section 6).

4. R26
======

R26 ran ``make -k -j5 signoff release`` again in R25's clone and build
folder, at commit 084dd57, from 14:37. Make found only ``flow/eco.tcl``
changed, so it kept R25's synthesis, floorplan, placement, tree, routing
and routed GDS and ran the ECO stage again on the routed database:

::

  [INFO FLW-0968] ECO: 109 slew or capacitance violations before repair
  [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
  [INFO FLW-0969] ECO: 0 slew and 0 capacitance violations after repair
  [INFO FLW-0965] ECO: 3 new cells, 0 resized or moved, 6 nets routed again
  [INFO DRT-0199]   Number of violations = 142.
  [INFO DRT-0199]   Number of violations = 39.
  [INFO DRT-0199]   Number of violations = 32.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0961] ECO: 1 cells swapped to SLVT

The incremental route swept the block in 38 minutes at a peak of 33.8 GB
and ended clean, with no DRT-1231. The threshold swaps that follow the
route found 51 endpoints within 10 ps and swapped one cell, where R25's
swaps, on the routed block without the repair, found 76 and swapped 51. The worst setup at SS fell from R25's +10.9 ps to +4.1 ps on the
``rec_ready`` path into the record queue. The cause was traced afterwards
in scratch sessions on R26's routed database (section 7): after
``repair_design`` the session no longer timed the ``rec_ready`` paths with
the extraction, so the swaps did not see them.

R26's sign-off gave SIGNOFF PASS, 28 passed, with every check that R25's
had failed or not reached:

::

  PASS  electrical   13 of 13 items passed, 477 s
  PASS  slack        36 of 36 items passed, 493 s
  PASS  routing      6 of 6 items passed, 2056 s
  PASS  ir           2 of 2 items passed, 2148 s
  PASS  drc          3 of 3 items passed, 2290 s
  PASS  mutants      2 of 2 items passed, 2354 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gavia_ccm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole output is in ``runs/excerpts/r26_signoff.txt``. Every project
check passed: scan flush 16 of 16, four-state reset, warp latency, stage
spread 132.7 ps, fanout, insertion delay ``core_clk`` SS 215.1 to 319.9 ps
and FF 137.5 to 207.2 ps, SLVT 16.2% placed, hold buffers 982 (418 on scan
hops, 0.118 mW), floorplan, spare map (reach 19.81 um), ``rtl_cosim`` and
every hand-off view; ``scripts/hold_drift`` (a table) had not ended. The
release verdict, which make started after the sign-off at 16:23, was
stopped with the session; it was run again on the same build (section 7)
and gave SIGNOFF PASS.

====== ====== ============================== ============================== ======================
Mode   Corner Setup (ps), R26                Hold (ps), R26                 R25 setup / hold (ps)
====== ====== ============================== ============================== ======================
func   SS     +4.1 (``u_record`` entry 87)   +27.5                          +10.9 / +27.5
func   TT     +114.4                         +14.5                          +130.9 / +14.5
func   FF     +172.1                         +6.4 (``u_normalizer``)        +151.4 / +6.4
shift  SS     +4,687.6                       +10.4 (``reg_rdata[31]``)      +4,686.7 / +10.6
shift  TT     +4,797.1                       +9.8                           +4,796.2 / +9.7
shift  FF     +4,855.4                       +6.4                           +4,854.7 / +6.4
====== ====== ============================== ============================== ======================

Hold at FF, which binds hold, is +6.4 ps (R19 and R24 +1.5 ps). The record
port: ``rec_data[2]`` has 312.7, 355.9 and 380.3 ps of setup slack and
95.8, 63.5 and 43.6 ps of hold slack at SS, TT and FF, and the port's worst
setup stays on ``rec_valid`` (270.1 ps at SS).

Against release 1.4 (R24's base, which was release 1.3's layout):

==================================== ==================== ====================
Figure                               R24 base (R19)       R26
==================================== ==================== ====================
func setup SS / TT / FF (ps)         +11.4 / +148.1 /     +4.1 / +114.4 /
                                     +213.9               +172.1
func hold SS / TT / FF (ps)          +26.0 / +13.6 / +1.5 +27.5 / +14.5 / +6.4
shift hold SS / TT / FF (ps)         +9.2 / +8.5 / +1.5   +10.4 / +9.8 / +6.4
synthesized cells                    88,296               87,872
cell area (um2)                      13,190.8             13,188.1
hold buffers (on scan hops)          1,052 (377)          982 (418)
warp stage spread (ps)               123.1                132.7
port skew ``core_clk`` SS (ps)       34.0                 31.6
power at the workload (mW)           84.006               84.082
wire (um)                            491,363              496,111
IR drop VDD / VSS                    1.74% / 1.60%        1.83% / 1.44%
spare reach (um)                     19.93                19.81
==================================== ==================== ====================


5. Run time
===========

================================ ============ ============
Point in the run (minutes)       R24          R25, R26
================================ ============ ============
synthesis done                   4            10
placement done                   17           41
tree done                        29           66
global route done                --           94
route done                       97           196
routed GDS                       --           204
final database (R25)             109          216
base sign-off done               166.4        --
R25 stopped                      --           237
R26: final database              --           61
R26: sign-off done               --           106
================================ ============ ============

R25's largest resident set was 32.6 GB (its detailed router, 31.9 GB at
the router's own peak), R26's 33.8 GB at its ECO router's peak. R26's times count from its own start
at 14:37.


6. What failed or went unchecked
================================

- The release verdict that make started after R26's sign-off was stopped
  with the session; the one of section 7 ran by hand on the same build.

- The cause of the slew miss stays in the global route stage, where setup
  repair removes buffers and no slew repair follows it; the ECO stage
  repairs the result. A later base should repair slew after that setup
  repair.
- The threshold swaps after the repair's route found fewer endpoints within
  their margin than R25's swaps (51 against 76) and swapped one cell against
  51; the worst setup at SS is +4.1 ps. Section 7 gives the cause, and run
  R27 (``r27_release.rst``) builds with the fix.

- R26 is a restart of R25's build from the routed database. No single
  clean run from an empty build folder has built release 1.5 from start to
  sign-off with the ECO stage's slew repair.
- R25's sign-off did not reach ``drc``, ``ir``, ``rtl``, ``gatesim``,
  ``mutants``, ``goals`` and ``record`` before it was stopped; R26's did.
- This machine ran at about half R24's speed per core, so the run's times
  are not comparable with R18 to R24's.
- The SRAM model is typical only, so paths through the SRAMs, their power
  and the IR drop are estimates (``doc/integration.rst``, section 7).


7. R26's release verdict and the swap count
============================================

The release verdict ran again by hand on R26's build, in R25's clone at
commit 084dd57, from 17:10 on 25 December:

.. code-block:: sh

   signoff run signoff/gavia_ccm.toml -j 6 --release --out build/signoff/release/gavia_ccm

It took 44 minutes 46 seconds at 11.5 GB and gave SIGNOFF PASS, 29 passed,
``record`` 22 of 22 against the figures that R26's sign-off had written
(``runs/excerpts/r26_release.txt``). Release 1.5 as R26 built it
(tag ``v1.5``) thus has a release verdict.

Why R26's swaps found 51 endpoints within their margin and R25's 76 was
traced in three scratch OpenROAD sessions on R26's routed database
(``6_0_routed.odb``) with its extraction, each loading the ECO stage's
constraints and SPEF as ``flow/eco.tcl`` does, and listing the endpoints
within 10 ps as its swap step does:

================================================ ========== ====================
Session                                          Endpoints  ``rec_ready`` to
                                                 within     ``u_record/``
                                                 10 ps      ``entry_data[89]``
================================================ ========== ====================
as loaded (R25's swap step)                      76         -15.8 ps
after ``repair_design`` (3 buffers on 3 nets)    51         +17.0 ps
after that repair and ``read_spef`` again        66         -15.4 ps
================================================ ========== ====================

The repair is the ECO stage's ``repair_design -slew_margin 10 -cap_margin
10``. It alone reproduces R26's count of 51. Its three buffers
(BUFx24) split two scan-enable nets (``net8016``, 120 SE pins, and
``net8108``) and the record queue's ``rec_ready`` select
``u_record/net6385`` (89 loads, driven by ``u_record/place6386``, whose far
load read 302.8 ps of slew at SS against the repair's 288 ps). After the
repair (EST-0027, "no estimated parasitics.
Using wire load models") the session timed the repaired nets without their
extraction: the 22 ``rec_ready`` endpoints into the record queue and the 3
``scan_en`` endpoints left the list, and R26's swaps left the ``rec_ready``
paths on their R25 cells, where R25's swaps had put cells of them on SLVT.
Sign-off, on the routed and extracted result, found R26's worst setup at SS
on that path (+4.1 ps). Reading the SPEF back gives every unchanged net its
extraction again and the split nets their wire from before the split
(pessimistic); the new buffers' nets keep the estimate. The 10 endpoints
fewer than R25's are the 3 repaired scan-enable endpoints and 7 ``rec_ready``
endpoints whose loads moved to the new buffer (``u_record/entry_data[42]``:
-13.6 ps before the repair, +51.2 ps after it, on the estimate). Commits
22aac0a and 224d7e7 read the SPEF back after a repair in the ECO stage,
before the swaps (``flow/eco.tcl``); a new extraction after the repair's
route would judge the changed nets exactly, and the stage does not make
one.

