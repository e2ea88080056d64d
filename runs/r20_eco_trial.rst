.. =====================================================================
.. r20_eco_trial.rst
.. Metal-only ECO trial and the ECO hold step on release 1.3
.. =====================================================================

####################################################
R20 and R21: metal-only ECO trial and ECO hold step
####################################################

1. Runs
=======

Both runs start from R19's databases, copied into their own build folders
with a clean clone of commit ffc5d14. That commit differs from R19's
21421ef in the ECO stages (``flow/eco_route.tcl``, the hold step of
``flow/eco.tcl``, the metal-only stage's register list) and in
``scripts/eco_paths``; the base flow up to the routed database is the same.

- R20, the trial of the metal-only stage: ``make eco`` with
  ``ECO_CHANGE=low_coverage`` (the default), then ``make eco-signoff``.
- R21, the timing ECO stage's hold step on the release base: ``make
  build/gavia_ccm/final.gds ECO_HOLD=1`` from R19's routed database, then
  ``signoff run signoff/gavia_ccm.toml --only slack,routing --out
  build/signoff/ecohold``.

The trial's first attempt was stopped at 18:53 by the kernel's
out-of-memory killer in its detailed route, while the ``--release`` run of
R19 ran beside it (33.7 GB resident in the router); it was started again
alone at 19:17. The runs below are the second attempt and R21, one after
the other.

2. The change
=============

The trial is the change planned for release 1.4: record bit 2 is 1 when at
least one 8 x 8 block of the tile had fewer valid pixels than ``min_valid``,
0 for an abandoned tile, and ``LAST_RECORD`` carries it
(``eco/low_coverage.patch``). A flag register in the normalizer is set at
phase 7 when the held block's count is below the tile's ``min_valid`` and
cleared in the cycle that presents the tile's result, and the record takes
it as bit 2 of the word that enters its queue. The RTL is not changed in
this release; make applies the patch to a copy.

The resynthesized netlist has 14,246 flops against the base's 14,240. The
six new registers and their gates, mapped by hand onto spare cells
(``eco/low_coverage.tcl``), are below; every other register of both
netlists has the same next state (``equiv``). ``u_regs`` needs no change,
since its read multiplexer already reads ``last_record[2]``, which was tied
low; the patch moves that pin and the ``rec_data[2]`` port from their tie
cells to the new logic.

=========================================== ===============================
Register (trial netlist's name)             Next state
=========================================== ===============================
``u_normalizer/res_sparse$_SDFFE_PP0P_``    set at a sparse block, cleared
                                            with each result
``u_record/rec_data[2]$_DFFE_PP_``          queue entry 0, bit 2
``u_record/entry_data[34]$_DFFE_PP_``       queue entry 1, bit 2
``u_record/entry_data[66]$_DFFE_PP_``       queue entry 2, bit 2
``u_record/entry_data[98]$_SDFFCE_PN0P_``   queue entry 3, bit 2
``u_record/last_record[2]$_SDFFE_PP0P_``    LAST_RECORD bit 2
=========================================== ===============================

3. Spares used
==============

The patch took 32 spares: 6 flops and 26 gates (5 INV, 7 NAND2, 5 NOR2, 5
AOI21, 4 OAI21) from 8 clusters, each the nearest free spare of its role to
the base cell that it joins. Distances are Manhattan, from the spare's centre
to that cell's centre (``6_0_eco_metal`` log):

======== ================================================= =====================
Cluster  Spares used                                       Distance (um)
======== ================================================= =====================
c49      2 NAND2, AOI21 (normalizer flag)                  18.3 to 19.0
c61      INV (normalizer flag)                             19.4
c62      flop ``res_sparse``                               18.3
c51      2 flops, 2 INV, 2 NAND2, 2 NOR2, AOI21, OAI21     3.2 to 5.5
c39      2 flops, INV, 2 NAND2, NOR2, AOI21, OAI21         14.5 to 17.7
c48      flop, INV, 2 NOR2, AOI21                          7.3 to 8.6
c63      NAND2, AOI21, OAI21                               20.6 to 22.0
c50      OAI21                                             25.1
======== ================================================= =====================

The record's four AOI21 and four OAI21 came from five clusters (51, 39, 48,
63 and 50), since a cluster holds one of each, as the plan's count foresaw.
Taking each gate's nearest spare on its own left the OAI21 of cluster 48
unused and reached cluster 50, 25.1 um away, for one. No role ran short,
and no cluster needed more flops.

4. Routing
==========

56 nets were routed again: the 25 new nets, the 12 base nets that gained
loads (send, its inverse, the four load strobes and the last-record strobe
in the record, the phase, count and two clear terms in the normalizer, and
the reset), the 6 scan-chain nets on the used flops' QN, the 12 tie nets
that lost loads, and the ``rec_data[2]`` port net. The tie net of ``u_regs/_19889_/A`` was removed
with its wire, and the two tie cells stay in place with open outputs.

The detailed router swept the whole block, as it always does, from the
routed database: 172 violations after its first pass, 28, 27, 4 and 0 after
the next, in 23 minutes at a peak of 34.5 GB. It did not stop on any pin
(no DRT-1231). The whole stage, from the base's final database to the GDS,
took 2,059 s; the resynthesis before it 3.4 minutes.

5. Verdicts
===========

``make eco-signoff`` (checks ``frozen``, ``equiv``, ``rtl``, ``slack``,
``electrical``, ``routing``, ``lvs``, ``drc``; the bench is left out,
since it checks the specification, where bit 2 is still 0): SIGNOFF FAIL,
5 passed, 3 failed.

========== ======= =============================================================
Check      Verdict Detail
========== ======= =============================================================
equiv      PASS    14,235 of 14,235 next states and 67 of 67 outputs equal to
                   the resynthesized netlist, each new register paired by name
rtl        PASS    against the patched RTL: 14,564 of 14,790 next states
                   proved, the rest (frame signature) on 64 random runs, 0
                   differences
routing    PASS    0 opens, 0 shorts, 0 router violations
lvs        PASS    0 opens of 87,983 nets, 0 shorts
drc        PASS    258 rules, 0 judged markers
frozen     FAIL    base layers, pins and outline 0 changes; failed only because
                   the seven names under ``except`` (the spare flops and the
                   six registers) matched no change. With the list taken out
                   of ``signoff/gavia_ccm_eco.toml``, ``--only frozen`` on the
                   same database: PASS, 3 of 3
slack      FAIL    setup at SS -121.6 ps, rec_ready to the new
                   ``entry_data[98]`` (queue entry 3, bit 2); 57 of 29,758
                   endpoints miss, 2.102 ns in all. TT, FF and shift, and hold
                   everywhere, pass
electrical FAIL    slew at SS 322.2 ps (limit 320) on the inputs of
                   ``spare_c39_nand0`` and ``spare_c39_nor0``, 3 pins
========== ======= =============================================================

``scripts/eco_paths`` (run by hand, since make stopped at the failed
sign-off) gives the worst paths through the 32 used spares, with sign-off's
extraction and 5% OCV: setup -121.9 / +67.7 / +175.0 ps and hold +34.9 /
+18.2 / +10.2 ps at SS / TT / FF, the setup path the same as sign-off's
worst (within 0.3 ps).

The slack and slew misses have one cause. The patch taps base nets at
their drivers, and two of those drivers are small and on the record's
``rec_ready`` path, which had little setup slack at SS. ``u_record/_4011_``
(OAI21x1, the inverted load strobe of entry 3) now drives 11 pins with
16.9 fF, including two spare inputs in clusters 39 and 63, 15 to 21 um away:
its output slew grew to 259 ps and its delay to 134 ps. The new entry 3 bit
then passes two more x1 spares (``spare_c39_nor0``, 115 ps, and
``spare_c63_aoi0``, 80 ps) in different clusters. The extra load on
``_4011_``, ``_3071_`` and ``_3079_`` also slowed the base's own queue-entry
paths, which make up most of the 57 endpoints. The spares themselves
sufficed in number and kind; what failed is the patch's choice of taps and
of spares one gate at a time.

The second attempt, R22 (section 7), takes entry 3's flop and gates from the
cluster nearest ``_4011_`` and hangs the spare loads of ``send`` on one
spare buffer beside its driver. The target of this job that the trial
passes every sign-off
check is missed; ``equiv``, ``rtl``, ``routing``, ``lvs`` and ``drc`` show
that the stage itself produces a metal-only layout that is the changed
design.

6. The ECO hold step on the release base (R21)
==============================================

With ``ECO_HOLD=1`` the timing ECO session on R19's routed database read a
worst hold of -1.4 ps under the flow's class margins, added 5 hold buffers,
took the wires off 10 nets and routed the block again. Its detailed route
swept the whole block from the routed database: 29 violations after the
first pass, 27, 27 and 0 after the next, in 22 minutes at a peak of 33.4 GB,
and it did not stop on any pin (no DRT-1231). The threshold swaps that
follow changed 10 cells. The stage took 2,098 s.

``signoff run signoff/gavia_ccm.toml --only slack,routing --out
build/signoff/ecohold``: ``slack`` PASS (36 of 36), ``routing`` PASS (0 opens,
0 shorts, 0 violations, 491,370 um). Hold against R19 (without the step):

================= =========================== ===========================
Hold, ps          R19 (step off)              R21 (step on)
================= =========================== ===========================
func SS / TT / FF +26.0 / +13.6 / +1.5        +25.8 / +14.8 / +6.5
shift SS / TT / FF +9.2 / +8.5 / +1.5         +8.7 / +8.2 / +6.5
setup func SS     +11.4                       +11.4
================= =========================== ===========================

The step lifts the thinnest hold from +1.5 to +6.5 ps, mostly by buffering
the spare flop's long scan hop. The release keeps it off: sign-off meets
hold without it, and its 5 buffers cost a full detailed route of the block
(22 minutes, 33 GB) and a second extraction. It stays a switch for a base
whose sign-off misses hold.

DRT-1231 did not occur in R20 or R21, so the retry of
``flow/eco_route.tcl`` did not act. Its cause, as read in the router's
source (``FlexDR_init.cpp``, the only place that raises it): a search and
repair worker takes in a pin because its net's existing wire touches the
pin inside the worker's box, and finds none of the pin's access points in
that box. In a full route the router ties each wire end to an access point
that it keeps in memory; an ECO session reads the wires back from the
database without that mark and computes the access points afresh, so a
wire end on the pin away from them, with a worker's edge between, stops
the route. Which pin meets this follows where the ECO leaves violations,
which explains why R16 stopped on the same untouched pin with 7 and 15
buffers. R16's databases are gone, so this was not confirmed on the pin
itself. The retry takes that net's wire off, routes the net from a new
guide and starts over, which removes the condition at its cause.

7. Second attempt (R22)
=======================

R22 repeats the trial from R19's final database with the patch of commit
d235a12: the entry 3 and entry 2 flops and gates are taken first, nearest
``u_record/_4011_`` (all of entry 3 in cluster 51, 2.5 to 4.5 um away), and
the six spare loads of ``send`` hang on one spare BUFx2 (``spare_c51_buf0``,
4.1 um from its driver). It used 33 spares and routed 57 nets again; its
detailed route went 189, 28, 27, 0 violations, and the stage took 2,026 s.

``signoff run signoff/gavia_ccm_eco.toml --only
slack,electrical,frozen,equiv`` on it: ``equiv`` PASS, ``frozen`` PASS (3 of
3, without an except list), ``slack`` FAIL with setup at SS -3.0 ps (rec_ready
to the base register ``u_record/entry_data[118]``, 7 of 29,758 endpoints,
11.1 ps in all; R20: -121.6 ps, 57 endpoints), ``electrical`` FAIL with slew
at SS 348.6 ps on 6 spare inputs (``spare_c39_nand0/B``,
``spare_c51_nand0/B``; R20: 322.2 ps on 3). ``rtl``, ``routing``, ``lvs``
and ``drc`` were not run on R22 before landing.

The new bit's own path now meets setup; what is left is the load that the
taps put on the base's rec_ready paths, 3 ps at SS. The slew miss grew: the
flag ``res_sparse`` runs from one spare INVx1 in the normalizer's cluster to
five spare inputs in the record's clusters, now mostly in cluster 51, farther
away. A third attempt would drive that net through a spare BUFx2 and move
the remaining base taps behind spare buffers; it was not made.
