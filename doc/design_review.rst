.. =====================================================================
.. design_review.rst
.. Findings against the plan and their cover
.. =====================================================================

###########################
Gavia-CCM design review
###########################

1. Findings
===========

The plan was reviewed against the requirements before design work, by readers
who had no part in it, working concrete cases through it. A second reading of
the plan added cases R-11 to R-14. The table below gives each fault with its
failing case, its severity, the fix in the specification and the test or run
that covers it. Bench runs are named by their ``+test=`` plusarg.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R-1
     - ``rec_ready`` held low from reset. The fourth and fifth records find the
       queue full, because the queue was checked only at tile start.
     - serious
     - A tile reserves its queue entry when its warp starts, and a warp starts
       only while queued plus reserved records are fewer than 4
       (specification section 10).
     - ``backpressure``: eight tile times of ``rec_ready`` low, with and
       without lane waits.
   * - R-2
     - A core reset while a conflicting pair waits at issue. The gated stages
       W0 to W8 never see the reset.
     - serious
     - Every clock gate's enable includes the synchronized reset (section 2.2).
     - Four-state reset simulation; ``lanes`` applies a core reset in each
       cycle of a lane wait.
   * - R-3
     - A core reset just after the core completed a read clears the read-data
       hold, and ``reg_ack`` returns 0. A write lands or not at random.
     - serious
     - The read-data hold is loaded only by an access and is not reset. The two
       allowed outcomes are specified, and the choice is free (section 12.3).
     - ``resets``: a core reset in each core cycle of a read and a write.
   * - R-4
     - Nine coefficient writes straddle a tile start, and the tile uses a mix
       of two sets. A multi-word result read straddles a tile end.
     - serious
     - Shadow coefficients with a commit register per overlap, and a snapshot
       of the results loaded by reading LAST_RECORD (section 12.2).
     - ``commit``: a commit at each step of the write sequence, and a readback
       across a tile end.
   * - R-5
     - A reset pin falls under full traffic, and beats complete on the two
       edges before the synchronized reset.
     - serious
     - Inherent with synchronous resets. Reset entry is defined as the first
       edge at which the synchronized reset acts, the third after the pin, and
       every handshake output is low from there (section 2.2). An asynchronous
       clear was rejected, since it would change the outputs at an arbitrary
       time against the neighbour's clock. The plan's entry at the second edge
       would need the synchronizer's first stage to clear the port flops too,
       which a first stage feeding only its second stage forbids.
     - ``core_reset`` and ``cfg_reset``: no handshake from entry to release, at
       most three transfers between pin and entry.
   * - R-6
     - At 20 degrees of rotation a third of the pairs wait, and the tile
       takes about 1,380 cycles.
     - serious
     - The interval is specified against the row step (section 6.6). The issue
       rule of R-12 widens the range that meets it.
     - ``lanes``: tile cycles at 0, 15, 20 and 30 degrees.
   * - R-7
     - Three lanes issue pixels 6, 7 and 8 together across two blocks, and
       pixels across a row end.
     - serious if three lanes are chosen
     - With three lanes each block segment is issued as 3, 3 and 2 pixels
       (section 6.1).
     - The reference-model comparison with ``WARP_LANES`` at 1 and 3 in
       ``scripts/lanes_regression`` (``make lanes``, a CI goal), beside the
       sign-off bench at 2. It fails a fault in the 2-pixel step of lanes
       0 and 1 at 3 lanes (``tests/cases/lanes_regression``).
   * - R-8
     - Synthesis over the estimate leaves one lane, at about 2,060 cycles a
       tile.
     - minor
     - The lane count is set from the first synthesis. The 1,300-cycle target
       holds for two and three lanes.
     - Cell count per unit at the first synthesis (run records).
   * - R-9
     - Pair k waits, and its lanes reach the correlator a cycle apart while
       the correlator added both lanes in one cycle.
     - serious
     - Latency is fixed per pixel from its coordinate issue, and every slot
       carries its own valid bit to the correlator (section 6.2).
     - ``lanes``: alternating three-row pairs; ``scripts/warp_latency`` on
       the same run.
   * - R-10
     - The first stage cut left a spread of over 400 ps between stages.
     - serious
     - Stages recut so that each multiply spans two stages and interpolation
       two (section 6.2). The W0 sum loop stays a named balance risk.
     - Stage-spread check on the synthesized and placed netlists.
   * - R-11
     - One camera stops sending. The loader waits for its window, drops every
       other tile as the wrong camera, and no record is ever sent.
     - serious
     - The first beat's camera selects the next enabled job whose source it
       is, and a tile with a protocol error abandons its job with a record
       that carries the error (section 4.2).
     - ``protocol``: a dead camera and an always-failing camera while the other
       overlaps continue.
   * - R-12
     - Pairs advance by twice the row step, so their phases lock. At a row
       step of 1/6 with an offset of 0.9, 11 pairs of every row wait and the
       tile takes about 1,388 cycles.
     - serious
     - Stage W9 keeps a small queue and issues each cycle the longest run of
       pixels that share one window, so a waiting pixel goes out with the next
       pixel of its block. A block segment then takes at most 5 issues while
       it spans at most three rows (section 6.3).
     - ``workload`` includes the phase-locked homography, and its
       ``tile_cycles`` is the locked figure.
   * - R-13
     - A check tile fails and only it is expected again. The next good check
       tile belongs to the next frame and is paired with the older window.
     - serious
     - An abandoned job discards its source window and restarts only from a new
       source window (section 4.2).
     - ``protocol``: a bad check tile followed by the next frame's tiles.
   * - R-14
     - The loader, the warp and the normalizer each copied the configuration
       at their own start, so one tile could mix two configurations.
     - serious
     - The whole configuration is copied at the tile's start, when the loader
       takes the first source beat from its input register, and travels with
       the tile in its descriptor (sections 4.2 and 4.4).
     - ``commit``: a change of cameras, coefficients and thresholds during a
       tile's load.

