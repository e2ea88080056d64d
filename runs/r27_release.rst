.. =====================================================================
.. r27_release.rst
.. Release 1.5.1: release 1.5 built in one clean run
.. =====================================================================

###############################################
R27: release 1.5.1, one clean run from RTL
###############################################

1. Run
======

R27 is a clean clone of commit 1c4084a with an empty build folder and an
empty HOME, running the README's release command from 17:09 on 25 December
on the machine of R25 and R26 (15 cores, 47 GB):

.. code-block:: sh

   make -k -j5 signoff release

The clone was fast-forwarded three times while the layout was being built,
each time before the ECO stage had started (it began at 19:51, when the
routed GDS was written):

========= ======== =============================================================
Time      Commit   What changed
========= ======== =============================================================
18:41     0ff42fd  ``flow/eco.tcl`` reads the routed block's extraction back
                   after a repair, before the threshold swaps (commit 22aac0a);
                   interface 4.1's access time, README
19:13     224d7e7  ``flow/eco.tcl``: the comment on that read states what it
                   gives
19:13     a8fd60a  R26's record and its release verdict, README
========= ======== =============================================================

No stage before the ECO stage reads any of these files, so the synthesis,
floorplan, placement, tree and routing are those of 1c4084a, which are
those of commit 2e8e69f that R25 built: R27's synthesized netlist equals
R25's but for the clone's folder name in its source attributes, and its
routed database (``routed.odb``, 165,838,337 bytes) differs from R25's in 8
bytes, each the digit of that folder name. The detailed route's passes left
the same violation counts as R25's (23,718, 2,750, 1,569, ..., 0). The ECO
stage, the sign-off and the release verdict ran with commit a8fd60a's files,
which for the layout are those of commit 224d7e7.

Beside the run, R26's release verdict ran on R25's build with 6 threads
from 17:10 to 17:55 (``r25_release.rst``, section 7); two Verilator builds
of the bench measured interface 4.1's access time from 17:12 to 17:25; four
scratch OpenROAD sessions of one thread each ran on R25's routed database
between 18:07 and 19:05; and one database comparison with R26 ran during
the release verdict. None of them wrote into R27's clone or build folder.

2. ECO stage
============

::

  [INFO FLW-0968] ECO: 109 slew or capacitance violations before repair
  [INFO FLW-0964] ECO: worst hold 5.5 ps before hold repair
  [WARNING FLW-0967] ECO: hold step left out (ECO_HOLD=0), worst hold 5.5 ps in this session
  [INFO RSZ-0034] Found 3 slew violations.
  [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
  [INFO FLW-0969] ECO: 0 slew and 0 capacitance violations after repair
  [INFO FLW-0965] ECO: 3 new cells, 0 resized or moved, 6 nets routed again
  [INFO DRT-0199]   Number of violations = 142.
  [INFO DRT-0199]   Number of violations = 39.
  [INFO DRT-0199]   Number of violations = 32.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0960] ECO round 0: 66 endpoints within 10.0 ps, 34 cells to SLVT
  [INFO FLW-0960] ECO round 1: 50 endpoints within 10.0 ps, 0 cells to SLVT
  [INFO FLW-0961] ECO: 34 cells swapped to SLVT

The repair is R26's: three BUFx24, on the scan-enable nets ``net8016`` and
``net8108`` and on the record queue's ``rec_ready`` select
``u_record/net6385``, and the incremental route took 32 minutes at a peak of
33.1 GB, with the same violation counts as R26's. With the extraction read
back after the repair (``flow/eco.tcl``), the swaps found 66 endpoints within
10 ps, the count that the scratch session of ``r25_release.rst`` section 7
predicted, and swapped 34 cells to SLVT (R25 51, R26 1).

3. Sign-off
===========

The sign-off ran from 20:46 to 21:18 and gave SIGNOFF PASS, 28 passed
(``record`` wrote its figures to ``runs/signoff.csv``); the release verdict
followed at 21:18 (section 4). The whole output with the project checks is
in ``runs/excerpts/r27_signoff.txt``.

====== ====== ============================================ ==================== ======================
Mode   Corner Setup (ps), R27                              Hold (ps), R27       R26 setup / hold (ps)
====== ====== ============================================ ==================== ======================
func   SS     +10.3 (``u_warp_interp`` to ``u_gradient``)  +27.5                +4.1 / +27.5
func   TT     +139.3 (``rec_ready``)                       +14.5                +114.4 / +14.5
func   FF     +186.7 (``rec_ready``)                       +6.4                 +172.1 / +6.4
shift  SS     +4,687.6                                     +10.4                +4,687.6 / +10.4
shift  TT     +4,797.1                                     +9.8                 +4,797.1 / +9.8
shift  FF     +4,855.4                                     +6.4                 +4,855.4 / +6.4
====== ====== ============================================ ==================== ======================

The worst setup at SS is now ``g_interp[0].u_warp_interp/pixel[19]`` to
``u_gradient/diff_above[20]`` (+10.3 ps), and the ``rec_ready`` paths into
the record queue, R26's worst (+4.1 ps), are no longer the worst at SS. Hold
is R26's at every corner in both modes. Against R26's final database, 33
cells have another master (31 RVT and 2 LVT to SLVT, same footprint), no
cell moved, and the sign-off's wire length (496,111 um) and via count
(892,191) are R26's. Power at the workload is 84.083 mW (R26 84.082;
leakage 1.526 mW against 1.526), static drop 1.83% and 1.44%, port skew
31.6 ps, clock slew 37.0 ps, all as R26. Coverage 99.77% and 99.56%,
mutants 30 of 30 and 20 of 20, ``rtl`` 14,539 of 14,802 next states proved
and 64 random runs without a difference, ``equiv`` 14,247 of 14,247, DRC,
LVS and routing clean.

