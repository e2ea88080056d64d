.. =====================================================================
.. r11_release.rst
.. Clean rebuild with the stage bound and hold margins by class
.. =====================================================================

##################################################
R11 Clean rebuild: stage balance and hold at cause
##################################################

1. Run
======

A clean clone of commit 7ed6bff, with an empty build folder, was built with
``make gds NUM_CORES=8`` from synthesis through the timing ECO stage to the
final GDS. ``make -k signoff`` then ran in the same clone at commit 097c5a6, whose
later commits change no file that the flow reads (checks, views and
documents), and the sign-off with ``--record`` on its own, since the command
takes ``--record`` and ``--release`` in separate runs. The verdict was
SIGNOFF FAIL on two checks (section 5), so the run is not the release.

2. Warp stage spread
====================

``scripts/stage_spread`` timed the routed database with placement
parasitics and ideal clocks until this run. It now reads the SPEF of the
routed block and propagates the clocks at SS with the functional
constraints, and compares each stage's data path from the launching clock
pin, so that the tree's skew does not count as logic. On R10's database the
old measure gave 267.1 ps (W9 544.0 to W0 811.1) and the new one 262.3 ps
(W9 564.8 to W0 827.1).

The stages' spread came from repair, not from their logic. Repair only works
on paths that miss, and every warp stage had 30 to 300 ps of slack, so each
kept the arrival that mapping gave it. The worst W0 path on R09's placement
had an INVx1 driving eight loads (128 ps) and an AOI22x1 driving six
(125 ps), and W5 a ripple of MAJ gates. The synthesis setting that was meant
to map the warp against a shorter target (``ABC_CLOCK_PERIOD_IN_PS``) had no
effect, since the flow's ABC script takes no delay target; a trial that
lowered it gave a netlist equal to R09's, cell for cell.

Two trials on R09's placement decided the fix.

============================================== ======== ======== ======== ========
Placement trial (estimate, ideal clocks)       W0 ps    W5 ps    W9 ps    Spread
============================================== ======== ======== ======== ========
R09 placement, no change                       849.9    786.5    535.7    314.2
+190 ps setup uncertainty on warp registers    711.8    685.2    565.1    146.7
+230 ps                                        661.7    652.9    565.4    96.3
+270 ps                                        668.8    655.0    565.9    103.1
============================================== ======== ======== ======== ========

The uncertainty works on slack, so on the first flow trial (commit b0ca70f,
stopped after the tree) a W0 path from the sequencer into a register clocked
late kept 722.5 ps of logic. The flow now bounds every path into the warp
stage registers to 650 ps from the launching clock pin
(``set_max_delay -ignore_clock_latency``, in ``constraints/flow.sdc`` only).
On that trial's tree database, repair under the bound took the stages to
628 ps and one W0 path to 670 ps. The bottom stages (W9, W10) were left as
they are, so the stage cut and the RTL did not change.

3. Hold buffers
===============

``scripts/hold_buffers`` counts the hold buffers of a routed database by the
class of path they sit on, and times each class at FF with the buffers taken
out, which gives its worst hold before repair. On R10 (flow constraints of
R10, FF, placement parasitics, propagated clocks):

================================ ======= ========= ========== =============
Class                            Buffers Endpoints Worst hold Below 0 before
                                                   before ps
================================ ======= ========= ========== =============
scan shift hops                  12,190  11,626    -38.8      743
core_clk functional              318     2,789     -14.8      16
SRAM inputs                      66      550       -18.7      42
clock crossings                  2       35        +10.5      0
resets                           0       3         +78.3      0
ports and other                  242     498       -15.5      97
on paths of several classes      2,087   4,258     -25.4      227
================================ ======= ========= ========== =============

The scan hops are bare wires from QN to SI, and 10,834 of the 11,626 that got
buffers met hold before repair, between 0 and 20 ps. They were buffered
because the flow kept a 20 ps margin on every endpoint, which the SRAM
inputs alone were meant to need. Of the 743 hops that did miss, 361 ran from
a plain register into a gated one, whose clock comes a gate delay (about
19 ps at FF) later. Chains were stitched by placement without regard to the
gates, so 489 hops entered a gated register from a plain one.

The flow now repairs with a 10 ps margin and keeps 20 ps only where sign-off
read up to 14 ps worse than repair in R10 (the SRAM inputs, registers behind
data input ports and the register-port crossing), as hold uncertainty on
their clock pins. The scan stitch walks each 12 um strip up through its gated
flops and down through its plain ones, which leaves 19 hops from a plain
register into a gated one. The count on R11 (same method, R11's flow
constraints) is below.

