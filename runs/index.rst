.. =====================================================================
.. index.rst
.. Table of implementation runs
.. =====================================================================

###################
Gavia-CCM runs
###################

Every run that decided something is listed below, with the stage it reached.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps setup
uncertainty, from placement parasitics and ideal clocks unless the stage says
otherwise. A dash marks a figure that the run did not produce.

=== ================= ============ ========= ========== ======== ======== ===== ============= ==========
Run RTL               Stage        WNS (ps)  TNS (ns)   Hold     Overflow DRC   Cells         Area (um2)
=== ================= ============ ========= ========== ======== ======== ===== ============= ==========
R01 4d57629           placement    -263.7    -134.2     +4.8     --       --    86,685        18,582
R02 recut in progress placement    -175.6    -107.4     +0.9     --       --    87,313        19,759
R03 427b5dc           placement    -172.8    -86.9      +2.3     --       --    88,151        19,643
R04 09ac5a8           placement    -28.0     -0.3       +6.1     --       --    83,092        19,193
R05 0086d53           placement    -32.6     -0.06      +2.8     --       --    82,966        19,306
R05 0086d53           clock tree   -110.9    -0.11      -57.1    --       --    --            --
R06 a991682           placement    +38.8     0.0        +12.2    --       --    83,163        19,384
R07 stage rebalance   placement    +34.9     0.0        +0.5     --       --    83,543        19,462
R08 a991682           GDS          -104.4    -0.10      +28.2    0        0     see R08       36,084
R09 9231aed           GDS          -0.15     -0.0002    +5.7     0        0     100,175       20,997
R10 9231aed           ECO, GDS     +18.2     0.0        +5.7     0        0     100,175       20,997
R11 9231aed           ECO, GDS     +10.2     0.0        +5.7     0        0     92,134        20,445
R12 9231aed           ECO, GDS     --        --         -3.6     0        --    --            --
R13 9231aed           ECO, GDS     +15.2     0.0        +5.4     0        0     92,059        20,442
R14 9231aed           ECO, GDS     --        --         --       0        --    --            --
R15 9231aed           route        --        --         --       --       --    --            --
R16 9231aed           ECO, GDS     +10.3     0.0        +4.3     0        0     91,250        20,375
R17 9231aed           global route --        --         --       0        --    --            --
R18 9231aed           ECO, GDS     +12.9     0.0        +2.3     0        0     87,055        20,055
R19 9231aed           ECO, GDS     +11.4     0.0        +1.5     0        0     88,371        20,213
R20 ECO trial         metal ECO    -121.6    -2.10      +10.2    --       0     88,371        20,213
R21 9231aed           ECO hold     +11.4     0.0        +6.5     --       --    88,376        --
R22 ECO trial         metal ECO    -3.0      -0.011     --       --       --    88,371        20,213
R23 ECO third         metal ECO    +11.4     0.0        +1.7     --       0     88,371        20,213
R24 9231aed           ECO, GDS     +11.4     0.0        +1.5     0        0     88,371        20,213
R24 ECO low coverage  metal ECO    +11.4     0.0        +1.7     0        0     88,371        20,213
R25 2e8e69f           ECO, GDS     +10.9     0.0        +6.4     0        --    --            --
R26 084dd57 on R25    ECO, GDS     +4.1      0.0        +6.4     0        0     --            20,211
R27 a8fd60a           ECO, GDS     +10.3     0.0        +6.4     0        0     88,239        20,211
=== ================= ============ ========= ========== ======== ======== ===== ============= ==========

Each run's record is listed below. The date is the day on which the run was
first recorded, since the records give only times of day.

=== ========== ============================================================== ============================
Run Recorded   What it decided                                                Record
=== ========== ============================================================== ============================
R01 2026-12-22 Full-size synthesis and placement, limited by the              ``r01_first_synthesis.rst``
               accumulator's select and ripple adders
R02 2026-12-22 Warp stages recut, so that the warp lanes meet timing          ``r02_warp_recut.rst``
R03 2026-12-22 Synthesis target lowered to 750 ps, the accumulator and        ``r03_synthesis_target.rst``
               gradient left to RTL changes
R04 2026-12-22 Accumulator loop and loader input fixed, placed at -28.0 ps    ``r04_accumulator_loop.rst``
R05 2026-12-22 Gradient split, and the stock clock tree shown to need a clock ``r05_clock_tree_trial.rst``
               plan of the block's own
R06 2026-12-22 Normalizer's block select registered, so that placement meets  ``r06_placement_met.rst``
               setup
