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
=== ================= ============ ========= ========== ======== ======== ===== ============= ==========

Records: R01 in ``r01_first_synthesis.rst``, R02 in ``r02_warp_recut.rst``,
R03 in ``r03_synthesis_target.rst``, R04 in
``r04_accumulator_loop.rst``, R05 in ``r05_clock_tree_trial.rst``, R06 in
``r06_placement_met.rst``, R07 in ``r07_stage_balance.rst``, R08 in
``r08_first_route.rst``, R09 in ``r09_full_pass.rst``, R10 in
``r10_timing_eco.rst``, R11 in ``r11_clean_rebuild.rst``, R12 in ``r12_second_rebuild.rst`` (its
sign-off was stopped after the slack check), R13, the release 1.0 build, in ``r13_release.rst``, R14 (the rtl check
database by database, a rebuild of R13's commit 542f9d4) in
``r14_rtl_diagnosis.rst``, and R15 and R16, the release 1.1 build, in
``r16_release.rst``, R17 (hold drift by endpoint class on R16's databases,
and a trial of the scan chains by clock leaf on R16's placement up to global
route) in ``r17_hold_recovery.rst``, and R18, the release 1.2 build, in
``r18_release.rst``, and R19, the release 1.3 build with spare cells, in
``r19_release.rst``, and R20 (the metal-only ECO trial of record bit 2 on
R19's database; WNS, TNS and hold are those of the new paths at SS, TNS
over the 57 missing endpoints) and R21 (the timing ECO's hold step on R19's
routed database) and R22 (the trial's second attempt) in ``r20_eco_trial.rst``. R15, a clean clone of commit 892e2fe, was stopped in
detailed routing so that the release build would carry a fix of
``scripts/hold_buffers``; R16 repeats it from commit 89ef0c5, with its ECO
stage and sign-off from commit 609fff2. R09 to R13, R16, R18 and R19 are timed by ``signoff`` from its own
extraction, worst over both modes and SS, TT and FF, and their area is cells
and macros without fill. R08's
timing uses placement-estimated parasitics on the routed database and
propagated clocks, and its area includes fill. The clock-tree row of R05 is timed with the
sign-off constraints of the functional mode and propagated clocks.
Excerpts of the R10, R13, R16 and R18 sign-off output, R13's, R16's and R18's project checks, the insertion-delay reports, R14's table of unpaired registers and R17's, R18's and R19's drift tables and R17's hold-buffer table are kept in ``runs/excerpts/``, and ``runs/signoff.csv`` holds the figures that ``signoff run --record`` wrote for R19.
