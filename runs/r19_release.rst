.. =====================================================================
.. r19_release.rst
.. Release 1.3 build: spare cells in the base
.. =====================================================================

##########################################
R19 Release 1.3: spare cells in the base
##########################################

1. Run
======

R19 is a clean clone of commit 21421ef (tag ``v1.3``) with an empty build
folder and an empty HOME, built and signed off by the README's release
command ``make -k -j3 signoff SIGNOFF_ARGS=--record`` in one uninterrupted
run from 16:33 to 18:39 (7,560 s, exit 0), with nothing patched or rerun by
hand. The machine has 15 cores and 47 GB; the largest resident set of any
process was 32.5 GB, in detailed routing (``/usr/bin/time -v``). The clone
sits beside the lock's source, so the ``lock`` check ran (3 of 3).
``signoff run signoff/gavia_ccm.toml --release --out build/signoff/release
-j 4`` then ran on the same database.

Against release 1.2 (run R18) the commit changes the flow, its constraints
and the project checks; RTL (frozen at 9231aed) and bench are the same:

- 80 spare-cell clusters of 15 cells each are created after global
  placement and legalized with the rest (``flow/spares.tcl``, specification
  section 15.7); the spare flops join the scan chains and the ungated
  ``core_clk`` tree;
- the register-port crossing's hold margin is 15 ps (was 13), the larger
  of the margins that R16's and R18's drift give (``constraints/flow.sdc``);
- ``make signoff`` also runs ``scripts/spare_map`` on the final database,
  and ``scripts/hold_power`` reports the spares' power beside the hold
  buffers'.

2. Verdicts
===========

- Record run: SIGNOFF PASS, 28 passed (not applicable: frozen, antenna,
  rebuilt, levels, faults, record; ``record`` wrote ``runs/signoff.csv``).
  Every project check PASS: reset_xcheck, warp_latency, fanout_check,
  slvt_check, floorplan_check, insertion_delay, stage_spread, scan_flush,
  hold_buffers, rtl_cosim, spare_map, views (10 lines), hold_power,
  hold_drift.
- ``--release`` run: SIGNOFF PASS, 29 passed, ``record`` 22 of 22 equal to
  the ``runs/signoff.csv`` of the record run, which is the committed one
  (2,228 s at 4 threads).

No sign-off check flagged the spares, so the configuration names none of
them. ``structure`` lists no constant output or unread input of a spare,
since a spare's output stands on no net.

Excerpts: ``runs/excerpts/r19_signoff.txt`` (record run),
``r19_release.txt`` (``--release``), ``r19_checks.txt`` (hold buffers,
hold and spare power, spare map with its failing copy, insertion delay,
stage spread) and ``r19_hold_drift.txt``.

3. Spare cells
==============

``scripts/spare_map`` on the final database: 80 clusters, plan 80, each
with its full content, every logic input on its own cluster's tie nets,
every logic output open, logic spares and ties dont_touch and flops free.
The table gives its figures.

==================================== ==================================
Figure                               R19
==================================== ==================================
clusters, cells                      80, 1,200 (160 flops)
cell area                            143.47 um2 (1.09% of 13,191 um2)
share of placed cells                1.36% of 88,371
utilization outside the SRAMs        44.31% with spares, 43.83% without
reach, worst (rows outside channels) 19.93 um at (111.08, 97.61), limit 20
pin channel rows, worst (not judged) 41.94 um at (132.04, 1.22)
cluster spread                       1.2 to 2.6 um
spare flops' clock nets              75 leaf nets of ``core_clk``
power at the workload (TT)           0.216 mW (0.26% of 84.01 mW)
... spare flops (clock pins)         0.213 mW
... leakage of all spares            0.0026 mW
clusters within 40 um of a unit      normalizer 36, record 37, regs 57
==================================== ==================================

The reach has 0.07 um to spare: the grid puts its worst point 19.8 um from
a node, between the columns either side of the middle gap (100.3 and 122.0
um), and legalization moves the clusters by a few tenths of a micron. The
copy of the final database without cluster 45 fails the check on count and
reach (``tests/cases/spare_map/run``, in ``r19_checks.txt``).

4. Before and after
===================

Timing is sign-off's, from its own extraction, in ps; "hold buffers" are
counted by ``scripts/hold_buffers`` on the final database.

==================================== ============================ ============================
Figure                               R18 (release 1.2)            R19 (release 1.3)
==================================== ============================ ============================
func setup SS / TT / FF              +12.9 / +140.2 / +186.9      +11.4 / +148.1 / +213.9
func hold SS / TT / FF               +28.0 / +14.3 / +5.4         +26.0 / +13.6 / +1.5
shift setup SS / TT / FF             +4,712.7 / +4,812.2 /        +4,688.4 / +4,796.5 /
                                     +4,865.2                     +4,854.1
