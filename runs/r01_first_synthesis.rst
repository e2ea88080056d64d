.. =====================================================================
.. r01_first_synthesis.rst
.. First synthesis and placement at full size
.. =====================================================================

################################################
R01 First synthesis and placement at full size
################################################

1. Run
======

The complete RTL with ``WARP_LANES = 2`` was synthesized by the ORFS flow
(slang front end, hierarchical synthesis, no adder map, ABC speed script at
941 ps), then floorplanned at 53% utilization, scan-swapped, stitched and
placed. Timing was read at the slow corner with placement parasitics, 5% OCV,
28 ps setup uncertainty and ideal clocks.

2. Cell count by unit
=====================

The synthesized cell count of each unit is given in the table below, against
the plan's estimate.

==================== ========= ==========
Unit                 Cells     Estimate
==================== ========= ==========
ccm_corr_accum       17,291    9,000
ccm_warp_coord x 2   23,459    15,000
ccm_regs             11,798    3,000 (with the bridge)
ccm_normalizer       11,359    6,000
ccm_gradient         6,889     3,000
ccm_loader           6,347     2,000
ccm_frame_sig        3,366     1,000
ccm_warp_fetch       3,362     2,500
ccm_warp_interp x 2  2,866     5,000
ccm_record           2,329     1,000
ccm_warp_seq         1,222     500
ccm_cfg_bridge       615
ccm_ref_read         480       500
Total                91,455    about 48,000
==================== ========= ==========

Standard-cell area was 11,584 um2 with 12,593 flops, and 18,582 um2 with the
ten macros.

3. Lane count
=============

One lane would save about 13,500 cells and give about 78,000, which is nearer
the 49,000 of the requirements but still 60% over it, while the tile interval
would grow to about 2,060 cycles against the 1,300 of the sign-off goal
``bench_tile_cycles``. The excess over the estimate lies in the correlator,
normalizer, register file and gradient, which do not scale with the lanes, so
the lane count cannot bring the block near the estimate. ``WARP_LANES`` stays
at 2. The sign-off limits plan 98,000 cells, which the two-lane block meets.

4. Placement
============

The outline follows from the scan netlist: (12,502 + 190 taps + 7,022 macros)
/ 0.53 = 37,196 um2, at 1.5 to 1 a core of 236.196 x 157.41 um on whole sites
and rows, in a die of 238.356 x 159.57 um.

======================= ============
Figure                  Value
======================= ============
placed cells            86,685
WNS, slow corner        -263.7 ps
TNS, slow corner        -134.2 ns
worst hold              +4.8 ps
======================= ============

Every one of the ten worst paths ends in the correlator's accumulators, from
the segment-start select ``term_open``::

  u_corr_accum/term_open$_DFF_P_/QN      66 ps
  ... BUFx6f, INVx8, BUFx6f (about 200 loads)      205 ps
  ... 18 MAJx2 in a ripple carry                    1135 ps
  u_corr_accum/g_column[2].column_sums[145]/D   slack -263.7 ps

The cause is twofold: the select drives about 200 loads, since synthesis
merged its copies, and ABC mapped the 22- and 24-bit accumulate adders as
ripple chains because they met 941 ps in its own wire-free model.

5. Follow-up
============

The warp stages were recut before this run's figures were read (R02), and
the accumulator and the loader's input path were taken up as RTL changes
(R03).
