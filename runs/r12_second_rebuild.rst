.. =====================================================================
.. r12_second_rebuild.rst
.. Clean rebuild with the slew margin of 30 ps
.. =====================================================================

########################################
R12 Clean rebuild with 30 ps slew margin
########################################

1. Run
======

A clean clone of commit 86414c6 (R11's flow with ``SLEW_MARGIN`` 30 ps),
with an empty build folder, was built with ``make gds NUM_CORES=8`` to the
final GDS, with 0 router violations after the detailed route (41 minutes,
32 GB). ``make -k -j3 signoff SIGNOFF_ARGS=--record`` then started in the
same clone at commit 2b16ea8, which changes no file that the flow reads.

2. Results
==========

The sign-off run was stopped after 15 minutes, once ``slack`` had failed,
so ``rtl``, ``gatesim``, ``power``, ``ir``, ``drc`` and the record were not
reached, and ``runs/signoff.csv`` was not rewritten. The lines it had
printed, and the project's checks on the same database:

::

  PASS  electrical   13 of 13 items passed, 171 s
  FAIL  slack        32 of 36 items passed, 177 s
  PASS  equiv        6 of 6 items passed, 251 s
  PASS  lvs          7 of 7 items passed, 312 s
  PASS insertion_delay: core_clk SS 221.2 to 331.9 ps, FF 143.6 to 217.8 ps (limit 350)
  PASS stage_spread: extracted/propagated, data path W9 597.2 ps to W0 676.6 ps, spread 79.4 ps (limit 141)
  PASS hold_buffers: counted 4868 buffers in 6 classes

``slack`` failed one hold endpoint in both modes, ``scan_in[10]`` to
``g_lane[1].u_warp_coord/den_select[12]/SI``, by 3.6 ps at FF and 0.07 ps at
TT. The path is the port's hold buffer, its input buffer and a 13.9 fF wire
to the first flop of chain 10. The flow's own view after the ECO stage read
-9.6 ps there with the port class's extra 10 ps, so detailed routing had
taken about 30 ps from what repair left at global route. The slew failure of
R11 is gone (``electrical`` passes at every corner).

Hold buffers by class (R12, FF, R12's flow constraints):

================================ ======= ========= ========== =============
Class                            Buffers Endpoints Worst hold Below 0 before
                                                   before ps
================================ ======= ========= ========== =============
scan shift hops                  4,082   4,009     -27.3      451
core_clk functional              119     929       -15.7      16
SRAM inputs                      68      650       -26.3      40
clock crossings                  9       34        0.0        0
ports and other                  233     873       -9.9       164
on paths of several classes      357     1,469     -26.1      135
================================ ======= ========= ========== =============

The total is 4,868 (4,552 after the tree, 316 after routing).

3. What failed or went unchecked
================================

A hold step was added to the ECO stage (cells on paths within 5 ps of hold
one threshold slower, in footprint, where setup slack exceeds 100 ps). Its
first run on R12 stopped with a segmentation fault in OpenROAD while it read
the pins of the failing path, after the first cell, and a second trial in a
session of its own crashed at the same place. The step was taken out again,
so R12's hold miss stands, and no release run was made. The cause of the
crash was not found.
