.. =====================================================================
.. r07_stage_balance.rst
.. Coordinate stages rebalanced
.. =====================================================================

##################################
R07 Coordinate stages rebalanced
##################################

1. Cause and fix
================

In R06 the coordinate stages W1 and W8 held little work (seed table, clamp),
while W0, W3 and W5 ended in long adds, so the stage arrivals spread over
363.9 ps against the 141 ps of the requirements. Work was moved into the short
stages: the partial products of m16 * r0 and their first compression level
into W1, the rest of that tree and the carry into bit 16 of c into W2 (so W3
is one 17-bit add), and the low carry of the coordinate adds into W7 with its
final add in W8. No result bit, latency or port changed, the unit regression
at 1, 2 and 3 lanes and the bench pass, and ``scripts/warp_latency`` still
gives 4 cycles from issue and 14 from W0.

2. Results
==========

The table below compares R06 and R07 after detailed placement at the slow
corner, with the same flow settings.

========================== ============ ============
Figure                     R06          R07
========================== ============ ============
synthesized cells          88,808       89,151
placed cells               83,163       83,543
standard-cell area         12,362 um2   12,440 um2
WNS                        +38.8 ps     +34.9 ps
worst hold                 +12.2 ps     +0.5 ps
SLVT share                 17.4%        16.3%
stage spread               363.9 ps     314.4 ps
spread of W1 to W8         355.2 ps     146.0 ps
========================== ============ ============

``scripts/stage_spread`` on R07::

  W0 849.1  W1 720.1  W2 716.5  W3 674.2  W4 696.4  W5 785.4  W6 739.0
  W7 639.4  W8 706.5  W9 534.7  W10 582.4  W11 742.5  W12 609.9
  FAIL stage_spread: W0 to W12 arrivals 534.7 to 849.1 ps, spread 314.4 ps (limit 141)

3. What failed or went unchecked
================================

The spread still misses. W9 (issue to the SRAM pins) and W10 (the SRAM's
clock-to-output and the select) stay near 535 to 580 ps, and W0's one-cycle
loop reached 849 ps here with no change to its logic (792 to 849 ps over three
placements), so ABC's freedom to relax adders up to its 750 ps target sets the
top. A tighter synthesis target for the loop, or work moved into W9 and W10
through a wider slot type, are the next steps. The clock tree was not run on
this database.
