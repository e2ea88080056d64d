.. =====================================================================
.. r17_hold_recovery.rst
.. Hold drift by endpoint class, and scan chains by clock leaf
.. =====================================================================

###################################################
R17 Hold drift by class, and scan chains by leaf
###################################################

Release 1.1 (run R16) carried 5,089 hold buffers, 4,106 of them on scan
shift hops. With its hold buffers taken out and the tree stage's estimate,
only 477 of its 14,145 hops were short of hold at FF, but repair worked to
10 ps over the sign-off uncertainty on every register and to 20 to 40 ps
on the SRAM, port, crossing and chain-head classes. Those margins had been
measured for some classes (R10, R12) and never for the hops. R17 measures
the drift of hold slack from the repair stages' estimates to sign-off's
extraction for every endpoint class, sets the margins from it, and stitches
the scan chains again once the tree is built so that most hops stay on one
clock net.

1. Drift by endpoint class
==========================

``scripts/hold_drift`` times one database in four OpenROAD sessions at FF
(the flow's fast libraries), each with ``constraints/func.sdc`` read with the
scan enable free, so both modes at once and the requirements' 10 ps hold
uncertainty on every endpoint, and writes the worst hold path of every
endpoint under 150 ps:

- ``tree``: R16's ``cts.odb`` (after the tree stage's repair) with the
  placement estimate that the tree stage repairs on;
- ``grt``: R16's ``5_1_grt.odb`` (after the global route stage's repair),
  routed globally again with the platform's layers, and the global route's
  estimate (``estimate_parasitics -global_routing``), which that stage's
  repair uses;
- ``final_est``: R16's final database with the placement estimate, which
  isolates the estimate's own error from what changes between stages;
- ``signoff``: R16's final database with R16 sign-off's extraction at FF
  (``build/signoff/gavia_ccm/parasitics/FF.spef``).

``scripts/hold_drift.py`` joins the tables by endpoint and classes each
endpoint by its worst sign-off path: scan hops within one clock net (leaf)
and between two, chain heads (``scan_in`` to the first flop), ``core_clk``
functional, SRAM inputs, the register-port crossing (launch and capture
clocks differ), ports (from an input or to an output port), resets and
``cfg_clk`` register to register. Drift is sign-off's slack minus the
estimate's, negative where sign-off is worse. The whole table is in
``runs/excerpts/r17_hold_drift.txt``; its "near" rows, the endpoints that
the estimate put under 30 ps, where a margin decides whether repair buffers
them, read (ps):

=================== ============ ========= ====== ====== ============ ====== ======
Class               Endpoints    Tree      Tree   Tree   Global route GR     GR
                    (global      mean      worst  p99.9  mean         worst  p99.9
                    route)
=================== ============ ========= ====== ====== ============ ====== ======
scan, one leaf              4637      -0.1   -6.3   -5.2         -0.7   -5.3   -4.5
scan, two leaves            8491      +0.4  -12.1   -7.8         -0.6   -7.9   -6.6
core_clk functional         3979      +0.0   -9.0   -7.8         -1.3   -9.4   -7.1
SRAM inputs                   82      +2.8  -14.4  -14.3         +2.3  -13.2  -12.8
crossing                      33      -5.9  -17.0  -17.0         -8.8  -10.5  -10.5
ports                        110      -0.2   -6.1   -6.0         -2.3   -7.8   -7.7
chain heads (all)             16     -12.7  -27.7  -27.6        -11.3  -30.6  -30.4
=================== ============ ========= ====== ====== ============ ====== ======

Read from it:

- On every class the mean drift is within 3 ps of zero except the chain
  heads and the crossing; the tails decide.
- The tree stage's estimate is worst on hops between two leaves (-12.1 ps)
  and on the crossing (-17.0 ps): both depend on the difference between two
  clock branches, which the placement estimate of the clock wires gets
  wrong. The global route's estimate halves the first (-7.9) and cuts the
  second to -10.5. Its SRAM tail (-13.2) comes from the long wires into the
  macros' pins on their west edge.
- ``final_est`` against sign-off (the same netlist) gives -6.3, -10.2, -9.0,
  -14.4 and -17.0 ps on the first five classes: most of the tree stage's
  drift is the estimate's own error, not a change between stages.
