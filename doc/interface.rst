.. =====================================================================
.. interface.rst
.. Port and register behaviour of Gavia-CCM
.. =====================================================================

###########################
Gavia-CCM interface
###########################

1. Ports
========

Gavia-CCM has three functional interfaces: the pixel stream from the pyramid
engine, the tile records to the safety manager and the register port. Every
output comes straight from a flop. The table below gives each group with its
edge of the block and its external delay, counted from the mean clock arrival
at the block's registers.

================ =================================================== ======= ========== ==========
Group            Ports                                               Edge    Clock      Delay
================ =================================================== ======= ========== ==========
pixel input      s_axis_tdata[63:0], s_axis_tvalid, s_axis_tready,   west    core_clk   380 ps
                 s_axis_tlast, s_axis_tuser[1:0], s_axis_tid[1:0]
tile records     rec_data[31:0], rec_valid, rec_ready                east    core_clk   470 ps
register port    reg_req, reg_we, reg_addr[15:0], reg_wdata[31:0],   east    cfg_clk    2.25 ns
                 reg_rdata[31:0], reg_ack
scan             scan_en, scan_in[15:0], scan_out[15:0]              south   both       shift only
core clock       core_clk, core_rst_n                                west
config clock     cfg_clk, cfg_rst_n                                  east
================ =================================================== ======= ========== ==========

The pyramid engine and the safety manager exchange data with the block
unretimed, so the block's clock insertion delay is held at 350 ps or less at
every corner and is handed over with the layout.

2. Pixel input
==============

The input is an AXI4-Stream slave. A beat is transferred at a rising edge of
``core_clk`` with ``s_axis_tvalid`` and ``s_axis_tready`` both high. The
tile shapes, the line marks, the job walk and the protocol errors are given in
the specification (section 4). ``s_axis_tready`` does not depend on
``s_axis_tvalid`` in the same cycle. It is low during a core reset, and
otherwise low only while the loader waits at a tile boundary for a free tile
buffer or descriptor entry. It may fall one beat after that boundary, because
the loader holds one accepted beat in its input register. The sender may hold ``s_axis_tvalid`` low between any two beats.

3. Tile records
===============

``rec_valid`` and ``rec_data`` are held until the record is taken at an edge
with ``rec_ready`` high. Records leave in the order in which their tiles
started. Up to four records wait in the block. When the queue and the
reservations of tiles in flight are full, the warp does not start another
tile, the tile buffers fill and ``s_axis_tready`` falls, so no record is ever
lost.

The record word is listed below, and its fields are computed as the
specification defines them (sections 9 and 10). It is format revision 1.4,
which added bit 2 to the word of revision 1.3.

=========== ====================================================
Bits        Field
=========== ====================================================
31:30       overlap
29:26       sequence
25          source camera frozen
24          check camera frozen
23          shifted
22          corrupted
21:16       kept blocks
15:10       kept blocks failing luma
9:4         kept blocks failing gradient
3           protocol error: the tile was abandoned, or its
            unattributed flag
2           low coverage
1:0         0
=========== ====================================================

Bit 2 of a completed tile's record is 1 when at least one of the tile's 32
blocks has fewer valid pixels than the MIN_VALID that the tile copied at its
start, and 0 when every block has at least that many. A block with exactly
MIN_VALID valid pixels does not set it. The bit is therefore 0 for every tile
while MIN_VALID is 0, and 1 for every completed tile while MIN_VALID is 65 or
more. An abandoned tile's record has bit 2 at 0. Each record's bit 2 depends
on its own tile's blocks alone, whatever the tiles before and after it and
however long the record waits in the queue.

LAST_RECORD (specification section 12.1) holds the record of the last
completed tile, bit 2 included, and an abandoned tile leaves it unchanged. A
core reset clears it to 0, and a configuration reset leaves it unchanged. All
32 bits are loaded at one edge by the same completion, so a read never returns
bits of two tiles.

4. Register port
================

4.1 Protocol
------------

