.. =====================================================================
.. r23_eco_third.rst
.. Third attempt at the low-coverage change on release 1.3
.. =====================================================================

##############################################
R23: third attempt at the low-coverage change
##############################################

1. Runs
=======

Both runs start from R19's databases, copied into their own build folder,
with a clone of the commit named. The base flow up to its final database is
that of tag ``v1.3``; only the metal-only stage, its patches and the checks
differ.

- R23, commit 3467cbc: ``make eco`` (resynthesis of the patched copy, the
  patch ``eco/low_coverage.tcl``, incremental route, report, GDS), then
  ``signoff run signoff/gavia_ccm_eco.toml --only
  slack,electrical,clocks,frozen,equiv`` and ``scripts/eco_paths``, then a
  second sign-off of the structural, layout and deck checks. That second
  run found 22 nets with partial parasitics (section 5) and was stopped.
- R23b, commit 62f6d36: the same stage with the used spare flops renamed
  with escaped brackets, then ``--only`` every check that does not need the
  bench (the bench patch was being written), and ``scripts/eco_paths``.

2. What R22 left, and why
=========================

R22, the second attempt, missed setup at SS by 3.0 ps on seven base
endpoints of the record queue, ``rec_ready`` to ``u_record/entry_data[118]``,
and the flag's net had 348.6 ps of slew. The base path was timed on R19's
and R22's extractions, with the sign-off's constraints, to find where the
26 ps went:

========================================== ========= ========= =========
Stage of ``rec_ready`` to entry 3, bit 22  R19 (ps)  R22 (ps)  change
========================================== ========= ========= =========
``u_record/_3071_`` NAND2x2 (not send)      42.3      48.4      +6.1
``u_record/_4011_`` OAI21x1 (not load 3)    88.9      101.3     +12.3
``u_record/place5774`` BUFx6f               53.3      57.7      +4.3
slack at ``entry_data[118]``                +23.1     -3.0      -26.1
========================================== ========= ========= =========

R22 had tapped ``_3071_`` once and the weak ``_4011_`` twice, so its load
went from 10.3 to 12.3 fF and its output slew from 161 to 190 ps. Both lie
on the block's latest input path, with 23 ps to spare in R19. The load
strobes of entries 0 to 2 (``_3097_``, ``_3224_``, ``_3325_``) lost 26 to 47
ps of slack to their new loads as well. The flag's net ran from one INVx1 in
the normalizer to five spare inputs in three clusters.

3. The third attempt
====================

The change takes ``rec_ready`` off every base strobe of the queue. Bit 2
gets a queue of its own (``eco/low_coverage.patch``): its free entries
follow the flag, so a record takes its flag without a load strobe, and each
entry takes ``send ? h(k+1) : h(k)``, where ``h(k)`` is the entry's own bit
if it is valid and the flag if not, and ``h(4)`` is the flag. The record
format and every case of the specification are unchanged; the bench and
model of revision 1.4 check it (``eco/low_coverage_bench.patch``).

Each entry is one cone of five gates and one flop in one cluster, built from
the entry's valid flop (its QN), its own QN, the flag and ``send``:

============ =============================== ===================================
Gate         Function                        Spare
============ =============================== ===================================
held_or      NAND2(not valid, flag)          NAND2x1
select       OAI21(not valid, not entry,     OAI21x1, gives h(k)
             held_or)
not_held     INV(select)                     INVx1, for entry k-1
hold         NOR2(send, select)              NOR2x1
next         AOI21(send, not_held(k+1),      AOI21x1, the flop's D
             hold)
============ =============================== ===================================

So ``rec_ready`` reaches the new flops through ``send`` (the base's AND2,
``u_record/_3079_``), one spare BUFx2, a NOR2 and an AOI21. The only base
net of the ``rec_ready`` cone that gains loads is ``send``, with two BUFx2
inputs 4 um from its driver. Its paths had 45.2 ps of slack in R19.

A cluster holds one AOI21 and one OAI21, so the four entries take four
clusters. They lie in the column of clusters along the record's east side,
in queue order, 18 um apart, with the strobe's two buffers in the middle
one (4.1 um from ``_3079_``):

======== ======================= ============================== ================
Cluster  Position (um)           Used for                       Spares used
======== ======================= ============================== ================
c63      226.97, 106.61          entry 0, the ``rec_data[2]``   6
                                 port's inverter (21 um)
c51      226.83, 88.73           entry 1, two BUFx2 for send    8
c39      226.95, 70.93           entry 2                        6
c27      226.67, 52.95           entry 3, INV of the flag       7
c50      205.06, 88.84           flag register and its gates,   7
                                 two BUFx2 driving it north
                                 and south
c38      205.09, 70.93           LAST_RECORD bit 2, 12 um from  5
                                 the read mux
======== ======================= ============================== ================