- Drift grows with the path: endpoints the estimate puts at 60 ps or more
  lose up to 24 ps, those under 30 ps at most the figures above. A margin
  only has to cover the endpoints near it.

Since the global route stage's repair decides what reaches sign-off, and
its estimate is the better one, the margins come from its figures: the
larger of the worst loss and the 99.9th percentile loss plus 2 ps, rounded
up. The 2 ps cover a new placement's tail, since one run gives one sample
of it. That gives 7 ps for hops within a leaf, 9 between leaves, 10 for
``core_clk`` functional, 10 for ports, 13 for the crossing, 15 for the SRAM
inputs and 33 for the chain heads. A margin sits on a register's clock pin,
for its data and scan inputs alike, so registers take 10 ps, the flow's
``HOLD_SLACK_MARGIN`` as before; the crossing (+3), SRAM (+5) and chain-head
(+23) classes carry the rest as hold uncertainty in
``constraints/flow.sdc``. Port registers drop from 20 to the registers' 10.
The tree stage repairs to the same margins on its poorer estimate; what its
estimate misses, the global route stage repairs.

2. Scan chains by clock leaf
============================

With the chains stitched by placement strips (R16), 8,894 of the 14,145
hops launched and captured on different clock nets, whose arrivals differ
by up to 30 ps, and 3,635 of those read under 10 ps of hold slack before
repair. ``flow/scan_chains.tcl`` now stitches twice: by strips after global
placement, as before, so the placed database holds complete chains, and
again by clock leaf in the tree stage's hook (``flow/post_cts.tcl``) before
any timing repair. Every flop of one leaf is stitched in one run; leaves
follow one another by a greedy walk that counts a leaf clocked later than
the current one as 4 um further for each ps; within a leaf the walk takes
the nearest flop. The 16 chains stay balanced within one flop, with the
lockup latch at the clock change, each synchronizer's second stage behind
its first, and the scan ports where they are.

Two first tries stopped in the tree stage and were mended before the trial
below: OpenROAD crashed (signal 11 in the search) after the old lockup latch
was deleted, since the port budgets' ``at_mean_arrival`` may name its clock
pin as their reference, so the latch is now used again; and a repair then
stopped on a pin that no longer existed (ORD-2018) after the old hops'
buffers were deleted through odb, so they now go through the resizer's
``remove_buffers``, with the count checked.

3. Trial on R16's placement
===========================

The trial took R16's synthesis, floorplan and placement (which commit
f181d1c does not change: the placement stitch gives the same chains) and
ran the tree and global route stages of f181d1c on them, at 8 threads.

================================== ============ ============
Figure                             R16          R17 trial
================================== ============ ============
hops on one clock net              5,251        13,156
clock leaves                       988          988
hold endpoints repaired, tree      4,524        1,121
hold buffers, tree stage           4,790        1,182
hold buffers, global route stage   300 [1]      68
hold buffers, last database [2]    5,089        1,250
... on scan hops                   4,106        518
worst setup after the tree         -111.25      -111.54
(flow's view, warp stage bound)
tree stage / global route stage    8.5 / 11.6   7.1 / 10.7
(minutes)
================================== ============ ============

[1] R16's route column (``runs/excerpts/r16_checks.txt``): all added after
the tree up to the routed database. [2] R16's final database; the trial's
global route database. The trial's classes on its global route database
are in ``runs/excerpts/r17_hold_buffers.txt``: scan hops 518 (181 within a
leaf, 356 between leaves), ``core_clk`` functional 296, SRAM inputs 78,
crossings 31, ports 188, mixed 139. The greedy walk leaves the hops between
leaves mostly within 5 ps of skew (963 of 989), and 5 hops go from a plain
flop into a gated one.

Not judged on the trial:

- Sign-off's ``slack`` check alone on the global route database (``signoff
  run --only slack``, own ``--out``) could not run: "extraction found no
  routed net". The check extracts routed wires, which a global route
  database does not have, so the trial was judged at that stage with
  ``scripts/hold_buffers`` and the estimates alone.
- The trial's detailed route was stopped after a few minutes, so that it
  would not run beside the release build's detailed route (32 GB each).
  Sign-off on the new flow is the release build's, run R18
  (``runs/r18_release.rst``).