2. Spare-cell plan
==================

A review of the first draft of the spare-cell plan (specification section
15.7) found the five faults below. Each fix is part of the plan as built, and
the last column names the run or check that covers it.

.. list-table:: Spare-cell plan findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - SR-1
     - Spare flops created dont_touch before placement are refused by the
       scan stitch and the tree builder (ODB-0370), and the supply connection
       passes over dont_touch cells, so the spares keep open supply pins and
       the placement checks stop the flow.
     - serious
     - Only the logic spares and the tie cells are dont_touch, set after
       their supplies are connected; the spare flops stay free. The spares
       are created after global placement.
     - The release build to GDS (placement check GAVIA-5, LVS), and the scan
       figures, which count the 160 spare flops.
   * - SR-2
     - A clock gate with its enable tied low leaves the spare flops without a
       clock in functional mode; tied high, it passes no rising edge in the
       flow's timer, so a used spare would be untimed in the ECO stage.
     - serious
     - The spare flops are plain sinks of the ungated ``core_clk`` tree,
       stitched into the chains, with D tied low. There is no spare clock
       gate.
     - Sign-off's ``constrained``, ``clocks`` and ``slack`` checks on the
       base, and the spares' clock power in the release table.
   * - SR-3
     - Record bits 2:0 are constant, so the queue and the LAST_RECORD
       snapshot hold no bit 2. The trial change needs several flops and
       muxes across units, more than one cluster holds.
     - serious
     - The trial's needs were counted from its RTL before the plan was fixed
       (6 flops and 26 gates in the normalizer and the record), and the
       clusters within 40 um of those units were counted on the placement.
     - ``scripts/spare_map --units`` on the release database, and the trial
       run's list of the spares used and their distances.
   * - SR-4
     - The pin channels between facing banks are 12 um wide and 42 um deep,
       so their inner rows lie about 40 um from any cluster outside them, and
       nodes at their mouths would sit where the bank select and the SRAM
       inputs' hold buffers are placed.
     - serious
     - The 20 um reach is measured over the rows outside the channels, the
       channel rows' distance is stated on its own, and no node lies in a
       channel or within 8 um of its mouth.
     - ``scripts/spare_map`` on the final database, seen to fail with one
       cluster removed (``tests/cases/spare_map/run``).
   * - SR-5
     - A used spare keeps its spare name while the trial netlist names the
       register after the RTL, so ``equiv`` and ``rtl`` must find the partner
       by simulation, which failed on this block after timing repair (run
       R14). A rename may make ``frozen`` count a removed and an added cell.
     - serious
     - The patch renames a used spare flop to its register's name in the
       trial netlist. ``frozen`` counts the rename as no change (run R20),
       so the ECO sign-off lists no name under ``except``.
     - The trial run's ``frozen``, ``equiv`` and ``rtl`` verdicts.

3. Low-coverage change
======================

The plan for record bit 2 as a metal-only change on release 1.3 was read
against the requirements, the specification, the RTL, the trial patch and the
sign-off command's documentation. Its common cases held: the next tile's first
block is tested no sooner than 8 cycles after the previous result, an
abandoned tile pops after the last result, and LAST_RECORD bit 2 takes the
other bits' strobe. The faults below concern that metal-only change of
release 1.4, and the last row is one that the reading did not reach and the
build found.

