.. =====================================================================
.. integration.rst
.. Placement, supply, clocks and test of Gavia-CCM in the chip
.. =====================================================================

###########################
Gavia-CCM integration notes
###########################

Gavia-CCM is one flat ASAP7 block, ``gavia_ccm``, of 238.356 x 159.57 um. It
contains ten ``fakeram_256x64`` SRAMs in two rows along its north and south
edges, runs on ``core_clk`` (941 ps) and ``cfg_clk`` (200 MHz, asynchronous),
and has full scan in 16 chains. It takes pixels from the pyramid engine on its
west edge, and sends tile records to the safety manager and serves the
register port on its east edge. Port behaviour is specified in
``doc/interface.rst``.

Every measured figure below is from run R18, the release 1.2 build of
commit 8515e98 (tag ``v1.2``), built from a clean checkout and signed off by
``make -k -j3 signoff SIGNOFF_ARGS=--record`` in one run
(``runs/r18_release.rst``, SIGNOFF PASS), and is marked R18. The pin and
supply tables are printed from that run's LEF.

1. Hand-off views
=================

``make views`` writes the views below into ``build/gavia_ccm/views/`` from the
final database.

======================================== ==============================================================
File                                     Content
======================================== ==============================================================
gavia_ccm.gds                            layout of the routed block after the timing ECO stage
gavia_ccm.lef                            abstract: outline, signal pins, M9 supply straps, obstructions
gavia_ccm.v                              netlist with scan chains, clock tree and hold buffers, without
                                         taps, fillers and decaps
gavia_ccm_ss.lib, _tt.lib, _ff.lib       timing model of the functional mode at SS (0.63 V, 100 C),
                                         TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
gavia_ccm.spef                           parasitics of the block, for every corner
gavia_ccm_insertion.txt                  clock insertion delay of each clock at SS and FF (minimum,
                                         mean, maximum) at register and SRAM clock pins
gavia_ccm_func.sdc, gavia_ccm_shift.sdc  mode constraints, with each port delay referred to a register
                                         clock pin (section 4)
======================================== ==============================================================

The timing models are written without the port drivers of
``constraints/func.sdc``, so the chip times its own drivers. There is no
model of the shift mode. The kit has one set of extraction rules, so one
SPEF file serves every corner. The SRAM cells in the
GDS are empty (section 7).

2. Placement
============

2.1 Outline and pins
--------------------

The outline is a whole number of 0.054 um sites and 0.27 um rows. The core is
inset 1.08 um on every side, and the block places no cell outside it. The
signal pins lie in the band between the SRAM rows on the west and east edges
(M4, 0.192 x 0.024 um) and at the west end of the south edge (M5,
0.024 x 0.192 um). The north edge has no pins.

The table below is printed from the LEF by ``scripts/pin_table`` (R18). A bus
whose bits follow each other along an edge takes one row, and its position
runs from the first bit named to the last.

=================== === ===== ===== ================ =================
Port                Dir Edge  Layer x (um)           y (um)
=================== === ===== ===== ================ =================
s_axis_tdata[63:32] in  west  M4    0.096            112.572 to 84.348
s_axis_tvalid       in  west  M4    0.096            83.436
s_axis_tready       out west  M4    0.096            82.524
core_clk            in  west  M4    0.096            81.612
core_rst_n          in  west  M4    0.096            80.700
s_axis_tlast        in  west  M4    0.096            79.788
s_axis_tuser[1:0]   in  west  M4    0.096            78.876 to 77.964
s_axis_tid[1:0]     in  west  M4    0.096            77.052 to 76.140
s_axis_tdata[31:0]  in  west  M4    0.096            75.228 to 47.004
rec_data[31:0]      out east  M4    238.260          112.908 to 95.532
rec_valid           out east  M4    238.260          94.956
rec_ready           in  east  M4    238.260          94.380
reg_req             in  east  M4    238.260          93.852
reg_we              in  east  M4    238.260          93.276
reg_ack             out east  M4    238.260          92.700
reg_addr[15:0]      in  east  M4    238.260          92.124 to 83.724
cfg_clk             in  east  M4    238.260          83.148
cfg_rst_n           in  east  M4    238.260          82.572
reg_wdata[31:0]     in  east  M4    238.260          82.044 to 64.620
reg_rdata[31:0]     out east  M4    238.260          64.044 to 46.620
scan_en             in  south M5    4.284            0.096
scan_in[15:0]       in  south M5    5.484 to 23.484  0.096
scan_out[15:0]      out south M5    24.684 to 42.636 0.096
=================== === ===== ===== ================ =================