Cluster 50 lies 8 um from the centre of the flag's four inputs. The flag's
two buffers split its net between the north and south entries, since one
INVx1 over that span gave R22's 348.6 ps. The patch names the cluster of
each gate (``eco_spare`` with ``cluster NN``), and takes the register names
from the changed netlist (``eco_register``).

4. Results
==========

The stage used 39 spares (6 flops, 33 gates) and routed 61 nets again: the
33 new nets, 11 base nets that gained a load, 10 tie nets and the QN nets of
6 used flops, which are also scan hops. The detailed route went 100, 28, 27,
0 violations, the whole stage took 2,198 s with its 4-minute resynthesis,
and the router held 34.8 GB at its peak.

===================================== =============== =============== ===============
Sign-off at SS / TT / FF              R19 base        R22             R23b
===================================== =============== =============== ===============
func setup (ps)                       +11.4 / +148.1  -3.0 / -- / --  +11.4 / +144.9
                                      / +213.9                        / +213.2
func hold (ps)                        +26.0 / +13.6   -- / -- / +10.2 +25.8 / +13.8
                                      / +1.5          (new paths)     / +1.7
shift hold (ps)                       +9.2 / +8.5     --              +8.6 / +8.1
                                      / +1.5                          / +1.7
``rec_ready`` to ``entry_data[118]``  +23.1           -3.0            +14.4
at SS (ps)
new paths, worst setup / hold (ps,    --              +10.0 / +10.2   +14.4S
``scripts/eco_paths``)
worst slew at SS (ps)                 270.4           348.6           270.4
port skew, ``core_clk`` SS (ps)       34.0            not run         33.6
===================================== =============== =============== ===============

The new paths have 167.2 ps of setup slack at SS (``rec_ready`` to
entry 3), 246.5 at TT and 288.9 at FF, and their thinnest hold is 40.4,
23.4 and 14.4 ps, on the scan hop out of entry 2 (``scripts/eco_paths``).
The block's worst setup at SS is unchanged (+11.4 ps, a warp path that the
change does not touch), so the change takes none of the base's margin
there. On its own ``rec_ready`` path it takes 8.7 ps (+23.1 to +14.4 ps at
``entry_data[118]``), and not through ``send``: entry 3's cone taps the QN
of ``entry_valid[3]``, an SDFHx1 whose net now runs 32 um to cluster 27.
Its slew at the NOR2 ``u_record/_3084_`` rose, and the timer carries a
gate's worst input slew to its output, so that NOR2's output slew on the
path went from 36.2 to 54.9 ps and ``_4011_`` took 6.4 ps longer. A spare
BUFx2 beside the valid flop would have kept that; the margin left (+14.4
ps) did not call for a fourth attempt.

Every check that R23b ran passed except ``goals``, which found no die area
because ``placement``, which measures it, was not in the list. ``frozen``
found no change to the base layers, pins and outline, ``equiv`` proved
14,238 of 14,238 registers, ``rtl`` 14,579 of 14,793 next states (the rest
on 64 random runs, no difference), ``lvs``, ``drc``, ``routing`` and ``ir``
passed, and ``clocks`` put entry 0's flop in the port-skew window (33.6 ps,
limit 47.05). Against R19's sign-off, ``scripts/eco_hold`` found the base's
endpoints' hold unchanged or better at FF (+1.5 to +1.7 ps, on the spare
scan hop from cluster 70, which the review asked not to worsen) and at TT in
the functional mode, and worse by 0.6 and 0.4 ps at SS and TT in the shift
mode, on ``u_cfg_bridge/reg_rdata[7]`` (a crossing from ``read_hold[7]``).
The extracted load of the core clock trunk net driven by ``clkbuf_2_2_0``
fell from 9.20 to 8.79 fF, although no clock net was routed again, so that
path's launch clock arrives 0.4 ps earlier. That miss stands in
``signoff/pending`` under ``eco_hold``. No base endpoint lost more than
1 ps.

5. Partial parasitics on the renamed flops
==========================================

R23's second sign-off run failed ``parasitics``: 22 of 87,986 loaded nets
had no or partial parasitics, every one a net on a pin of a renamed spare
flop (``eco_entry0_next`` to ``eco_entry3_next``, ``eco_last_next``, their
QN nets). The database keeps every other register's brackets escaped
(``u_record/last_record\[12\]$_SDFFE_PP0P_``), as the extraction and the
netlist writer expect, while R20 to R23 renamed the spares with bare
brackets. The extraction then wrote those pins under a name that the
netlist did not have, and the timer estimated their nets (the ``slack``
of R23 rests on that). ``eco_register`` now returns the escaped name, and
R23b is the stage again with that fix.

6. What was not run
===================

Neither R23 nor R23b ran the function checks (bench, coverage, mutants,
gatesim, power's workload) on their layout, since the bench patch was not
finished; those ran on the patched copy alone (``--only
design,bench,coverage,mutants``: 12 of 12 runs, 99.77% of lines and 99.56%
of branches, mutants 30 of 30 and 20 of 20). The release run R24 runs every
check on both databases.