R07 2026-12-22 Coordinate stages rebalanced, spread from 363.9 to 314.4 ps    ``r07_stage_balance.rst``
R08 2026-12-22 First route and GDS of the block, with the stock tree over the ``r08_first_route.rst``
               insertion limit
R09 2026-12-23 First full pass with the designed clock tree, sign-off failing ``r09_full_pass.rst``
               on slack, grid and IR
R10 2026-12-23 Timing ECO stage on R09's routed block, SIGNOFF PASS           ``r10_timing_eco.rst``
R11 2026-12-23 Clean rebuild failing on slew and the rtl check, so the flow   ``r11_clean_rebuild.rst``
               takes a 30 ps slew margin
R12 2026-12-23 Clean rebuild with that margin, its sign-off stopped after the ``r12_second_rebuild.rst``
               slack check
R13 2026-12-23 Release 1.0 build, open on the rtl check                       ``r13_release.rst``
R14 2026-12-24 The rtl check database by database, on a rebuild of R13's      ``r14_rtl_diagnosis.rst``
               commit 542f9d4, and its fix in synthesis
R15 2026-12-24 Clean clone stopped in detailed routing, so that the release   ``r16_release.rst``
               build would carry a fix of ``scripts/hold_buffers``
R16 2026-12-24 Release 1.1 build, signed off, with the ECO stage's hold step  ``r16_release.rst``
               off
R17 2026-12-24 Hold drift by endpoint class on R16's databases, and a trial   ``r17_hold_recovery.rst``
               of the scan chains by clock leaf on R16's placement up to
               global route
R18 2026-12-24 Release 1.2 build, signed off                                  ``r18_release.rst``
R19 2026-12-24 Release 1.3 build with spare cells, signed off                 ``r19_release.rst``
R20 2026-12-24 Metal-only ECO trial of record bit 2 on R19's database,        ``r20_eco_trial.rst``
               SIGNOFF FAIL
R21 2026-12-24 The timing ECO's hold step on R19's routed database, which the ``r20_eco_trial.rst``
               release keeps off
R22 2026-12-24 The trial's second attempt, setup -3.0 ps at SS and a slew     ``r20_eco_trial.rst``
               miss on the flag's net
R23 2026-12-25 Third attempt: a bit-2 queue of its own with ``rec_ready`` as   ``r23_eco_third.rst``
               the last select, every check but the bench's PASS; the renamed
               flops' brackets escaped
R24 2026-12-25 Release 1.4: release 1.3's base rebuilt equal to R19, and the    ``r24_release.rst``
               low-coverage change in metal only, both signed off
R25 2026-12-25 Release 1.5 build, a new base with record bit 2 and the         ``r25_release.rst``
               register-port mends; ``electrical`` failed on one scan-enable
               net, stopped in sign-off
R26 2026-12-25 R25's build restarted from its routed database with the ECO     ``r25_release.rst``
               stage's slew repair
R27 2026-12-25 Release 1.5.1: one clean run from RTL through the ECO stage's     ``r27_release.rst``
               slew repair to the release verdict, the swaps judging with the
               extraction again
=== ========== ============================================================== ============================

In R20's row of the first table, WNS, TNS and hold are those of the new paths
at SS, and TNS is over the 57 missing endpoints. R15, a clean clone of commit 892e2fe, was stopped in
detailed routing so that the release build would carry a fix of
``scripts/hold_buffers``; R16 repeats it from commit 89ef0c5, with its ECO
stage and sign-off from commit 609fff2. R09 to R13, R16, R18 and R19 are timed by ``signoff`` from its own
extraction, worst over both modes and SS, TT and FF, and their area is cells
and macros without fill. R08's
timing uses placement-estimated parasitics on the routed database and
propagated clocks, and its area includes fill. The clock-tree row of R05 is timed with the
sign-off constraints of the functional mode and propagated clocks.
Excerpts of the R10, R13, R16 and R18 sign-off output, R13's, R16's and R18's project checks, the insertion-delay reports, R14's table of unpaired registers and R17's, R18's and R19's drift tables and R17's hold-buffer table are kept in ``runs/excerpts/``, R24's to R27's in ``r24_*`` to ``r27_*``, and ``runs/signoff.csv`` holds the figures that ``signoff run --record`` wrote for R27 under ``gavia_ccm``, beside those that R24 wrote for release 1.4's change. R25 used R24's flow and RTL with record bit 2 and the register-port mends; its row is timed by ``signoff`` like R19's, and its cells and area were not reported before it was stopped. R27's cells are sign-off's count of placed cells (``placed_cells``) and its area sign-off's cell and macro area.