2.2 Halo and routing over the block
-----------------------------------

The chip should keep a placement halo of 1 um around the outline, as the block
keeps around its own SRAMs (``flow/config.mk``). A wider one is not needed,
because the block's cells and rails stop 1.08 um inside the outline and its
pins are on M4 and M5, above the layers of the chip's standard cells. The
chip's cells that drive or receive the port signals belong close to the pin
bands, since the port budgets of section 4 include the chip's wiring.

Signals of the block use M2 to M7, and M8 and M9 carry only its power grid
(29 M8 and 44 M9 straps, no signal wire, R18). The LEF obstructs M1 to M7 over the
whole core, leaving one spacing beside each pin for access, and obstructs each
M8 strap. The M9 straps are the supply pins (section 3.1). The chip may
therefore route over the block only on M8 between the straps and on M9
between the supply pins, and chip signals otherwise pass around the block.

3. Power
========

3.1 Supply pins
---------------

The block's supply pins are its M9 straps, which run north and south over the
whole core. The table below is printed from the LEF by ``scripts/pin_table``
(R18). Each VDD strap stands 3.2 um east of a VSS strap.

=== ===== ===== ====== ========== ========== ================ ================
Net Dir   Layer Straps Width (um) Pitch (um) x centres (um)   y (um)
=== ===== ===== ====== ========== ========== ================ ================
VDD inout M9    22     1.600      10.800     8.280 to 235.080 1.071 to 158.499
VSS inout M9    22     1.600      10.800     5.080 to 231.880 1.071 to 158.499
=== ===== ===== ====== ========== ========== ================ ================

3.2 Bump model
--------------

The static drop was analysed with the block fed from bumps directly on its M9
straps, on a 43.2 x 50 um array in the block's own coordinates. Rows stand at
y = 30, 80 and 130 um. Along each row VDD bumps sit at x = 8.28 + 43.2 k um
(k = 0 to 5) and VSS bumps at x = 26.68 + 43.2 k um (k = 0 to 4), which
makes 18 VDD and 15 VSS bumps. Each bump's 16 um pad feeds 16 um of the strap
under it. The sites are listed in ``signoff/layout.toml`` and described in
``doc/spec.rst`` (section 15.3).

The chip must place the block so that its bumps fall on these sites. Sites
that differ in pitch or position, or a feed through a grid of the chip instead
of bumps, change the block's own drop, and the analysis must then be run again
with the chip's sources.

3.3 Static drop and the chip's part of the limit
------------------------------------------------

The limit is 3% of the supply per rail (21.0 mV at 0.70 V). The block's drop
and the chip's drop add, so the chip gets what the block leaves of the limit
on each rail. The table below gives both, at the workload's power at TT with
1.5 mW for each SRAM.

====== ========================= ==================== =======================
Rail   Block's drop (R18)        Limit                Left for the chip (R18)
====== ========================= ==================== =======================
VDD    1.73% (12.1 mV)           3% (21.0 mV)         1.27% (8.9 mV)
VSS    1.47% (10.3 mV)           3% (21.0 mV)         1.53% (10.7 mV)
====== ========================= ==================== =======================

The chip's part covers every drop ahead of the bump sites, in the bumps, the
package and any grid of the chip.

3.4 Power
---------

The block takes 83.6 mW at TT over the bench's workload (R18), about 119 mA
at 0.70 V. Of this, 45.1 mW is in the SRAMs (1.5 mW each plus their Liberty
power), 12.3 mW in the clock network and 1.5 mW is leakage. The SRAM share is
an estimate (section 7).

4. Clocks
=========

4.1 Insertion delay
-------------------

The insertion delays of both trees at SS and FF are given below (R18). They
are measured at every register and SRAM clock pin of the extracted database,
and ``gavia_ccm_insertion.txt`` among the views gives them for register and
SRAM pins apart. The mean is over the register clock pins, and it is the
reference of the port budgets. The limit is
350 ps at every corner.

========= ====== ============ ============= ============
Clock     Corner Minimum (ps) Mean (ps)     Maximum (ps)
========= ====== ============ ============= ============
core_clk  SS     209.2        258.7         317.9
core_clk  FF     133.9        166.1         206.4
cfg_clk   SS     289.0        310.6         331.9
cfg_clk   FF     169.0        181.5         194.5
========= ====== ============ ============= ============

