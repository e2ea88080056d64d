.. =====================================================================
.. r24_release.rst
.. Release 1.4: the base and the low-coverage change
.. =====================================================================

##########################################################
R24: release 1.4, the base and the low-coverage change
##########################################################

1. Run
======

A clean clone of commit b6c82e8 (tag ``v1.4``), with an empty build folder
and an empty HOME, ran the README's release command once, uninterrupted, on
a machine of 15 cores and 47 GB, from 23:47 on 24 December:

.. code-block:: sh

   make -k -j5 signoff release

It built release 1.3's base from the frozen RTL and scripts, then the
low-coverage change from the base's final database (``make eco``), signed
off the base without ``--record`` and the change with ``--record``, ran the
project's checks on both databases and wrote both sets of hand-off views,
and then ran ``--release`` on both, side by side. Nothing was patched or
rerun by hand. The run took 196 minutes (3:15:57), and its largest process, the
change's detailed router, held 34.1 GB resident at its peak (35.0 GB for
the whole run, the largest resident set that ``time`` saw). The change's route ran with only RTL checks and the
placed database's checks beside it.

2. Verdicts
===========

=============================================== ================================================
Run                                             Verdict
=============================================== ================================================
``signoff/gavia_ccm.toml`` (base)               SIGNOFF PASS, 29 passed (``lock`` 3 of 3,
                                                ``record`` equal to R19's rows)
``signoff/gavia_ccm_eco.toml --record``         SIGNOFF PASS, 29 passed (``frozen`` 3 of 3)
(change)
base ``--release``                              SIGNOFF PASS, 29 passed (``record`` 22 of 22)
change ``--release``                            SIGNOFF PASS, 30 passed (``record`` 22 of 22)
=============================================== ================================================

Every project check passed on both databases but one. ``scripts/eco_hold``
did not run in the release run: the Makefile gave it the list of renamed
registers where the script now takes the list of used spares, and it failed
on the first line it could not parse. Run by hand on the release run's two
sign-off folders with the list of used spares, it fails on the target it
checks (section 5). The Makefile was corrected after the run; the miss stands in
``signoff/pending``, and it is why make ended with exit status 2.

``scripts/base_digest`` found the base equal to release 1.3's final
database: 219,128 cells, 219,128 GDS placements and 22 base layers with
20,850,931 shapes. Its move test, the spare map's drop test on the changed
database and the floorplan check's high-route test each failed their bad
input, as they should.

3. The change
=============

The change is R23b's (``runs/r23_eco_third.rst``): a bit-2 queue of its own
with ``rec_ready`` as the last select, one entry's cone in each of clusters
63, 51, 39 and 27, the flag in cluster 50, LAST_RECORD bit 2 in cluster 38.
The stage reproduced it: 39 spares, 61 nets routed again, detailed route
100, 28, 27, 0 violations in 21.5 minutes, 34.1 GB at the router's peak. The
changed netlist was synthesized at the start of the run, beside the base's
synthesis; the stage itself took 33 minutes after the base's final database
(109 to 142 minutes into the run).

================================ ========= =======================================
Cluster, spares used             Distance  Used for
================================ ========= =======================================
c63: ff0, nand1, oai0, nor1,     --        entry 0; the ``rec_data[2]`` port's
aoi0, inv0                                 inverter, 21 um from the pin
c51: ff0, nand1, oai0, nor1,     4.1 um    entry 1; two BUFx2 for ``send``
aoi0, inv0, buf0, buf1                     (distance from ``u_record/_3079_``)
c39: ff1, nand1, oai0, nor1,     --        entry 2
aoi0, inv0
c27: ff1, nand1, oai0, nor0,     --        entry 3 and the flag's inverse
aoi0, inv0, inv1
c50: ff1, nand0, nand1, aoi0,    8.2 um    the flag and its two BUFx2
inv1, buf0, buf1                           (distance from the normalizer's centre)
c38: ff1, inv0, nor0, nor1,      11.5 um   LAST_RECORD bit 2 (distance from the
aoi0                                       read mux ``u_regs/_19889_``)
================================ ========= =======================================

The new paths (``scripts/eco_paths``, with sign-off's extraction and 5% OCV):

====== ======================================= ======================================
Corner Worst setup                             Worst hold
====== ======================================= ======================================
SS     +167.2 ps, ``rec_ready`` to entry 3     +40.4 ps, entry 2's scan hop
TT     +246.5 ps                               +23.4 ps
FF     +288.9 ps                               +14.4 ps
====== ======================================= ======================================

4. Before and after
===================

The base is release 1.3's to the last figure that sign-off records. The
change is compared with the base and with R22, the second attempt.

==================================== ==================== ==================== ====================
Figure                               R19 / R24 base       R22                  R24 change
==================================== ==================== ==================== ====================
func setup SS / TT / FF (ps)         +11.4 / +148.1 /     -3.0 / -- / --       +11.4 / +144.9 /
                                     +213.9                                    +213.2
func hold SS / TT / FF (ps)          +26.0 / +13.6 / +1.5 --                   +25.8 / +13.8 / +1.7
shift setup SS / TT / FF (ps)        +4,688.4 / +4,796.5  --                   +4,687.9 / +4,796.1
                                     / +4,854.1                                / +4,853.7
shift hold SS / TT / FF (ps)         +9.2 / +8.5 / +1.5   --                   +8.6 / +8.1 / +1.7
``rec_ready`` to ``entry_data[118]`` +23.1                -3.0                 +14.4
at SS (ps)
worst slew at SS (ps)                270.4                348.6 (spare input)  270.4
port skew ``core_clk`` SS (ps)       34.0                 not run              33.6
power at the workload (mW)           84.006               --                   84.006
wire (um)                            491,363              --                   491,812
synthesized cells                    88,296               --                   88,420
registers proved equal (``equiv``)   14,235 of 14,235     14,235 of 14,235     14,238 of 14,238
next states proved (``rtl``)         14,574 of 14,795     not run              14,579 of 14,793
spares used, nets routed again       --                   33, 57 (73 by        39, 61 (77 by
(by the stage; by ``frozen``)                             ``frozen``)          ``frozen``)
IR drop VDD / VSS                    1.74% / 1.60%        --                   1.74% / 1.60%
==================================== ==================== ==================== ====================

The block's worst setup at SS stays +11.4 ps, on a warp path that the
change does not touch, so the change takes none of the base's margin
there. On its own ``rec_ready`` path it takes 8.7 ps, through the slew of
the QN net of ``entry_valid[3]``, which now runs 32 um to cluster 27
(``runs/r23_eco_third.rst``, section 4). ``frozen`` found no change to the
base layers, pins and outline; by name it counts 6 cells added and 8
removed, the 6 renamed flops among them (the other two were not traced).

5. Hold of the base's endpoints
===============================

``scripts/eco_hold`` on the two sign-off folders of this run, by hand:

====== ====== ========== ============ =========== =====================================
Mode   Corner Base (ps)  Change (ps)  Worse >1 ps Worst base endpoint after the change
====== ====== ========== ============ =========== =====================================
func   SS     +26.0      +25.8        0           ``u_corr_accum/sums[254]`` SI
func   TT     +13.6      +13.8        0           ``u_corr_accum/term_q[148]`` SI
func   FF     +1.5       +1.7         0           ``u_corr_accum/term_q[148]`` SI
shift  SS     +9.2       +8.6         0           ``u_cfg_bridge/reg_rdata[7]`` D
shift  TT     +8.5       +8.1         0           ``u_cfg_bridge/reg_rdata[7]`` D
shift  FF     +1.5       +1.7         0           ``u_corr_accum/term_q[148]`` SI
====== ====== ========== ============ =========== =====================================

At FF, which binds hold, the change gains 0.2 ps, on the spare scan hop
from cluster 70 over SRAM bank 0, which it was not to worsen. At SS, and at
TT in the shift mode, the worst base endpoint holds 0.2 to 0.6 ps less than
before, against the target of no worse than R19's. On ``reg_rdata[7]`` the
launch clock arrives 0.4 ps earlier because the extracted load of the core
clock trunk net driven by ``clkbuf_2_2_0`` fell from 9.20 to 8.79 fF,
although no clock net was routed again. That is the only cause traced; the
miss is listed in ``signoff/pending`` under ``eco_hold``.

6. Run time and the route
=========================

============================ ============ ============ ============
Point in the run (minutes)   R18          R19          R24
============================ ============ ============ ============
synthesis done               --           4            4
placement done               --           16           17
tree done                    --           27           29
route done                   --           92           97
base's final GDS             --           104          109
change's final GDS           --           --           142
base's sign-off done         --           124.5        166.4
both release verdicts        --           --           195.8
whole run                    86.6         126.0        195.9
============================ ============ ============ ============

R24 rebuilt R19's base, so its detailed route did the same work, and it
did: 23,441, 2,413, 1,568, 37, 6, 5, 5 and 0 violations after its eight
passes, as in R19, with the same peak of 31.6 GB. Its passes took 16.2,
17.0, 7.9 and 3.1 minutes and the route 45.4 minutes in all (R19 15.9,
15.6, 7.2, 3.0 and 49.1; R18 32.9). So R19's route time is that of this
base on this kind of machine, and repeats. R18's route log is gone, so its
passes cannot be set against these. Against R18, every stage of R19 took
1.25 to 1.92 times as long, synthesis too (2.6 against 3.8 minutes, and 4
in R24), although synthesis reads the same RTL with the same settings in
both and gives the same 88,296 cells. The spares added 1.5% to the cells,
1.0% to the wire and 0.8% to the vias; run R16, larger on all three,
routed in 30.0 minutes. The figures that remain point to R18 having run
on a faster machine of the same kind, not to more work in R19, and that
cannot be confirmed without R18's CPU times. The base is frozen, so none
of this changes the base; R24's route log, stage times and resource
summary are kept among the excerpts (``runs/excerpts/r24_*.txt``) for the
next comparison.

7. What failed or went unchecked
================================

- ``scripts/eco_hold`` did not run in the release run (Makefile argument);
  by hand it misses its target by 0.2 to 0.6 ps at SS and TT (section 5).
- The change's cost on the ``rec_ready`` path (8.7 ps, through a far tap on
  a flop's QN) was found after R23b and left, since +14.4 ps remains.
- ``frozen``'s count of 8 cells removed by name holds two that were not
  traced to a cell.
- The SRAM model is typical only, so paths through the SRAMs, their power
  and the IR drop are estimates (``doc/integration.rst``, section 7).