The requester drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` with
``reg_req`` and holds them until ``reg_ack`` has been high for one cycle.
``reg_rdata`` is valid in the cycle of ``reg_ack`` and holds until the next
acknowledge. The requester may raise the next request in the cycle after
``reg_ack``. An access that meets no reset takes 5 or 6 ``cfg_clk`` cycles
from the cycle in which ``reg_req`` rises to the cycle of ``reg_ack``,
counting both cycles, as measured over the 2,868 such accesses of the
bench's nine runs that have no reset after the first (release 1.5's RTL). An
access raised before a domain's reset has ended waits for it: the first
access of each run, raised before the configuration domain had left its
reset, took 8. Bits 1:0 of ``reg_addr`` are ignored.

4.2 Register map
----------------

The registers are listed in the specification (section 12.1) with their reset
values and fields.

5. Resets at the ports
======================

The table below gives what each port does in each domain's reset. Reset entry
is the third rising edge of the domain's clock after the pin falls, and reset
ends at the third rising edge after the pin rises. At most three transfers
complete on a port between the pin falling and reset entry, and they are lost.

=================== ============================== ==================================
Port                Core reset alone               Configuration reset alone
=================== ============================== ==================================
s_axis_tready       low from entry to end          unaffected
rec_valid           low from entry to end, queue   unaffected
                    emptied
reg_ack             high only for an access that   low from entry to end
                    the core completed before
                    entry
reg_rdata           holds, never unknown           0 from entry
scan_out            0 in the RTL                   0 in the RTL
=================== ============================== ==================================

The minimum pin assertion is 16 ``core_clk`` cycles for ``core_rst_n`` and
8 ``cfg_clk`` cycles for ``cfg_rst_n``. Either reset may be asserted alone or
with the other, at any time, and the first access or beat after either reset's
end is served normally. ``reg_ack`` is never high without a request
outstanding, and never twice for one access.

6. Requests that meet
=====================

Where two requests can meet on one register or resource, the outcome is given
in the table below, or stated to be free.

=============================================== ==========================================================
Requests                                        Outcome
=============================================== ==========================================================
COMMIT(j) and the start of a tile of job j in   The tile uses the previous active set. The new set
the same core cycle                             applies from the next tile of job j.
Coefficient, threshold or JOB_CFG write during  The tile keeps the configuration copied at its start,
a tile's load, warp or normalization            when the loader takes its first source beat from the
                                                input register (specification section 4.2). That can be
                                                later than the beat's acceptance, while the beat waits
                                                for a free tile buffer or descriptor entry, and a write
                                                made meanwhile applies to the tile (a JOB_CFG write to
                                                the choice of its job too). A later write applies from
                                                the next tile that starts.
Read of LAST_RECORD and the completion of a     The read returns the older tile's record, bit 2
tile in the same core cycle                     included, and loads the older tile's results into the
                                                snapshot.
Reads of LAST_WARP_SIG to LAST_GRAD_MASK        They return the snapshot, whatever tiles complete
                                                meanwhile, until LAST_RECORD is read again.
Register access and a core reset                Free: either performed before the reset and acknowledged
                                                with its pre-reset read data, or performed again after
                                                the reset. A write repeated after the reset lands in
                                                the reset register file. The access is acknowledged
                                                once, and the next access is served normally.
Register access and a configuration reset       The access is not acknowledged. The core performs that
                                                access or none, and which is free. It never performs
                                                an access that the requester did not make. The
                                                requester issues the access again after the reset.
A beat and a core reset                         Beats accepted before reset entry are lost with the
                                                tile that holds them. No beat is accepted from entry
                                                to end.
A record and a core reset                       Records still queued at reset entry are lost. No record
                                                is offered from entry to end.
FROZEN_LIMIT write and a frame start            The frozen flag is evaluated against the limit that
                                                stands after the write's edge. The flags copied into a
                                                record are those at its check tile's last beat, before
                                                that beat's own frame-signature update.
Two counters' increments and a read             Counters are read-only. A read returns the value before
                                                that cycle's increment.
=============================================== ==========================================================
