.. =====================================================================
.. r04_accumulator_loop.rst
.. Placement after the accumulator and loader changes
.. =====================================================================

####################################################
R04 Placement after the accumulator and loader fixes
####################################################

1. Cause and fix
================

R03 failed in three places, each traced to its cause in the paths.

* The accumulate loop (-172.8 ps) started at one segment-select register with
  about 200 loads, in front of adders that ABC had left as ripple chains. The
  select is now decoded a cycle early into 34 copies of at most 16 loads, the
  column sums shift as a queue so that no 8:1 read mux remains, and the loop is
  one Kogge-Stone add of carry-save rows.
* The loader's input paths (-107.2 ps) ran from ``s_axis_tid`` through the job
  selection into the descriptor snapshot, against the 380 ps input budget. The
  stream now enters a one-beat input register, and the loader decides from it.
* The gradient (-51.5 ps) lost part of its select to the accumulator's input.

2. Results
==========

The flow and its settings were those of R03, on commit 09ac5a8. The table
below compares the two runs after detailed placement at the slow corner.

========================== ============ ============
Figure                     R03          R04
========================== ============ ============
synthesized cells          92,245       88,451
placed cells               88,151       83,092
standard-cell area         12,621 um2   12,171 um2
utilization at floorplan   53.9%        53.0%
WNS                        -172.8 ps    -28.0 ps
TNS                        -86.9 ns     -0.31 ns
failing endpoints          1,077        21
worst hold                 +2.3 ps      +6.1 ps
SLVT share                 17.2%        16.3%
stage spread               271.5 ps     278.5 ps
========================== ============ ============

All 21 failing endpoints are in the gradient's output register, from the
interpolated pixel through the line-buffer read and the two differences::

  Startpoint: g_interp[0].u_warp_interp/pixel[19]
  Endpoint:   u_gradient/corr[55]
  918.4 ps data arrival, slack -28.0 ps

The placement guard of the flow passed: ten macros legal and every supply
pin connected after the connect of the repair buffers.

3. What failed or went unchecked
================================

``scripts/fanout_check`` failed on this database with four warp registers over
24 loads (worst 85). Commit 9c1caa2 clones them, and a full synthesis of that
commit passes the check, but it has not been placed. The stage spread is
still over its limit. No clock tree, routing or sign-off was run.