At TT the means are 199.3 ps for ``core_clk`` and 229.3 ps for ``cfg_clk``
(R18). The Liberty views give each clock pin's spread as
``min_clock_tree_path`` and ``max_clock_tree_path``.

4.2 Balancing the neighbours
----------------------------

The pyramid engine and the safety manager exchange data with the block
unretimed. The port delays in ``constraints/func.sdc`` are set with
``at_mean_arrival``, which refers each budget to the clock pin of the block's
register nearest the mean arrival at every corner. In the views' SDC these are
``g_lane[1].u_warp_coord/w7_tag[9]$_DFF_P_/CLK`` for ``core_clk`` and
``u_cfg_bridge/acc_addr[3]$_SDFFE_PP0P_/CLK`` for ``cfg_clk`` (R18). The budgets
therefore hold when the registers at the other end of each port are clocked at
that mean. The chip's tree must deliver ``core_clk`` to the pyramid engine's
and safety manager's port registers at its arrival at the block's
``core_clk`` pin plus the block's mean insertion delay (258.7 ps at SS and
166.1 ps at FF, R18).

With that balance, the chip's part of a path is the input or output delay of
its port group (``doc/interface.rst``, section 1), 380 ps for the pixel
stream, 470 ps for the tile records and 2.25 ns for the register port. It
covers the neighbour's register (clock to output, or setup) and the wiring
between it and the pin. The minimum delays are 0. A neighbour register clocked
later than the mean therefore uses up hold margin of the block's outputs, and
one clocked earlier uses up hold margin of its inputs, so the balance matters
in both directions.

4.3 Configuration clock and shift
---------------------------------

``cfg_clk`` is asynchronous to ``core_clk`` in the functional mode, and the
block carries every signal between them through its own synchronizers. The
chip may take ``cfg_clk`` from any 200 MHz source, and may stop it while no
register access is outstanding. The register-port master is balanced to the
``cfg_clk`` mean in the same way as the other neighbours.

In shift both clock pins are driven at 100 MHz from one tester source, and the
shift constraints put both edges at the pins at the same instant. The block's
``cfg_clk`` tree is delayed at its root to the mean ``core_clk`` arrival, and
its hold repair between the clocks assumes those equal edges. The chip must
therefore bring the tester clock to ``core_clk`` and ``cfg_clk`` with matched
delay.

5. Resets
=========

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins.
Each passes a two-stage synchronizer of its own domain, so both clocks must
run while their resets are asserted. The table below gives the minimum
assertion, what each reset clears when asserted alone and what its ports do
meanwhile (``doc/spec.rst`` section 2.2, ``doc/interface.rst`` section 5).

=========== ================== ====================================== ======================================
Reset       Minimum assertion  Clears                                 Ports while in reset
=========== ================== ====================================== ======================================
core_rst_n  16 core_clk cycles configuration registers, tile buffer   ``s_axis_tready`` and ``rec_valid``
                               states, loader, warp, correlator,      low, ``reg_ack`` only for an access
                               normalizer, record queue, frame        the core completed before entry
                               signatures, core side of the bridge
                               (not its read-data hold)
cfg_rst_n   8 cfg_clk cycles   register-port front end only, not its  ``reg_ack`` low, ``reg_rdata`` 0
                               held request
=========== ================== ====================================== ======================================

A domain enters reset at the third rising edge of its clock after the pin
falls and leaves it at the third rising edge after the pin rises. No port
accepts a transfer while the logic behind it is in reset. Up to three
transfers that complete between the pin falling and reset entry are lost.
Neither reset disturbs the other domain. Either may be asserted alone or with
the other at any time, and the first beat or access after its end is served
normally. ``reg_ack`` is never high without an access outstanding. A register
access that meets a configuration reset is not acknowledged, so the master
issues it again (``doc/interface.rst``, section 6). The core has then
performed that access or none, and never an access that the master did not
make.

6. Scan
=======

