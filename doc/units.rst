.. =====================================================================
.. units.rst
.. Unit interfaces and cycle contracts
.. =====================================================================

#########################
Gavia-CCM unit interfaces
#########################

The units of the block and their connections are fixed by ``rtl/gavia_ccm.sv``
and the types of ``rtl/ccm_pkg.sv``. This document gives the cycle contract of
every connection between units. All core units are clocked by ``core_clk``
(port ``clk``) and reset synchronously by the active-high ``rst``.
``L`` is ``WARP_LANES``.

1. Register access (ccm_cfg_bridge to ccm_regs)
===============================================

``acc_valid`` is a one-cycle pulse with ``acc_we``, ``acc_addr`` and
``acc_wdata``. A write takes effect at the edge that ends the ``acc_valid``
cycle. ``acc_rvalid`` is a one-cycle pulse in the next cycle, with
``acc_rdata`` (a flop) holding the read value (0 for a write). A COMMIT write
copies the job's shadow set to its active set at the same edge. A read of
LAST_RECORD copies ``last_warp_sig`` and the three masks into the snapshot at
that edge. ``cfg`` is driven from flops of the register file.

``proto_error`` and ``record_sent`` are one-cycle pulses that increment
PROTO_ERRORS (saturating at 0xFFFF) and RECORDS (wrapping).

2. Loader
=========

Source bank write: ``src_we`` with ``src_bank`` (``4B + 2 (y mod 2) + (w mod 2)``),
``src_addr`` (``8 (y >> 1) + (w >> 1)``) and ``wr_data``, all from flops, one
write a cycle. Reference write: ``ref_we`` with ``ref_buf`` and ``ref_addr``
(beat index 0 to 255) and ``wr_data``. The loader writes only a buffer that it
owns, so a bank is never written and read in one cycle.

Descriptor: ``desc`` is valid while ``desc_valid``, and is taken in a cycle
with ``desc_ready`` high. The queue holds 2 entries. A tile reserves its entry
at its start, so a completed or abandoned tile always finds room.

Release: ``release_valid`` is a one-cycle pulse from the fetch when the last
pixel (63, 31) of the tile in buffer ``release_buf`` is issued. The buffer is
free from the next cycle on. An abandoned tile's buffer is freed by the loader
itself when it takes the tile's ``tlast`` beat from its input register.

``proto_error`` pulses once for each protocol error, after the loader takes
the tile's ``tlast`` beat from its input register.

3. Frame signatures
===================

``beat_valid`` marks an accepted beat, with ``beat_data``, ``beat_cam`` and
``frame_start``. ``frame_sig``, ``frozen_count`` and ``frozen`` are flops and
change at the edge that ends the cycle of a frame-start beat.

4. Warp sequencer and lanes
===========================

``advance`` comes from the fetch. At an edge with ``advance`` high, every stage
W0 to W8 of every lane takes its next value, and the W8 group enters the W9
queue. With ``advance`` low they hold through their clock gates, whose enable is
``advance | rst``.

``grp_valid`` and the other ``grp_*`` outputs describe the group that enters
W0 at the next edge with ``advance`` high. ``grp_tile_start`` marks the
tile's first group (u = lane offset, v = 0), ``grp_row_start`` the first group
of every row (v > 0 included, not the tile's first). ``grp_u[lane]`` is the
lane's ``u``, and ``grp_lane_valid`` is low for an idle lane (lane 2 in the
third group of a segment with 3 lanes). ``grp_buffer`` is the tile's buffer and
``grp_h`` the tile's homography, which holds for the whole tile.

The sequencer starts a tile when the previous tile's last group has entered W0
(or none is running), ``desc_valid`` is high and ``rsv_ok`` is high. In that
cycle it takes the descriptor (``desc_ready``), pulses ``rsv_req`` and pulses
``tdesc_valid`` with ``tdesc``. An abandoned descriptor is taken the same way,
with no groups. The first group of a normal tile may enter W0 in the cycle after
the start.

``coord`` is the W8 register of the lane. ``coord.last`` marks pixel
(63, 31).

5. Fetch
========

``advance`` is high when at most ``L - 1`` pixels stay in the W9 queue after
this cycle's issue (section 6.3 of the specification). Pixels of an issue
group in cycle ``c`` drive the SRAM pins in cycle ``c`` (the W9 logic ends at
them), and ``slot[s]`` (W10) holds them in cycle ``c + 2``: footprint
``p00 = S(x0, y0)``, ``p01 = S(x0+1, y0)``, ``p10 = S(x0, y0+1)``,
``p11 = S(x0+1, y0+1)``. Slots of a group fill from slot 0 in raster order.

``ref_issue`` is valid in cycle ``c`` for each issue group, with the group's
buffer, ``v`` and word ``u >> 3``. ``ref_slot_valid`` and ``ref_slot_u``
(``u mod 8``) give each slot of that group in the same cycle.

Bank pins: a bank written by the loader in cycle ``c`` has ``ce`` and ``we``
high with the loader's address. A bank read by the fetch has ``ce`` high and
``we`` low. ``bank_wdata`` is ``wr_data``.

6. Interpolation, check pixels and gradient
===========================================

``ccm_warp_interp`` registers W11 and W12: ``pixel`` holds the slot in cycle
``c + 4`` for an issue in cycle ``c``. ``ccm_ref_read`` drives the reference
banks (loader writes and issue reads alike) and gives ``chk_pixel[s]`` in the
same cycle as ``pixel[s]``. ``ccm_gradient`` registers ``corr`` two cycles
later, with both views' gradients, the differences and their sums in a cycle
each. ``corr`` carries zero values and gradients on
slots that are idle or invalid, so the accumulator adds them without a select.

7. Correlator and normalizer
============================

``ccm_corr_accum`` adds each valid slot that is not invalid into the sums of
block column ``u >> 3``. After the slot holding pixel (63, v) with
``v mod 8 = 7`` it moves the eight sums into the holding set, raises
``row_valid`` (with ``row_last`` for ``v = 31``) and starts the next block row
from zero. ``block`` is the holding set's entry ``block_sel``, read by the
normalizer without delay. ``row_done``, a one-cycle pulse, frees the holding
set. The normalizer finishes a block row within 170 cycles, well inside the 192
cycles in which 3 lanes can fill the next one.

``tdesc_valid`` pushes the tile's descriptor into the normalizer's queue of 4.
The normalizer takes the block rows of the descriptor at its head. After the
fourth it pulses ``res_valid`` with ``res``. A head descriptor that is
abandoned gives its ``res_valid`` at once, with zero counts and masks.

8. Records
==========

``rsv_ok`` is high while queued plus reserved records are fewer than 4.
``rsv_req`` adds a reservation, and ``res_valid`` turns one reservation into
a queued record. ``record_sent`` pulses when ``rec_valid`` and ``rec_ready``
are both high. The warp signature of a tile is taken from ``pixel`` (W12) and
paired, in order, with the tile's non-abandoned result. ``last_*`` change at
the edge that ends the ``res_valid`` cycle of a completed tile.
