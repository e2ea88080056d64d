.. =====================================================================
.. r03_synthesis_target.rst
.. Synthesis target below the period
.. =====================================================================

###########################################
R03 Synthesis target below the period
###########################################

1. Cause and fix
================

In R01 the accumulator paths arrived at 765 ps in a wire-free timing of the
synthesized netlist and at 1,135 ps after placement. ABC maps against its own
delay model, without wires, derates, uncertainty or the scan flops that replace
the plain ones, so it relaxes adders into ripple chains as long as they meet the
target it is given. The target was lowered from 941 ps to 750 ps, which leaves
about 190 ps for 5% derate (47 ps), 28 ps of uncertainty, the scan flop's
setup and clock-to-output penalty (about 30 ps) and placed wire. This run also
took the recut warp RTL of commit 427b5dc complete.

2. Results
==========

The table below compares this run with R02 after detailed placement.

========================== ============ ============
Figure                     R02          R03
========================== ============ ============
synthesized cells          92,061       92,245
placed cells               87,313       88,151
standard-cell area         12,737 um2   12,621 um2
WNS                        -175.6 ps    -172.8 ps
TNS                        -107.4 ns    -86.9 ns
failing endpoints          --           1,077
warp-lane worst slack      +103 ps      met
SLVT share                 16.9%        17.2%
utilization at floorplan   53.9%        53.9%
========================== ============ ============

The warp now meets timing in every stage. What remains::

  u_corr_accum/g_column[7].column_sums[47]   -172.8 ps  (accumulate loop)
  u_loader/entry                             -107.2 ps  (input path, fixed in 2927bbe)
  u_gradient/corr                            -51.5 ps   (line-buffer read and differences)

Stage spread, measured by ``scripts/stage_spread`` on this database::

  W0 801.8  W1 548.5  W2 736.0  W3 801.5  W4 716.4  W5 820.0  W6 731.0
  W7 729.4  W8 554.6  W9 605.6  W10 595.2  W11 760.1  W12 619.8
  FAIL stage_spread: W0 to W12 arrivals 548.5 to 820.0 ps, spread 271.5 ps (limit 141)

``scripts/fanout_check`` failed on four warp registers, the worst
``u_warp_fetch/queue_valid`` with 86 loads, and ``scripts/slvt_check`` and
``scripts/floorplan_check`` passed.

3. What failed or went unchecked
================================

The accumulator and the gradient need RTL changes, and the stage spread needs
W1, W8, W9, W10 and W12 filled or the long stages shortened. No clock tree,
routing or sign-off was run on this database.