The 16 chains run from ``scan_in[k]`` to ``scan_out[k]`` on the south edge.
They are listed below as stitched by the flow (``FLW-0932`` in the tree
stage's log, where the chains are stitched again by clock leaf) and as
followed from pin to pin through the SI and QN pins of the final database
(R18). 13,156 of the 14,145 hops launch and capture on one clock net. Every flop has only an inverted output, so a chain of 885
flops returns its bits inverted and one of 886 returns them true.

=========== ============== ======================================================= ============
Chains      Flops each     Clocks                                                  Output
=========== ============== ======================================================= ============
0           886            ``cfg_clk`` flops, lockup latch, ``core_clk`` flops     true
1 to 15     885            ``core_clk``                                            inverted
=========== ============== ======================================================= ============

The chains hold 14,161 scan flops and one lockup latch (``scan_lockup_0``,
R18). The latch is a DLLx1 on the launching clock, open while that clock is
low, so the ``core_clk`` flop after it still sees the bit while its own clock
is high (``flow/scan_chains.tcl``). No chain ends on a synchronizer's first
stage. ``scripts/scan_flush`` shifts a random pattern through all 16 chains
end to end in the R18 netlist.

``scan_en`` high selects the shift path of every flop, opens every clock gate
through its test enable and holds the SRAMs disabled (``ce_in`` low). It is
held by case analysis in both modes (low in the functional mode, high in
shift) and is not timed, so it must settle before the first shift edge and
stay steady through the shift. Shift runs at 100 MHz with both clocks from one
tester source (section 4.3). In shift every data port has 2.0 ns of its 10 ns
period outside the block, counted from the mean arrival of its clock. In the
functional mode ``scan_in`` and ``scan_out`` have the pixel stream's 380 ps
against ``core_clk``.

7. Estimates and limits of use
==============================

7.1 SRAM model
--------------

``fakeram_256x64`` is the kit's abstract memory. It has a LEF, one typical
Liberty view and no layout, so its cells in the GDS are empty
(``GDS_ALLOW_EMPTY`` in ``flow/config.mk``). The flow, ``flow/views.tcl`` and
the sign-off read that one view at every corner. To cover the missing
corners, both mode constraints derate its cell delays by 0.90 early and 1.10
late.

The figures that rest on this view are estimates, namely every slack of a
path to or from an SRAM at SS, TT and FF, the SRAM arcs inside the Liberty
views, the SRAM power of section 3.4 and so the total power and the static
drop of section 3.3. DRC and LVS (clean, R18) saw the SRAMs as empty cells.
The chip must replace ``fakeram_256x64`` by a memory with layout and corner
views, and the block must then be timed, checked and analysed again with
them.

7.2 Tile interval
-----------------

A tile is 1,280 beats (a source window and its check tile), and the input
accepts at most one beat a cycle, so no sustained tile interval is shorter
than 1,280 cycles. While the 8 pixels of every block segment span at most
three source rows, that is for a row step ``b`` between adjacent check pixels
with ``7b < 2``, the warp issues a tile in at most 1,280 cycles. At full input
rate the input then sets the interval at 1,280 cycles, within the 1,300-cycle
target (``doc/spec.rst``, section 6.6). Where the warp needs close to 1,280
issue cycles a tile, the interval can lie a few cycles above 1,280, as the
alternate-rows run below shows. For a larger row step the records stay exact,
but the interval is set by the issue cycles and can exceed 1,300 cycles, with
``s_axis_tready`` low for longer.

The table below gives the mean gap between records that the bench measures
on the RTL (R18's sign-off run), with the largest magnitude of the row step of
each homography. Each figure is a mean over a few tiles of one run, not a
sustained interval. The workload's figure is sign-off's
``bench_tile_cycles``, the mean gap from the ninth record of the ``workload``
run to its last. It lies under 1,280 cycles because the last tile of that
span reaches its record sooner after its last beat than the first one does.

===================================== ======= =============== ==================
Homography                            b       Within domain   Mean record gap
                                                              (cycles)
===================================== ======= =============== ==================
workload (four overlaps)              0.19    yes             1,277
rotation 0 degrees                    0       yes             1,280
rotation 15 degrees                   0.259   yes             1,280
alternate rows                        0.25    yes             1,286
rotation 20 degrees                   0.342   no              1,356
rotation 30 degrees                   0.5     no              1,280
===================================== ======= =============== ==================

The software that programs the homographies keeps them within the domain
wherever the chip counts on the 1,300-cycle interval.

8. Metal-only changes
=====================

8.1 Spare cells
---------------

The block carries 80 clusters of spare cells for a late fix in the metal masks
alone (``doc/spec.rst``, section 15.7). The flow places them in every base,
release 1.5 included. Each cluster holds two SDFHx1 flops, two INVx1, two
BUFx2, two NAND2x1, two NOR2x1, one AOI21x1, one OAI21x1, one XNOR2x2 and a
tie-high and tie-low cell, all named ``spare_cNN_ROLE``. Every logic input is
tied to its cluster's tie nets (``spare_cNN_lo``, ``spare_cNN_hi``) and every
logic output is open. The spare flops are sinks of the ungated ``core_clk``
tree and stand in the scan chains, with D tied low, so a change that uses one
rewires only D and QN, and its QN keeps driving the next scan input. The map
below is ``scripts/spare_map`` on release 1.3's final database (R19): the
centroid of each cluster, whose cells lie within 2.6 um of it.

======= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Cluster x (um)  y (um)  Cluster x (um)  y (um)  Cluster x (um)  y (um)  Cluster x (um)  y (um)
======= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
c00        12.6     8.0 c20        78.6    53.0 c40        10.0    88.7 c60       161.9   106.7
c01        34.8     8.0 c21       100.8    52.9 c41        26.9    88.9 c61       183.5   106.6
c02       203.2     8.0 c22       122.1    52.9 c42        43.9    88.7 c62       205.4   106.4
c03       225.8     7.9 c23       140.2    52.8 c43        60.8    88.7 c63       227.0   106.6
c04       100.3    11.6 c24       161.5    53.0 c44        78.8    88.5 c64        12.5   123.6
c05       163.7    11.5 c25       183.4    53.0 c45       100.2    88.5 c65        35.0   123.6
c06        12.6    21.9 c26       204.9    53.0 c46       122.2    88.6 c66       203.2   123.6
c07        35.0    22.0 c27       226.7    53.0 c47       140.3    88.7 c67       226.0   123.6
c08       202.8    22.1 c28         9.8    71.0 c48       161.8    88.6 c68       100.2   127.1
c09       225.4    21.9 c29        26.5    70.7 c49       183.3    88.6 c69       163.8   126.9
c10       100.5    32.5 c30        43.4    70.8 c50       205.1    88.8 c70        12.5   137.6
c11       164.1    32.5 c31        60.8    71.0 c51       226.8    88.7 c71        34.7   137.6
c12        12.0    36.0 c32        78.6    70.9 c52         9.7   106.5 c72       203.2   137.5
c13        34.5    36.0 c33       100.2    70.9 c53        26.3   106.7 c73       225.9   137.6
c14       203.1    36.0 c34       122.0    71.0 c54        43.5   106.4 c74       100.4   148.0
c15       225.9    36.1 c35       140.0    70.9 c55        60.7   106.7 c75       163.8   148.5
c16         9.4    53.0 c36       161.6    70.9 c56        78.5   106.6 c76        12.5   151.6
c17        26.6    53.0 c37       183.3    70.9 c57       100.1   106.6 c77        34.5   151.6
c18        43.4    53.1 c38       205.1    70.9 c58       122.1   106.5 c78       202.8   151.6
c19        60.7    53.2 c39       226.9    70.9 c59       140.0   106.5 c79       225.9   151.6
======= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

No point of a standard-cell row outside the four SRAM pin channels lies more
than 19.93 um (Manhattan) from a cluster; the inner ends of the channels lie
up to 41.9 um from one. Within 40 um of the normalizer's cells lie 36
clusters, of the record's 37 and of the register file's 57.

8.2 Making a change
-------------------

A change is kept as three files in ``eco/``: ``NAME.patch``, the RTL change,
``NAME_bench.patch``, the change to the bench and the model, and ``NAME.tcl``,
its patch on the final database, which takes spares by role and may only
reconnect spares and tie nets. The metal-change stage (``flow/eco_metal.tcl``)
applies the patches to a copy of the design, runs the database patch on the
base's final database, routes the changed nets again and signs the result off
against the base (``signoff/gavia_ccm_eco.toml``). The stage, its scripts
(``scripts/eco_design``, ``scripts/eco_paths``, ``scripts/eco_hold``,
``scripts/base_digest``) and the low-coverage change ran on release 1.3's base
for release 1.4, and they run at tag ``v1.4`` (commit b6c82e8). They are not
part of this release's build, sign-off or CI.

The low-coverage change (runs R20 to R24) left these lessons for a change on
any base:

* A patch that taps a weak base driver should take it through a spare BUFx2
  in the cluster nearest that driver, and should take one register's gates
  from one cluster. The first trial took each gate's nearest spare on its own
  and tapped an OAI21x1 on the ``rec_ready`` path with spares 15 to 21 um
  away, which missed setup at SS by 121.6 ps and two spare inputs' slew by
  2.2 ps (R20). ``scripts/eco_paths`` gives the slack of the new paths.
* A change that must follow a port handshake should take it through the
  base's own gate and one spare buffer rather than load the base's strobes.
  Release 1.4 took ``rec_ready`` through the record's ``send`` gate,
  one spare BUFx2, a NOR2 and an AOI21, with each queue entry's cone in one
  cluster.
* A tap on a flop's QN that runs far slows every path through the gates that
  the flop drives, because the timer carries the worst input slew of a gate to
  its output. Entry 3's valid flop, tapped 32 um away in cluster 27, cost the
  base's ``rec_ready`` path 8.7 ps (R24). Such a tap should go through a spare
  buffer beside the flop.
* A used spare flop must take the register's name with its brackets escaped,
  as the database keeps every other register, or the extraction writes its
  pins under a name that the netlist lacks.
* The stage's detailed route sweeps the whole block (23 minutes and 34.5 GB
  at its peak in R20), so on a machine with less than about 40 GB it cannot
  run beside another detailed route or a sign-off run.

9. Releases 1.5 and 1.5.1
=========================

Release 1.5 is a new base, built from the RTL by the same flow as release
1.3's base, with the ECO stage's slew repair added (runs R25 and R26,
``runs/r25_release.rst``). Its RTL makes record bit 2 (low coverage) and
carries the two mends of the register-port crossing. Release 1.5.1 (run
R27, ``runs/r27_release.rst``) is the same base built again in one clean
run, with the ECO stage's threshold swaps judging the routed block with its
extraction after the slew repair: its placement and routing are release
1.5's, 33 cells have another threshold (SLVT, same footprint and pins), and
setup at SS is +10.3 ps against +4.1 ps. Its hand-off views replace release
1.5's whole. For the top owner of either:

* ``rec_data[2]`` and LAST_RECORD bit 2 carry low coverage as in release 1.4
  (record format revision 1.4, ``doc/interface.rst``, section 3).
  ``rec_data[1:0]`` stay 0.
* The register-port front end captures no request in the ``reg_ack`` cycle,
  and a configuration reset leaves its held request alone
  (``doc/spec.rst``, section 12.3). After a core reset the next access is
  answered with its own data, and an access cut by a configuration reset has
  been performed once or not at all. A master that keeps the protocol of
  ``doc/interface.rst`` section 4.1 needs no change.
* The outline, the pins and the power grid come from the flow's scripts,
  which are unchanged. The spare clusters are placed as in section 8.1 (reach
  19.81 um, R26 and R27), and
  the changes for a later base in the specification (section 15.8) are not
  taken.
* Every cell is placed and every net routed anew, so the hand-off views
  (section 1) must be taken as a whole, and no part of release 1.4's layout
  carries over. The clock insertion delays and the reference registers of the port budgets, the static drop and the power of releases 1.5 and 1.5.1
  are given in the table below (R26 and R27 alike). They replace the R18 figures of sections 3 and 4
  for this release.
* ``rec_data[2]`` comes from a register of the record queue, as the other
  record bits do, and is timed with them against the record port's 470 ps
  budget. Its setup slack is 312.7, 355.9 and 380.3 ps and its hold slack
  95.8, 63.5 and 43.6 ps at SS, TT and FF, and the port's worst setup stays
  on ``rec_valid`` (270.1 ps at SS in R26, 269.8 ps in R27); the
  ``rec_data[2]`` figures are R26's and R27's alike.

The table below gives the figures of releases 1.5 and 1.5.1 for sections 3
and 4; R26 and R27 read the same to the digits shown.

================================================= ==========================================
Figure                                            Releases 1.5 (R26) and 1.5.1 (R27)
================================================= ==========================================
``core_clk`` insertion, registers, SS             215.1 to 319.9 ps, mean 261.0 ps
``core_clk`` insertion, registers, FF             137.5 to 207.2 ps, mean 168.1 ps
``core_clk`` insertion, SRAMs, SS and FF          235.2 to 290.6 ps and 151.6 to 190.0 ps
``cfg_clk`` insertion, registers, SS              265.5 to 305.2 ps, mean 285.4 ps
``cfg_clk`` insertion, registers, FF              155.4 to 178.7 ps, mean 167.1 ps
Reference register of the ``core_clk`` budgets    ``g_lane[1].u_warp_coord/w2_c[32]$_DFF_P_``
Reference register of the ``cfg_clk`` budgets     ``u_cfg_bridge/acc_wdata[3]$_DFFE_PP_``
Static drop, VDD and VSS                          1.83% (12.8 mV) and 1.44% (10.1 mV)
Power at the workload, TT                         84.08 mW
================================================= ==========================================
