.. =====================================================================
.. r06_placement_met.rst
.. Placement meets setup at the slow corner
.. =====================================================================

##############################################
R06 Placement meets setup at the slow corner
##############################################

1. Cause and fix
================

R05's last failing paths ran from the normalizer's block index through the
accumulator's holding-set select. The normalizer now registers the selected
block, and the index moves one phase before each block's period, so the select
has a cycle of its own (commit a991682). The bench, including its
exact-boundary keep cases, passes.

2. Results
==========

The table below compares R05 and R06 after detailed placement, at the slow
corner with placement parasitics, 5% OCV and ideal clocks.

========================== ============ ============
Figure                     R05          R06
========================== ============ ============
synthesized cells          88,764       88,808
placed cells               82,966       83,163
standard-cell area         12,284 um2   12,362 um2
utilization at floorplan   53.4%        53.6%
WNS                        -32.6 ps     +38.8 ps
TNS                        -0.06 ns     0.0
worst hold                 +2.8 ps      +12.2 ps
SLVT share                 18.5%        17.4%
fanout check               PASS         PASS
stage spread               336.7 ps     363.9 ps
========================== ============ ============

The project's checks on this database::

  PASS fanout_check: 3654 warp-lane registers, none drives more than 24 loads
  PASS slvt_check: 14443 of 83163 cells SLVT (17.4%, limit 35%)
  PASS floorplan_check: utilization 53.6%, aspect 1.50, 10 SRAMs, chains 869/870, 21 clock gates
  FAIL stage_spread: W0 to W12 arrivals 436.4 to 800.3 ps, spread 363.9 ps (limit 141)

3. What failed or went unchecked
================================

The stage spread grew as the short stages (W1, W8) got shorter in placement.
The clock tree of R05's trial is not fixed yet, so this database has not been
taken through the tree, routing or sign-off.
