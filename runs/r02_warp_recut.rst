.. =====================================================================
.. r02_warp_recut.rst
.. Placement after the warp stage recut
.. =====================================================================

######################################
R02 Placement after the warp recut
######################################

1. Cause and fix
================

A per-module estimate of the first warp RTL (yosys and OpenSTA at the slow
corner) put seven of the thirteen stages over 650 ps and three over the
period: W2 at 941 ps, W12 at 904 ps and W4 at 884 ps. Each multiply ended in
a ripple adder in the same stage as its partial products. The stages were
recut so that each multiply ends a stage as two carry-save rows and the next
stage finishes it with one Kogge-Stone add, the W0 loop became one add of
registered operands, and the seed table moved into W1. The latency stayed at
13 cycles from W0 and 4 from coordinate issue.

2. Results
==========

The flow of R01 was run again on the RTL while the recut was in progress,
before the last fanout clones of W5 and W9 were in. The table below compares the
two runs at the slow corner after detailed placement.

======================== ============ ============
Figure                   R01          R02
======================== ============ ============
synthesized cells        91,455       92,061
placed cells             86,685       87,313
utilization at floorplan 53.3%        53.9%
WNS                      -263.7 ps    -175.6 ps
TNS                      -134.2 ns    -107.4 ns
worst warp-lane slack    below 0      +103 ps
SLVT share               not read     16.9%
======================== ============ ============

The worst paths were still the correlator's accumulate loop (-175.6 ps). The
next were the loader's input paths from ``s_axis_tid`` through the job
selection into the descriptor snapshot, at -106.4 ps against the 380 ps input
budget, the gradient at -7.5 ps and the normalizer at -0.1 ps. The floorplan
check passed. The fanout check failed on three registers:
``u_warp_fetch/queue_valid[0]`` with 89 loads and two copies of ``w5_r1`` with
25 and 26.

3. What failed or went unchecked
================================

The clock tree trial was stopped while its setup repair worked on the
accumulate loop, so no tree figures exist from this run. The bench found that
the recut W0 left its increment register without a reset, so the first tile
after a core reset started from a stale increment (runs ``core_reset``,
``resets`` and ``lanes``). The register now resets to zero.
