.. =====================================================================
.. r08_first_route.rst
.. First route and GDS of the full block
.. =====================================================================

#######################################
R08 First route and GDS of the block
#######################################

1. Run
======

The placed database of R06 (commit a991682) was taken through the flow's
stock clock tree (as in the R05 trial), global and detailed routing on M2 to
M7, fill and the GDS merge. ``make gds`` stopped after the finish step
because it did not call the GDS merge; the Makefile now does, and the merge
was run by hand on the same work folder.

2. Results
==========

The figures are listed below. Timing was read with ``constraints/func.sdc``,
propagated clocks and placement-estimated parasitics on the routed database,
not extracted ones, so they are estimates.

=============================== ========================================
Figure                          Value
=============================== ========================================
global route overflow           0 on every layer, 19.0% usage
detailed route violations       26,689, 2,957, 1,965, 35, 2, then 0
wire length                     534,058 um
hold buffers from the tree step 10,646
insertion delay, core_clk, SS   335.4 to 480.6 ps, skew 145.2 ps
worst setup                     -104.4 ps, one endpoint
worst hold                      +28.2 ps
instances, with fill            228,629
=============================== ========================================

The one failing setup path is the scan chain's pass from ``cfg_clk`` into
``core_clk``::

  u_cfg_bridge/acc_addr[13]/SI   required 901.6  arrival 1006.0  slack -104.4

In the functional mode ``scan_en`` is held at 0, so the path is a shift path
only, but the set_max_delay that bounds the register-port crossing covers
every path from ``cfg_clk`` to ``core_clk``.

3. What failed or went unchecked
================================

The insertion delay (480.6 ps) is over the 350 ps limit and comes from the
stock tree, which puts the SRAMs and clock gates on a macro tree. The
crossing bound must be narrowed to the functional crossing registers. No
parasitic extraction, FF-corner timing, shift-mode timing, ``signoff run``,
DRC or LVS was run on this GDS, and it is not kept in the repository.