.. list-table:: Low-coverage change findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - LC-1
     - The bench reads its expected records from the committed case files,
       and the change's design description remapped only the RTL. The clamp
       case writes MIN_VALID = 8 and its first job leaves block column 0
       without a valid pixel, so the changed RTL sends 0x00DC71B4 where the
       1.3 file expects 0x00DC71B0, and bench, gatesim, coverage, mutants
       and power fail.
     - serious
     - The change's copy takes the patched bench and model, regenerates its
       cases with the patched model into its own folder, and its design
       description names the copy's RTL, bench, model and cases, with
       ``+cases`` on every bench run. The base keeps the 1.3 cases.
     - The change's ``bench`` on the regenerated cases, the clamp record
       among them.
   * - LC-2
     - The layout settings allowed a constant ``rec_data[2]``, both
       configurations included them, and ``structure`` fails an allowance
       that matches nothing. An included value cannot be dropped by the file
       that includes it.
     - serious
     - The layout settings allow ``rec_data[1:0]`` only. The ``rec_data[2]``
       allowance stands in the base's configuration with its reason.
     - ``structure`` on both configurations.
   * - LC-3
     - Under ``make -k -j3 signoff`` the change needs only the base's GDS and
       its own netlist, so its full-block route (34.5 GB) could start beside
       the base's sign-off, which did not fit in 47 GB in the first trial.
     - serious
     - Under ``make signoff`` the base's sign-off and its heavy checks wait
       (order-only) for the change's database, so the change's route runs
       with only light jobs beside it.
     - The release run's peak memory.
   * - LC-4
     - ``--record`` rewrites every row under the configuration's name without
       comparing, so a base signed off with it never shows that its figures
       equal release 1.3's.
     - minor
     - The base is signed off without ``--record``, so ``record`` compares it
       with the committed rows of release 1.3. Only the change records.
     - The base's ``record`` in the release run.
   * - LC-5
     - Under ``--release`` a pending row counts as failed, and a release run
       without the change's settings judges the base's files (``rtl`` would
       compare the base netlist with the changed RTL).
     - minor
     - ``make release`` gives the change's release run the same settings as
       its sign-off. A miss that stays is listed under the change's own
       name, and its release verdict then fails on that row alone.
     - The change's ``--release`` run as the README gives it.
   * - LC-6
     - The spare flop behind ``rec_data[2]`` becomes a port register, so its
       clock arrival must lie within the port-skew window of the other
       record-port registers, and neither trial ran ``clocks``.
     - serious
     - Entry 0 of the bit-2 queue uses a flop of cluster 63, beside the
       record's other port registers on the east side.
     - ``clocks`` on the change.

4. Register-port crossing
=========================

Two faults of the register-port crossing were found in releases up to 1.4 by
working the reset rules of the interface (sections 4.1, 5 and 6 of the
interface document) through the front end of ``ccm_cfg_bridge``. Both are
mended in release 1.5, and specification section 12.3 states the rule as
built.

.. list-table:: Register-port crossing findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - RP-1
     - A core reset of the minimum length falls about 3 ns after the front end
       captures a read. The reset entry clears the core's acknowledge level
       after one cycle high, the front end still pulses ``reg_ack``, and in
       the ``reg_ack`` cycle, in which the requester may still hold the
       completed access, the acknowledge it sees is already low. The front
       end captures the old access again, and its repeat answers the next
       access (a read of TEXTURE_THR returns 0x20). A write that follows is
       acknowledged and never performed, and with no next access
       ``reg_ack`` pulses with no request outstanding.
     - serious
     - No capture in the ``reg_ack`` cycle or in reset.
     - ``reg_core_reset`` (run after ``core_reset``): the reset's fall swept
       in quarter core cycles from capture to acknowledge against a read and
       a write, with the next access raised in the cycle after ``reg_ack``.
   * - RP-2
     - A write held over a core reset meets a configuration reset whose entry
       edge clears the held write flag, address and data 0.5 ns before the
       core's access edge. At zero delay the core performs a read of address
       0 that nobody made. With the write flag and the upper address bits
       0.7 ns later than address bits 2:0, within the crossing's 941 ps
       bound, it writes 0x1234 into MIN_VALID, which nobody addressed.
     - serious
     - The held fields change only at a capture and no reset clears them,
       so they are stable until the core can no longer take the request.
     - ``reg_cfg_reset`` (run after ``cfg_reset``): the core reset's release
       swept across the configuration reset's entry, every register-file
       access compared with the open or dropped request, and the other
       registers read back. The access is seen on a copy of the RTL bridge
       and register file on the same pins, since the bench does not reach
       into the design, so in the netlist runs only the read-back checks the
       netlist.