shift hold SS / TT / FF              +4.3 / +2.3 / +3.8           +9.2 / +8.5 / +1.5
TNS, every mode and corner           0                            0
hold buffers, all                    995                          1,052
... added by the tree stage          935                          956
... added after it, to routing       60                           96
... added by the ECO stage           0                            0
... on scan hops                     326                          377
... core_clk functional              297                          271
... SRAM inputs                      78                           89
... clock crossings                  31                           33
... ports and other                  165                          132
... mixed classes                    98                           150
scan hops on one clock net           13,156 of 14,145             13,301 of 14,305
cells synthesized / logic / placed   88,296 / 80,077 / 87,055     88,296 / 80,077 / 88,371
cell area (um2)                      13,032.6                     13,190.8
spare cells                          none                         1,200 in 80 clusters
power at the workload (TT, mW)       83.56                        84.01
... internal / switching / leakage   54.18 / 12.84 / 1.55         54.47 / 12.99 / 1.55
... clock / sequential /             12.30 / 16.19 / 10.01 /      12.50 / 16.40 / 10.05 /
combinational / macro                45.06                        45.06
... hold buffers (total, share)      0.189 mW, 0.23%              0.188 mW, 0.22%
... spares (total, share)            none                         0.216 mW, 0.26%
SLVT share, placed / final           18.2% / 19.3%                18.1% / 19.1%
stage spread (limit 141)             117.0 (W3 to W5)             123.1 (W12 to W5)
core_clk insertion SS / FF           209.2-317.9 / 133.9-206.4    211.7-328.0 / 135.5-211.0
cfg_clk insertion SS / FF            289.0-331.9 / 169.0-194.5    288.5-332.2 / 169.0-195.0
port skew, clock slew (TT)           30.6, 37.0                   34.0, 45.4
worst slew, capacitance (FF)         275.2 ps, 11.9 fF            297.7 ps, 11.9 fF
IR drop VDD / VSS                    1.73% / 1.47%                1.74% / 1.60%
wire length (um)                     486,399                      491,363
vias                                 885,359                      892,754
==================================== ============================ ============================

R18's figures are those of ``runs/r18_release.rst``. The SLVT share on the
final database was counted by ``scripts/slvt_check`` on ``final.odb``; the
Makefile's check counts the placed database. Of the 1,316 placed cells
more, 1,200 are spares and 57 hold buffers.

Targets:

- Spare plan (specification section 15.7): 80 clusters of the planned
  content, reach 19.93 um (limit 20), no node in a channel or its mouth,
  met.
- Every figure of release 1.2's table at or inside its limit: timing in
  both modes at SS, TT and FF with TNS 0, hold buffers 1,052 (at most
  2,000) with 377 on scan hops (at most 800), power 84.01 mW (below
  84.3), stage spread 123.1 ps, insertion delay at most 328.0 ps (350),
  fanout, SLVT share, IR drop, DRC, LVS, and 16 chains of 895 or 896 flops
  shifted end to end, spares included: met.
- The outline is unchanged (238.356 x 159.57 um).

5. Hold
=======

The thinnest hold is now +1.5 ps at FF, in both modes, on a scan hop out of
a spare flop: ``spare_c70_ff1/QN`` to ``u_corr_accum/term_q[148]/SI``. The
global route's estimate put that hop at +26.1 ps, so no repair touched it,
and sign-off's extraction reads it 24.7 ps worse, the largest drift of the
build (``r19_hold_drift.txt``; R16 and R18 had at most 7.9 ps on hops
between two leaves). The hop is long: the leaf walk goes from cluster 70 in
the north-west corner (10.9, 137.4 um) to ``term_q[148]`` at (65.7, 138.0),
so its 55 um wire crosses over SRAM bank 0, and the two flops hang on
different leaves (114 and 118). Which part of the drift comes from the wire
and which from the two leaves' arrivals was not separated.
The next largest are SRAM inputs (write data bit 41 of banks 6 and 2, 20.8
and 18.2 ps, against that class's 15 ps margin). The register-port
crossing, the thinnest class of R18 (+2.3 ps), now holds +9.2 ps in shift
at SS and +8.5 at TT, with its 15 ps margin; its drift on R19 was 11.7 ps.

6. Run times
============

Stage times of R19 (and R18) from the flow's logs, in minutes: synthesis
3.8 (2.6), floorplan 0.6 (0.9), global placement 7.1 (3.7), detailed
placement 2.6 (1.8), tree stage 10.4 (8.3), global route 15.6 (11.8),
detailed route 49.1 (32.9), final report 4.8 (3.3). The record run took
126 minutes from an empty build folder to its last check, against R18's 87
minutes. The global placement and synthesis shared the machine
with checks of the development tree; the detailed route did not, and its
longer time (49 against 33 minutes) was not analysed.