Every project check passed: scan flush 16 of 16, four-state reset, warp
latency, stage spread 132.7 ps (W9 549.7 to W0 682.4 ps), fanout,
insertion delay ``core_clk`` SS 215.1 to 319.9 ps and FF 137.5 to 207.2 ps,
SLVT 16.2% placed, hold buffers 982 (0.118 mW), floorplan 53.4%, spare map
(reach 19.81 um, line for line R26's, ``runs/excerpts/r26_spare_map.txt``),
``rtl_cosim`` and every hand-off view. ``scripts/hold_drift``, which had not
ended in R26, ended; its rows over all endpoints of each class are in
``runs/excerpts/r27_hold_drift.txt`` (section 6 compares them with the
margins). The record port: ``rec_data[2]`` has 312.7,
355.9 and 380.3 ps of setup slack and 95.8, 63.5 and 43.6 ps of hold slack
at SS, TT and FF, as in R26, and the port's worst setup is on ``rec_valid``
(269.8 ps at SS).

4. Release verdict
==================

Make started the release verdict at 21:18, beside the project checks, the
hand-off views and ``scripts/hold_drift``:

::

  PASS  routing      6 of 6 items passed, 1403 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS gavia_ccm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ended at 21:50, and make ended with status 0 after 4 hours 40 minutes
50 seconds, at a largest resident set of 33.9 GB (the ECO stage's router).
The whole output is in ``runs/excerpts/r27_release.txt``; ``record``
compared the figures that R27's sign-off had just written to
``runs/signoff.csv``.

5. Run time
===========

================================ ============ ============ ============
Point in the run (minutes)       R24          R25, R26     R27
================================ ============ ============ ============
synthesis done                   4            10           7
placement done                   17           41           32
tree done                        29           66           49
global route done                --           94           73
route done                       97           196          153
routed GDS                       --           204          162
final database                   109          216 (R25)    217
base sign-off done               166.4        106 (R26)    249
release verdict done             --           --           281
================================ ============ ============ ============

R26's times count from its own start at 14:37. R27's detailed route took
71 minutes (R25 88, R24 45), its first pass 24 minutes at 3 hours of CPU
(R25 31.6 minutes, R24 16.2), so the machine ran at about three quarters of
R24's speed per core, against about half in R25. Its largest resident set
was 33.9 GB, in the ECO stage's route.

6. What failed or went unchecked
================================

- The clone did not start at the tagged commit: it started at 1c4084a and
  was fast-forwarded three times before the ECO stage (section 1). Every
  stage ran with the files of a8fd60a, or with files that a8fd60a leaves
  unchanged, but no run has started at a8fd60a itself.
- The ECO stage's fix was tried before R27 only in scratch sessions without
  the repair's route (``r25_release.rst``, section 7). After a repair the
  swaps judge a split net with its wire from before the split and a new
  buffer's net with the session's estimate; a new extraction after the
  repair's route would judge them exactly, and the stage does not make one.
- ``scripts/hold_drift``: over the endpoints that the global route
  estimate put under 30 ps, which the margins of ``constraints/flow.sdc``
  are set from, the drift stays within each class's margin but for scan
  hops across two leaves (-11.5 ps against 9 ps, 958 endpoints); the core
  class reaches its 10 ps exactly. Over all endpoints the port and SRAM
  classes drift up to -32.3 and -32.1 ps, on endpoints that the estimate
  put 30 ps or more clear. Hold at sign-off is met (+6.4 ps at FF), and the
  margins were not changed in this release.
- R26's release verdict and four scratch sessions ran beside R27's first
  stages (section 1), so R27's times to the tree are not those of a machine
  to itself.
- The SRAM model is typical only, so paths through the SRAMs, their power
  and the IR drop are estimates (``doc/integration.rst``, section 7).

7. Register access time
=======================

Interface 4.1 gives the access time of the register port. It was measured
again on release 1.5's RTL with a copy of the bench, outside the repository,
that prints the length of each access of its ``reg_access`` task in
``cfg_clk`` cycles (from the cycle in which ``reg_req`` rises to the cycle
of ``reg_ack``, both counted), built by Verilator as sign-off builds the
bench and run with each of the twelve run lists of ``design.json``:

=========================================== ========= ====== ====== ====== ======
Runs                                        Accesses  5      6      8      9, 10
=========================================== ========= ====== ====== ====== ======
nine runs without a reset after the first   2,868     197    2,671  --     --
(after each run's first access)
first access of every run                   12        --     --     12     --
``core_reset``, ``cfg_reset``, ``resets``   538       56     454    8      20
(after each run's first access)
=========================================== ========= ====== ====== ====== ======

The first access of each run is raised before the configuration domain has
left its reset and waits for it. The accesses of 8 to 10 cycles after the
first come only in the three runs that reset the block while they run. The
same bench with the bridge of commit fc47767, before the register-port
mend, gave the same counts in the ``regmap`` run (755 of 6 cycles) and the
``commit`` run (27 of 5 and 491 of 6), each with a first access of 8.