================================ ======= ========= ========== =============
Class                            Buffers Endpoints Worst hold Below 0 before
                                                   before ps
================================ ======= ========= ========== =============
scan shift hops                  4,063   3,990     -24.7      544
core_clk functional              140     1,169     -12.5      29
SRAM inputs                      72      730       -26.1      43
clock crossings                  7       34        +0.2       0
resets                           0       1         +246.9     0
ports and other                  238     497       -16.0      179
on paths of several classes      455     1,298     -25.2      173
================================ ======= ========= ========== =============

R11 inserted 4,611 hold buffers after the tree and 364 after routing, 4,975
in all against R10's 14,905. Most of the scan-hop buffers left sit on hops
between gated registers of different clock gates (3,040 buffers), where
the 5% derate on the unshared part of the tree costs more than the hop's
clock-to-output gives.

4. Results
==========

The figures below come from the sign-off report of the ``--record`` run,
except the stage spread, insertion delay, hold buffers and SLVT share, which
come from the project's scripts on the same databases.

=============================== ==================================================
Figure                          R11
=============================== ==================================================
setup WNS, func SS, TT, FF      +10.2, +143.7, +200.5 ps, TNS 0
hold WNS, func SS, TT, FF       +15.3, +10.2, +5.7 ps
setup WNS, shift SS, TT, FF     +4,693.8, +4,795.7, +4,852.8 ps
hold WNS, shift SS, TT, FF      +14.9, +10.2, +5.7 ps
warp stage spread               72.5 ps, W3 598.3 to W0 670.8 ps (limit 141)
hold buffers                    4,975 (R10: 14,905)
placed cells, without fill      92,134 (R10: 100,175)
cell area                       13,422.4 um2 (R10: 13,974.5), 55.5% utilization
SLVT share                      16.5% of the placed cells (R10: 13.7%)
clock insertion, core_clk       SS 217.2 to 325.7 ps, FF 140.6 to 215.7 ps
power at the workload (TT)      84.2 mW, of which 45.1 mW SRAMs, 1.5 mW leakage
static IR drop                  VDD 1.76% (12.3 mV), VSS 1.56% (10.9 mV)
wire length                     513,167 um, 0 router violations, DRC 0, LVS clean
=============================== ==================================================

The stages after the ECO stage, from ``scripts/stage_spread`` (SS, extracted,
propagated clocks, data path from the launching clock pin):

===== ======= ===== ======= ===== ======= ===== =======
Stage ps      Stage ps      Stage ps      Stage ps
===== ======= ===== ======= ===== ======= ===== =======
W0    670.8   W4    621.5   W8    613.3   W12   608.4
W1    624.2   W5    656.3   W9    618.1
W2    617.9   W6    624.7   W10   614.9
W3    598.3   W7    600.8   W11   624.7
===== ======= ===== ======= ===== ======= ===== =======

W9's worst endpoint is now a reset path (``u_core_rst_sync/rst_out`` to
``queue_valid``, 618.1 ps); its issue paths to the SRAM pins reach 563.1 ps,
which would give a spread of 107.7 ps. The bound cost 1,443 buffers and 1,389
resizes at the tree and 543 buffers at global route, and the SLVT share rose
by 2.8 points.

5. What failed or went unchecked
================================

``electrical`` failed at FF in both modes: 28 load pins of one net in
``u_regs`` (106 loads, driven by a BUFx10 that placement repair had
inserted) read 320.3 to 326.5 ps against the 320 ps slew limit. Repair held
slews 15 ps under the limit on its own estimate, and extraction added about
21 ps on that net. A threshold swap of the driver gains 2 ps only, so the fix
is in the flow (slew margin 30 ps), for the next clean rebuild.

``rtl`` failed its register item: "683 of 14592 registers' next states differ
from the RTL", 681 of them unmatched and 2 (``w2_r0[15]`` of both lanes)
with a counterexample, and its random item did not run. A second run of the
check alone gave the same result. The ``equiv`` check of the same run proved
all 14,135 registers and 67 outputs of the final netlist equal to the
synthesized netlist, and that netlist is the same as R09's, line for line
apart from the source-path attributes. R10's ``rtl`` check proved R10's final
netlist, which ``equiv`` proved equal to the same synthesized netlist, equal
to the RTL. The failure therefore sits in how the check pairs the registers
of this final netlist, which was not read further.

``--release`` was not run on R11.
