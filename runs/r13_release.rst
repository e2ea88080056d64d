.. =====================================================================
.. r13_release.rst
.. Release 1.0 build: clean rebuild of commit b834297
.. =====================================================================

######################################
R13 Release 1.0: clean rebuild b834297
######################################

1. Run
======

A clean clone of commit b834297, with an empty build folder, was built by
``make gds NUM_CORES=8`` from 15:45 to 17:43 (118 minutes): synthesis,
floorplan, placement, clock tree, global route with 0 overflow on every layer,
detailed route with 0 violations, the GDS of the routed block, then the ECO
stage and its GDS. In the same clone, ``make -k -j3 signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` then ran the sign-off (``signoff run
signoff/gavia_ccm.toml -j 8 --record``), the project's checks and the
hand-off views, and ended at 18:06 with exit 0. Nothing was edited in the
clone and no stage was rerun by hand. ``runs/signoff.csv`` is the file that
this run wrote. ``signoff run signoff/gavia_ccm.toml --release -j 8`` then ran
on the same database, in an output folder of its own.

Commit b834297 differs from R12's (86414c6) in the hold margin of the
sixteen scan chain heads in ``constraints/flow.sdc`` (30 ps over the clock's
hold uncertainty), the hold step of ``flow/eco.tcl`` and the ``tool:`` row of
``signoff/pending``.

The ECO stage, on its own extraction of the routed block with the flow's
constraints (``constraints/flow.sdc``, so 10 ps more hold uncertainty on the
port, SRAM and crossing classes than sign-off):

::

  worst slack max -50.7
  worst slack min 0.1
  [INFO FLW-0960] ECO round 0: 110 endpoints within 10.0 ps, 27 cells to SLVT
  [INFO FLW-0960] ECO round 1: 102 endpoints within 10.0 ps, 10 cells to SLVT
  [INFO FLW-0960] ECO round 2: 100 endpoints within 10.0 ps, 0 cells to SLVT
  [INFO FLW-0961] ECO: 37 cells swapped to SLVT
  [INFO FLW-0964] ECO: worst hold 0.1 ps before hold repair
  [INFO RSZ-0032] Inserted 11 hold buffers.
  [INFO FLW-0965] ECO: 11 hold buffers, 22 nets routed again
  [INFO DRT-0199]   Number of violations = 0.
  worst slack min 3.1

The setup figure of -50.7 ps is the flow's 650 ps bound on the warp stage
paths, which sign-off does not apply; sign-off's setup slack is +15.2 ps.

2. Trial of the ECO hold step on R12
====================================

Before the commit, the new ECO stage ran on a copy of R12's routed database,
with the new ``constraints/flow.sdc``. It saw -29.6 ps of hold at the chain
heads, inserted 16 hold buffers, legalized them with every other cell locked
and routed the 32 nets on them again: detailed route took 22.5 minutes and
34 GB, and ended with 0 violations. ``signoff run --only
slack,electrical,routing`` on the result passed all three, with hold +5.1 ps
at FF in both modes; R12's miss on ``scan_in[10]`` (-3.6 ps) was gone.

3. Results
==========

The sign-off lines of the record run (``runs/excerpts/r13_signoff.txt``
holds them with the project checks' lines):

::

  SIGNOFF OPEN gavia_ccm (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
  OPEN  rtl          5 of 6 items passed, 1390 s
          fail registers: 682 of 14592 registers' next states differ from the RTL: g_lane[0].u_warp_coord.w2_r0[15], g_lane[1].u_warp_coord.w2_r0[15], ...

Every other check passed. The ``--release`` run on the same database
(``runs/excerpts/r13_release.txt``) ended:

::

  FAIL  rtl          5 of 6 items passed, 1209 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL gavia_ccm (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

so the release bars fail on the listed item alone, and the 22 recorded
figures equal those of ``runs/signoff.csv``.

Timing from sign-off's own extraction, both modes:

===== ============ ============ ============ ============
Mode  Corner       Setup (ps)   Hold (ps)    TNS (ns)
===== ============ ============ ============ ============
func  SS           +15.2        +26.9        0
func  TT           +152.1       +13.1        0
func  FF           +200.3       +5.4         0
shift SS           +4,694.1     +18.8        0
shift TT           +4,796.6     +13.1        0
shift FF           +4,853.3     +5.4         0
===== ============ ============ ============ ============

The worst setup path at SS runs from ``s_axis_tid[0]`` to
``u_frame_sig/frozen[3]``; the worst hold at FF is a scan hop in the
normalizer (``mul_a[11]`` to ``queue[25]/SI``). The chain heads, R12's
miss, no longer appear among the worst paths.

=================================== =============================================
Figure                              R13
=================================== =============================================
Cells                               89,141 synthesized, 80,431 logic cells (size check), 92,059 placed
Cell area                           13,419.4 um2 of cells and 7,022.4 um2 of SRAMs, 55.4% of the core
SLVT share                          16.5% (13,758 of 83,561 cells, ``scripts/slvt_check``)
Wire                                512,467 um, 935,507 vias, 0 router violations
Clock insertion, ``core_clk``       SS 219.4 to 330.7 ps (mean 268.2), FF 142.0 to 216.6 ps (mean 174.0)
Clock insertion, ``cfg_clk``        SS 285.0 to 327.1 ps (mean 306.0), FF 166.6 to 191.7 ps (mean 179.2)
Port skew, clock slew               25.7 ps (limit 47.1), 37.9 ps at TT (limit 60)
Power at the workload (TT)          84.2 mW: 45.1 SRAMs, 12.8 clock, 16.1 sequential, 10.2 combinational, 1.5 leakage
Static drop                         VDD 1.76% (12.3 mV), VSS 1.59% (11.1 mV), limit 3%
DRC, LVS                            0 judged markers in 258 rules, LVS clean
Warp stage spread                   84.4 ps, W9 598.1 ps to W0 682.5 ps (limit 141)
Coverage, mutants                   99.77% lines, 99.55% branches; 30 of 30 and 20 of 20
Tile interval                       1,277 cycles (limit 1,300)
Outline                             238.356 x 159.57 um, 38,034 um2 (goal at most 38,035)
=================================== =============================================

Warp stage arrivals (``scripts/stage_spread``, SS, extracted, propagated
clocks, longest data path from the launching clock pin): W0 682.5, W1 616.6,
W2 618.4, W3 602.6, W4 623.4, W5 659.6, W6 626.0, W7 602.5, W8 612.3,
W9 598.1, W10 616.6, W11 624.6, W12 611.2 ps. The three worst endpoints of
each stage are in ``runs/excerpts/r13_checks.txt``.

Project checks, all PASS: ``floorplan_check``, ``fanout_check``,
``slvt_check``, ``insertion_delay``, ``stage_spread``, ``hold_buffers``,
``scan_flush`` (16 chains, 883 or 884 flops), ``reset_xcheck``,
``warp_latency`` (4 cycles from issue, 14 from W0), ``rtl_cosim``
(200,000 cycles, 1,724,960 output bits equal) and ``make views`` (every view
written and read back).

4. Hold buffers by class
========================

``scripts/hold_buffers`` on the routed database (before the ECO stage), FF,
with the hold slack of each class before repair (buffers removed) and as
built:

===================== ======= ===== ===== ========= ========== ========= =========
Class                 Buffers Tree  Route Endpoints Before ps  Below 0   After ps
===================== ======= ===== ===== ========= ========== ========= =========
scan shift hops       4,082   3,839 243   4,010     -27.3      451       +6.1
core_clk functional   129     106   23    992       -15.7      19        +10.8
SRAM inputs           68      66    2     660       -26.3      40        +10.7
clock crossings       9       9     0     34        0.0        0         +11.1
resets                0       0     0     1         +42.5      0         +53.0
ports and other       241     241   0     876       -26.1      165       +9.8
several classes       362     311   51    1,486     -26.1      135       +10.1
===================== ======= ===== ===== ========= ========== ========= =========

The total is 4,891 (4,572 after the tree, 319 after routing), and the ECO
stage added 11, so 4,902 in the final block. R10, before the class margins
and the chain order of commit b0ca70f, had 14,905 (12,904 after the tree,
2,001 after routing), of which 12,190 on scan shift hops.

5. What failed or went unchecked
================================

``rtl`` fails its register item as on R11 and R12 (682 of 14,592 next states;
79 RTL registers without a partner; 3 netlist registers without one), and is
open under the ``tool:`` row of ``signoff/pending``. Two trials on R12's
database did not change the result: R12's 33 resized or SLVT scan flops put
back to SDFHx1 LVT (678 still failing), and a ``[[retimed]]`` entry listing
the 79 registers (678 still failing, and a note that none of them reaches the
loader's ``beat_count``). The cause was not found. ``equiv`` proves the final
netlist equal to the synthesized one (14,135 registers), that synthesized
netlist is the one of R09, whose ECO'd database R10 passed ``rtl``, and
``scripts/rtl_cosim`` finds the RTL and the final netlist equal over 200,000
cycles. The block is therefore not signed off: the verdict is SIGNOFF OPEN,
not SIGNOFF PASS.

The hold-buffer count does not include the 11 buffers of the ECO stage by
class, since the script reads the database before that stage.

The DRC deck ran on 77 of the die's 384 windows, as the sign-off command
draws them, and the SRAMs are empty cells in DRC and LVS, since the kit has
no layout for them.
