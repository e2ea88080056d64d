.. =====================================================================
.. r14_rtl_diagnosis.rst
.. Sign-off rtl check, database by database, and its fix in synthesis
.. =====================================================================

###########################################################
R14 The rtl check by stage: where it turns, and why
###########################################################

1. Run
======

Release 1.0 (run R13) stood open on sign-off's ``rtl`` check, which compares
the final netlist with the RTL register by register: 682 of 14,592 next
states not proved, 79 registers of the RTL and 3 of the netlist without a
partner, and two plain differences on ``w2_r0[15]`` of both warp lanes.

Commit 542f9d4 (the flow of R13) was built again stage by stage with
``make place``, ``make cts`` and ``make gds`` (8 threads), and the check was
run alone on each database, each in an output folder of its own::

  signoff run signoff/gavia_ccm.toml --only rtl -v -D database=DB --out DIR

``signoff/layout.toml`` names the database through the variable
``database`` for this (default ``final.odb``). Steps inside the tree stage
were cut apart by replaying them on the placed database with the flow's own
procedures (``flow/clock_prep.tcl``), and by a copy of the tree stage whose
hooks wrote a database after the tree (the flow's ``CTS_SNAPSHOTS``) and
after ``match_insertion``.

2. Result by database
=====================

Registers: next states proved of those compared; the rest are the
``u_frame_sig`` signature and CRC registers, which rest on the check's
random cycles in every run (a note, not a failure).

================================================ ========= ==================== ========== ============
Database (commit 542f9d4)                        Verdict   Registers proved     Unpaired   Time (s)
================================================ ========= ==================== ========== ============
floorplan.odb (scan flops swapped in)            PASS      14,115 of 14,342     --         295
3_3_place_gp.odb (global place, scan stitched)   PASS      14,124 of 14,342     --         321
placed.odb                                       PASS      14,124 of 14,342     --         330
placed + leaf clock gates (512 copies)           PASS      14,124 of 14,342     --         333
placed + leaf clock gates + core_clk root buffer PASS      14,124 of 14,342     --         344
tree built, SRAM clock pins joined again         PASS      14,124 of 14,342     --         320
... + ``match_insertion`` (cfg_clk leaves)       PASS      14,124 of 14,342     --         254
cts.odb (... + tree-stage ``repair_timing``)     OPEN      679 of 14,592 fail   79 / 3     279
================================================ ========= ==================== ========== ============

Two more databases of the tree stage, written while the SRAM clock pins are
off the clock net (the flow takes them off before the tree and joins them to
its leaves after it), fail on those ten pins, as they must, and are not
counted as results.

So the check turns inside the tree stage, at its timing repair
(``repair_timing_helper`` in ``flow/post_cts.tcl``): every database up to
the step before it passes, the one after it fails with R13's picture (2
``differs`` on ``w2_r0[15]``, the rest ``unmatched``, 79 RTL registers and
``scan_lockup_0``, ``u_loader._11592_``, ``u_loader._11593_`` without
partner). The scan stitch, the leaf clock gates and the tree itself are not
the cause.

3. What the unpaired registers are
==================================

``runs/excerpts/r14_unpaired.txt`` lists each unpaired register with its
flop, or the cell that drives the net of its name, in the synthesized
netlist and in the netlists of the floorplan and tree databases (written by
``runs/r14_unpaired.py`` from the check's ``points.txt`` and the netlists
that the check exported). In short:

- The 79 RTL registers (``sum_reg[80:73]``, ``w1_t`` bits, ``w4_product``,
  ``w6_px`` and ``w6_py`` low bits of each lane, one ``den_select`` bit a
  lane, four ``term_q`` bits of the correlator, ``queue_relation[1]``) have
  no flop and no net of their name in any netlist, from the synthesized one
  on. Synthesis joined them to registers of the same inputs (Yosys
  ``opt_merge``) or removed them as constant; the netlists of the floorplan
  and tree databases are the same as the synthesized one in this respect.
- ``u_loader._11592_`` and ``_11593_`` are the loader's state register,
  recoded by Yosys ``fsm`` under private names: the same flops, nets and
  names in every netlist.
- ``w1_r0[15]`` of each lane was joined to ``w1_t[511]``, whose D input is
  tied high; its name survives as the output net of an inverter behind that
  flop's QN, the D input of ``w2_r0[15]``, in every netlist alike.
- ``scan_lockup_0`` is the lockup latch where a chain passes from cfg_clk
  to core_clk; scan is compared with ``scan_en`` held at 0, where nothing
  reads it.

Nothing between the stages changes these registers or their names. What
changes is whether the check finds their partners: where a register of the
RTL has no flop of its name, the check has to find its partner from the
registers' behaviour in simulation, and it compares against a second,
optimised reading of the RTL (with the same merges) only while the first
comparison, against the RTL as written, shows no plain difference. The
passing runs above all wrote that second reading (``read_slang-optimised``
in the check's folder); after the tree stage's repair, the comparison
against the RTL as written showed the two plain differences on
``w2_r0[15]``, and the check reported it. Which of the repair's edits (24
buffers removed, 1,425 inserted, 1,509 cells resized, 10 gates cloned, 165
pin swaps, then 4,572 hold buffers) turned that search was not found; the netlist around ``w2_r0[15]`` is the
same before and after it. R10's final netlist, built from the same
synthesized netlist with a different placement and tree repair, passed; it
was not run again here.

4. Fix: registers keep their names
==================================

The check's guide says that proofs are quicker and failures clearer if
flip-flops keep their names. The synthesis hook (``flow/synth_canonicalize.tcl``)
now sets ``keep`` on every register cell, so ``opt_merge`` joins none, and
an fsm encoding of ``none`` on every wire, so no state register is recoded.
Enable and reset inference still run. The synthesized netlist then has
14,240 flops against 14,149 and no flop with a private name; its cell area
is 18,622 um2 against 18,664.

================================================ ========= ==================== ========== ============
Database (commit 892e2fe's synthesis)            Verdict   Registers proved     Unpaired   Time (s)
================================================ ========= ==================== ========== ============
floorplan.odb                                    PASS      14,500 of 14,721     46 / 0     326
cts.odb (after the tree-stage repair)            PASS      14,513 of 14,721     46 / 1     238
================================================ ========= ==================== ========== ============

Both pass on the comparison against the RTL as written, with no second
reading. The 46 RTL registers without partner are the constant low bits of
``w4_product``, ``w6_px``, ``w6_py`` and ``w1_t[1:0]`` of each lane, which
synthesis removes; the netlist's one is ``scan_lockup_0``. No entry of
``[[retimed]]``, ``[[inserted]]`` or ``[[allow]]`` was added, and the
``tool:`` row for this check is gone from ``signoff/pending``.

The cost, on the tree database of the trial: the copies of ``w5_r1``'s sign
bits that synthesis used to join now load one adder output each, and the
worst path into the warp stage registers reads 734.4 ps against the flow's
650 ps bound (R14 on 542f9d4: 676.8 ps), while the worst slack of the
functional constraints at that stage is +4.0 ps (542f9d4: +1.2 ps), on a
clock gate's enable in both. The release run (R16) measures what is left of
that after routing and the ECO stage.
