.. =====================================================================
.. spec.rst
.. Gavia-CCM block specification
.. =====================================================================

###########################################
Gavia-CCM cross-camera consistency monitor
###########################################

1. Function
===========

Gavia-CCM checks that the four cameras of a surround-view ISP still agree
where their views overlap. For each overlap it loads a 128 x 64 source window
of one camera's pyramid luma and a 64 x 32 check tile of the neighbouring
camera, maps every check pixel into the source window through the overlap's
homography, correlates luma and gradient magnitude of the two views over each
8 x 8 block, and sends one 32-bit record per tile to the safety manager.
Per-camera frame signatures flag frozen feeds.

The block is one flat level, ``gavia_ccm``, with two clocks (``core_clk``
at 941 ps and ``cfg_clk`` at 5 ns, asynchronous to each other), ten
``fakeram_256x64`` SRAMs and ``WARP_LANES`` warp lanes (2 in the built
design, 1 to 3 supported).

Every result below is defined bit-exactly. The reference model in
``model/`` implements this document and nothing else.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The clocks are listed in the table below.

=========== =================== ================= ==========================================
Clock       Period (func)       Period (shift)    Contents
=========== =================== ================= ==========================================
core_clk    941 ps              10 ns             loader, SRAMs, warp, correlator, normalizer,
                                                  records, register file, bridge core side
cfg_clk     5 ns, asynchronous  10 ns             register-port front end
=========== =================== ================= ==========================================

2.2 Resets
----------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins.
Each passes a two-stage reset synchronizer (``ccm_reset_sync``) of its own
domain, whose first stage feeds only its second. The synchronized reset then
resets that domain's flops synchronously. The synchronizer output is asserted
after the second rising edge of the domain's clock after the pin falls, and the
domain enters reset at the third edge, when its flops take the reset. Every
handshake output of the domain is low from that edge until the reset ends.
Transfers that complete on the three edges from the pin falling up to and
including reset entry are lost with the rest of the domain's state. Every clock
gate's enable includes the domain's synchronized reset, so gated flops take the
reset too. Reset ends at the third edge after the pin rises, the first edge at
which the domain's flops leave reset.

A core reset clears the configuration registers, both tile buffers' states, the
loader, the warp, the correlator, the normalizer, the record queue, the frame
signatures and the bridge's core side. It does not clear the bridge's read-data
hold (section 12.3). A configuration reset clears only the register-port front
end, and not its held request (section 12.3). Neither reset disturbs the other
domain.

The minimum assertion is 16 ``core_clk`` cycles for ``core_rst_n`` and
8 ``cfg_clk`` cycles for ``cfg_rst_n``. The logic needs three edges
(two synchronizer stages and one edge of synchronized reset), since every
stateful flop without a reset is qualified by a valid or state flop that has
one. The rest is margin for a pin whose release is asynchronous.

2.3 Modes
---------

In ``func`` both clocks run at their functional periods. In ``shift`` both run
at 100 MHz from the tester with ``scan_en`` high, the SRAMs are disabled
(``ce_in`` low) and every clock gate is open through its test enable.

3. Ports
========

All port outputs come straight from flops.

=================== ===== ======= ========== ===============================================
Port                Dir   Width   Clock      Function
=================== ===== ======= ========== ===============================================
core_clk            in    1                  core clock
core_rst_n          in    1                  core reset, active low, asynchronous
cfg_clk             in    1                  configuration clock
cfg_rst_n           in    1                  configuration reset, active low, asynchronous
s_axis_tdata        in    64      core_clk   eight pixels, leftmost in bits 7:0
s_axis_tvalid       in    1       core_clk   beat valid
s_axis_tready       out   1       core_clk   beat accepted when high with tvalid
s_axis_tlast        in    1       core_clk   last beat of a tile
s_axis_tuser        in    2       core_clk   bit 0 first beat of a camera frame, bit 1 last beat of a line
s_axis_tid          in    2       core_clk   camera
rec_data            out   32      core_clk   tile record (section 10)
rec_valid           out   1       core_clk   record valid
rec_ready           in    1       core_clk   record taken when high with rec_valid
reg_req             in    1       cfg_clk    access request, held until reg_ack
reg_we              in    1       cfg_clk    write when high
reg_addr            in    16      cfg_clk    byte address, bits 1:0 ignored
reg_wdata           in    32      cfg_clk    write data
reg_rdata           out   32      cfg_clk    read data, valid while reg_ack is high
reg_ack             out   1       cfg_clk    access done, high for one cycle
scan_en             in    1       both       scan shift enable
scan_in             in    16      both       scan chain inputs
scan_out            out   16      both       scan chain outputs
=================== ===== ======= ========== ===============================================

In the RTL the scan outputs are tied low. Scan flops, chains and their
connections are inserted after synthesis (section 15.5).

4. Pixel input and job walk
===========================

4.1 Tiles
---------

A transfer is a beat of eight 8-bit pixels. Pixel ``k`` of a beat is
``s_axis_tdata[8k+7:8k]``. A tile is the sequence of beats up to and including
a beat with ``s_axis_tlast`` high. Two tile shapes are expected.

=============== ========= =================== ====================== ===========
Tile            Beats     Lines x beats       tuser[1] high on       tlast on
=============== ========= =================== ====================== ===========
source window   1,024     64 x 16             beat i, i mod 16 = 15  beat 1,023
check tile      256       32 x 8              beat i, i mod 8 = 7    beat 255
=============== ========= =================== ====================== ===========

Source window pixel ``(x, y)``, ``x`` in 0..127 and ``y`` in 0..63, is pixel
``x mod 8`` of beat ``16y + x/8``. Check tile pixel ``(u, v)``, ``u`` in 0..63
and ``v`` in 0..31, is pixel ``u mod 8`` of beat ``8v + u/8``.

4.2 Jobs
--------

There are four overlap jobs. Job ``j`` has an enable, a source camera and a
check camera (register ``JOB_CFG``). A job's tile is one source window from
its source camera followed by one check tile from its check camera.

The loader keeps a job pointer, 0 after reset. When it expects a source
window, the first beat of the next tile selects the job: the first enabled job,
in order from the pointer (wrapping after 3), whose source camera equals
``s_axis_tid``. The pointer then moves to the job after the selected one. The
tile's start is the cycle in which the loader takes that first beat from its
input register, one cycle after the beat is accepted or later while the loader
waits for a free tile buffer or descriptor entry. The job's configuration is
copied into the tile's descriptor in that cycle (section 4.4).

A protocol error is any of these:

* a beat of the tile whose ``s_axis_tid`` differs from the camera expected
  (the job's source camera, then its check camera),
* ``s_axis_tuser[1]`` different from the table above on any beat,
* ``s_axis_tlast`` high before the last beat, or low on the last beat.

A tile with a protocol error is dropped through its ``tlast`` beat. When that
beat is accepted, the job is abandoned: its source window is discarded, its
buffer is released, and the job sends a record with the protocol error bit set
and every other field but overlap and sequence at zero. The loader then expects
a source window again. A dropped check tile therefore never pairs an older
source window with a newer check tile, since the job restarts only from a new
source window. An error in a source window ends the drop at that window's
``tlast``, so the check tile that follows is judged as a new source window and
either abandons a job whose source is its camera with a second protocol error,
stepping that job's sequence, or counts as an unattributed error.

When the loader expects a source window and no enabled job has the tile's
camera as its source, the tile is a protocol error without a job. It is dropped
through its ``tlast`` and sets the unattributed-error flag, which goes into the
next record (section 10). A tile whose first beat finds no enabled job is
accepted and discarded through its ``tlast``, and nothing is counted.

The error counter ``PROTO_ERRORS`` counts every protocol error, one per tile.

4.3 Flow control
----------------

``s_axis_tready`` is low during a core reset. Otherwise it is high, except
while the loader expects a source window and has no free tile buffer or no free
descriptor entry. A tile being dropped is accepted at full rate. Beats pass
through a one-beat input register, so the first beat of a source window can be
accepted before ``s_axis_tready`` falls. That beat is held until the loader can
start the tile.

4.4 Tile descriptor
-------------------

Each tile, started or abandoned, carries one descriptor from the loader to the
record. Its fields are copied at the tile's start, except the frozen flags and
the unattributed-error flag, which are copied when the check tile's last beat
is accepted (or, for an abandoned tile, at its ``tlast``). The frozen flags are
copied as they stand before that beat's own frame-signature update. The
unattributed-error flag is cleared in the same cycle. A register write
therefore takes effect from the next tile that starts.

=================== ======= ==============================================
Field               Bits    Source
=================== ======= ==============================================
overlap             2       selected job
sequence            4       the job's record counter
abandoned           1       protocol error in the job's tile
h0 .. h8            see 5.1 the job's committed homography
min_valid           7       MIN_VALID
texture_thr         32      TEXTURE_THR
corr_thr_luma       16      CORR_THR_LUMA
corr_thr_grad       16      CORR_THR_GRAD
shift_limit         6       FLAG_LIMITS
corrupt_limit       6       FLAG_LIMITS
src_frozen          1       frozen flag of the source camera
chk_frozen          1       frozen flag of the check camera
unattributed        1       unattributed-error flag
buffer              1       tile buffer holding the tile
=================== ======= ==============================================

The job's record counter is a 4-bit count of the descriptors that the job has
produced, completed or abandoned, wrapping and cleared by a core reset. A
descriptor carries the count from before its own.

5. Homography arithmetic
========================

5.1 Coefficients
----------------

The homography maps check pixel ``(u, v)`` to source coordinates

    x = (h0 u + h1 v + h2) / (h6 u + h7 v + h8)
    y = (h3 u + h4 v + h5) / (h6 u + h7 v + h8)

Each coefficient is a two's-complement or unsigned field in the low bits of its
register. Bits above the field are not stored and read as zero.

=========== ============ ======== ===========================================
Coefficient Field        Unit     Range
=========== ============ ======== ===========================================
h0 h1 h3 h4 signed 20    2^-16    -8 to 8
h2 h5       signed 25    2^-16    -256 to 256
h6 h7       signed 18    2^-24    -2^-7 to 2^-7 per pixel
h8          unsigned 26  2^-24    0 to 4
=========== ============ ======== ===========================================

5.2 Sums
--------

For each check pixel the warp forms, exactly,

    NX = h0 u + h1 v + h2       (signed 27 bits, unit 2^-16)
    NY = h3 u + h4 v + h5       (signed 27 bits, unit 2^-16)
    D  = h6 u + h7 v + h8       (signed 28 bits, unit 2^-24)

The hardware forms them by increments (section 6.2). The ranges above keep
every sum inside its width, so the increments give the exact products.

5.3 Reciprocal
--------------

The denominator is in range when 2^23 <= D < 2^25 (0.5 to 2). Otherwise the
pixel is invalid (denominator out of range) and steps 5.3 and 5.4 are skipped.

Normalization: ``e = 1`` and ``m = 2D`` when D < 2^24, else ``e = 0`` and
``m = D``. Then ``m16 = m >> 8`` lies in [2^16, 2^17).

Seed: ``i = m16[15:10]`` (six bits) and

    r0 = floor((2^24 + (129 + 2i)) / (2 (129 + 2i)))

which is 2^23 / (129 + 2i) rounded half up, 16 bits. The table runs from
r0(0) = 65,028 to r0(63) = 32,897.

Newton step, all unsigned:

    t  = m16 * r0               (33 bits)
    c  = 2^17 - (t >> 16)       (17 bits)
    r1 = (r0 * c) >> 16         (17 bits; always below 2^16)

5.4 Coordinates and rounding
----------------------------

The coordinates are formed in 1/16 pixel and rounded half up:

    PX  = NX * r1               (signed 44 bits)
    X16 = ((PX << e) + 2^27) >> 28      (arithmetic shift)
    PY  = NY * r1
    Y16 = ((PY << e) + 2^27) >> 28

5.5 Clamp and invalid mark
--------------------------

A pixel is invalid when its denominator is out of range, when X16 < 0 or
X16 > 2,031, or when Y16 < 0 or Y16 > 1,007. The limits keep the 2 x 2
footprint inside the window (x0 <= 126, y0 <= 62). The clamped coordinates are

* X16c = Y16c = 0 when the denominator is out of range,
* otherwise X16c = min(max(X16, 0), 2031) and Y16c = min(max(Y16, 0), 1007).

The footprint origin is ``x0 = X16c >> 4``, ``y0 = Y16c >> 4`` and the
fractions are ``fx = X16c & 15``, ``fy = Y16c & 15``. An invalid pixel is
still fetched and interpolated at its clamped coordinates. It is left out of
the block sums and enters the warp signature with its mark.

6. Warp
=======

6.1 Issue order
---------------

The warp walks the check tile in raster order, ``v`` from 0 to 31 and ``u``
from 0 to 63. Each cycle without a hold, the sequencer issues one group of
lane pixels to stage W0.

* With 1 lane a group is one pixel.
* With 2 lanes a group is ``(2k, v)`` on lane 0 and ``(2k+1, v)`` on lane 1.
* With 3 lanes each 8-pixel block segment ``8b .. 8b+7`` is issued as
  ``(8b, 8b+1, 8b+2)``, ``(8b+3, 8b+4, 8b+5)`` and ``(8b+6, 8b+7)`` with lane 2
  idle in the last group.

So the pixels of one group always share a row and a block.

6.2 Stages
----------

The stages and their registers are listed below. Stage W0 holds the
incremental sums of each lane, and each later stage of W1 to W8 also carries
the pixel's ``u``, ``v`` and valid bit. The multiplies of r1 and of the
coordinates end a stage as two carry-save rows and the next stage finishes
them with one fast add. The product m16 * r0 starts in W1 and is finished in
W2, and the coordinate adds are split between W7 and W8, so that W1 and W8
carry work of their own.

====== ====================================================== ===================================
Stage  Work                                                   Registers at its end
====== ====================================================== ===================================
W0     group issue, one add per sum of each lane              ``sum_reg``, ``increment``, ``row_step``
W1     range check, normalization, seed table, partial        ``w1_t``, ``w1_r0``, ``w1_e``
       products of m16 * r0 and their first 3:2 level
W2     rest of the m16 * r0 tree, carry-save rows of c and    ``w2_c``, ``w2_c_carry``, ``w2_r0``
       the carry into bit 16
W3     c = 2^17 - (t >> 16), a 17-bit add with that carry     ``w3_c``, ``w3_r0``
W4     partial products of r0 * c, two carry-save rows        ``w4_product``
W5     r1 = (r0 * c) >> 16                                    ``w5_r1``, ``w5_nx``, ``w5_ny``
W6     partial products of NX * r1 and NY * r1                ``w6_px``, ``w6_py``, ``w6_e``
W7     top 18 bits of PX and PY, carries into bit 27          ``w7_px``, ``w7_py``, ``w7_*_carry``
W8     carry add, shift by e, rounding, clamp, invalid mark   ``coord``
W9     coordinate issue: queue, window rule, bank addressing  SRAM pins, ``w9_*``
W10    SRAM read data, row swap, 16-pixel select              ``slot`` (2 x 2 footprint)
W11    horizontal interpolation                               ``w11_h0``, ``w11_h1``, ``w11_fy``
W12    vertical interpolation and rounding                    correlator input register ``pixel``
====== ====================================================== ===================================

A pixel issued in cycle ``c`` (its coordinate issue, entry to W9) is in the
correlator's input register after the edge that ends cycle ``c + 3``, so the
latency from coordinate issue is fixed at 4 cycles for every lane. A pixel
spends one cycle in the W9 queue before its issue, so W0 to the correlator is
14 cycles when no pixel waits. Stages may be added where timing
needs them while W0 to the correlator stays at 17 cycles or fewer.

6.3 Fetch window and issue rule
-------------------------------

One fetch reads the four banks of the active buffer at one window, rows
``r`` and ``r+1`` and 8-pixel words ``w`` and ``w+1`` (16 x 2 pixels). Stage
W9 keeps the pixels that arrive from W8 in a queue in raster order, with room
for ``2 WARP_LANES - 1`` pixels. Each cycle it issues the longest prefix ``G``
of the queue, of at most ``WARP_LANES`` pixels, whose pixels all

* lie in one row ``v`` and one block (``u >> 3``) of the check tile,
* have the same ``y0``, and
* satisfy ``max((x0 + 1) >> 3) - min(x0 >> 3) <= 1``.

The first pixel of the queue is always issued. The window is ``r = y0`` and
``w = min(x0 >> 3)`` over ``G``. The next group from W8 enters the queue in the
same cycle when at most ``WARP_LANES - 1`` pixels stay behind. Otherwise W0 to
W8 hold for the cycle through their clock gates.

So a pixel whose footprint does not share its neighbour's window waits one
cycle and is then issued with the next pixel of its block, and a block
segment of 8 pixels never takes more than 5 issues with 2 lanes while the
rows of its 8 pixels span at most three source rows.

The pixels of ``G`` leave W12 in slots 0 to ``|G|-1``, in raster order.

6.4 Bank addressing
-------------------

A source window is stored in the four banks of its buffer ``B`` by row and
word parity: bank ``4B + 2 (y mod 2) + (w mod 2)`` at word address
``8 (y >> 1) + (w >> 1)``, for row ``y`` and 8-pixel word ``w``. A check tile
is stored in reference bank ``B`` at word address ``8v + u/8``.

6.5 Interpolation
-----------------

For a pixel with footprint origin ``(x0, y0)`` and fractions ``fx`` and
``fy``, with ``S(x, y)`` the source window,

    a0 = S(x0, y0)     * (16 - fx) + S(x0 + 1, y0)     * fx
    a1 = S(x0, y0 + 1) * (16 - fx) + S(x0 + 1, y0 + 1) * fx
    p  = (a0 * (16 - fy) + a1 * fy + 128) >> 8

which is an 8-bit warped pixel rounded half up.

6.6 Throughput
--------------

A tile takes one issue cycle for each issue group plus the fill of the
pipeline. With 2 lanes and no waits that is 1,024 issues. Let ``b`` be the
source-row step between adjacent check pixels. While ``7b < 2``, the 8 pixels
of a block segment span at most three rows, every segment takes at most 5
issues, and a tile at most 1,280 issue cycles. The sustained tile interval is
then set by the input (1,280 beats a tile) and is at most 1,300 cycles. For a
larger row step the results stay exact and the interval grows with the
issues.

7. Check pixels
===============

``ccm_ref_read`` reads the reference bank word of each issue group
(``8v + u/8``, one word since the group lies in one block) in the group's issue
cycle and delivers each slot's check pixel beside its warped pixel.

8. Gradient and block sums
==========================

8.1 Gradient
------------

For each view (``a`` warped, ``b`` check) and pixel ``(u, v)``

    g(u, v) = abs(p(u, v) - p(u - 1, v)) + abs(p(u, v) - p(u, v - 1))

where a difference whose neighbour lies outside the tile (``u = 0`` or
``v = 0``) is 0. The warped view's differences use the interpolated values of
every pixel, invalid ones included. ``g`` is 9 bits.

8.2 Block sums
--------------

Block ``k = 8 (v >> 3) + (u >> 3)`` covers 8 x 8 check pixels. Over the valid
pixels of each block the correlator forms

========== ======== =======================================
Sum        Bits     Terms
========== ======== =======================================
n          7        count of valid pixels
Sa, Sb     14       luma of each view
Saa, Sbb   22       squared luma
Sab        22       luma cross product
Ga, Gb     15       gradient of each view
Gaa, Gbb   24       squared gradient
Gab        24       gradient cross product
========== ======== =======================================

A block row (eight blocks) completes after its 512 pixels and is handed to the
normalizer while the next block row accumulates.

9. Normalizer
=============

For each block and each channel (luma ``S`` and gradient ``G`` sums)

    va  = n * Saa - Sa^2
    vb  = n * Sbb - Sb^2
    cov = n * Sab - Sa * Sb

A block is kept when ``n >= min_valid`` and the luma ``vb >= texture_thr``.
Otherwise it is dropped. A kept block fails a channel unless

    cov > 0  and  cov^2 * 2^16 >= thr * va * vb

with ``thr`` the channel's ``corr_thr_luma`` or ``corr_thr_grad``. The test
is exact integer arithmetic (``cov`` up to 31 bits signed, the products up to
76 bits), formed on one pipelined multiplier in turn.

Per tile the normalizer counts kept blocks, kept blocks failing luma and kept
blocks failing gradient, and records the three 32-bit block masks (bit ``k``
for block ``k``).

    shifted   = shift_limit   != 0 and fail_luma >= shift_limit
    corrupted = corrupt_limit != 0 and fail_grad >= corrupt_limit

10. Records
===========

One record is sent for each tile, in the order in which the tiles started.
The record word is listed below. It is format revision 1.4, which added bit 2
(low coverage) to the word of revision 1.3.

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

Low coverage is 1 when at least one block of the tile has fewer valid pixels
than the tile's ``min_valid`` (``n < min_valid``, the test that drops a block
in section 9), whatever the block's texture. With ``min_valid`` at 0 it is
never 1, and with ``min_valid`` above 64 it is 1 for every completed tile.
For an abandoned tile bits 25:4 and bit 2 are 0 and bit 3 is 1.

The normalizer gathers the flag as it tests the tile's blocks and clears it
in the cycle in which it hands the tile's result to the record. It tests the
first block of the next tile no sooner than 8 cycles after that result, so a
block never reaches the flag of another tile. A core reset clears the flag
with the rest of the normalizer.

Records wait in a 4-entry queue in front of ``rec_valid`` and ``rec_ready``.
A tile reserves a queue entry when its warp starts (an abandoned tile, when it
reaches the warp sequencer), and the warp sequencer starts a tile only while
queued and reserved records are fewer than 4. So back-pressure on ``rec_ready``
reaches ``s_axis_tready`` through the tile buffers and no record is lost.

The warp signature of a tile is a CRC-32 (polynomial 0x04C11DB7, shifted left,
initial value 0xFFFFFFFF, no final inversion) over the 9-bit symbols
``{invalid, p[7:0]}`` of its pixels in raster order, most significant bit
first. The last completed (not abandoned) tile's record, warp signature and
block masks are readable (section 12). LAST_RECORD takes the whole record
word, low coverage included, at the edge that ends the cycle in which the
tile's result reaches the record, so all its bits come from one completion.

11. Frame signatures
====================

For each camera ``c`` the block runs a CRC-32 (same polynomial and
initial value) over every accepted beat with ``s_axis_tid = c``, 64 bits a beat,
``s_axis_tdata[63]`` first. A frame starts at a beat of camera ``c`` with
``s_axis_tuser[0]`` high. At that beat the running CRC of the previous frame,
if one was started, is stored in ``FRAME_SIG[c]``. If it equals the value
stored before (0 after a core reset), the camera's frozen count (4 bits,
saturating at 15) increments, otherwise it is cleared. The CRC then restarts
from 0xFFFFFFFF and takes the beat. The camera is frozen while ``FROZEN_LIMIT != 0`` and its count is at
least ``FROZEN_LIMIT``. Beats before a camera's first frame mark are not part
of any frame.

12. Registers
=============

12.1 Map
--------

Addresses are byte addresses of 32-bit registers. Unmapped addresses read 0
and ignore writes. Bits beyond a field read 0.

=============== ===================== ===== ============== ==========================================
Address         Name                  Type  Reset          Field
=============== ===================== ===== ============== ==========================================
0x0000          ID                    RO    0x434301LL     LL = WARP_LANES
0x0004          PROTO_ERRORS          RO    0              [15:0] protocol errors, saturating
0x0008          RECORDS               RO    0              [15:0] records sent, wrapping
0x0010          MIN_VALID             RW    32             [6:0]
0x0014          TEXTURE_THR           RW    0x00010000     [31:0]
0x0018          CORR_THR_LUMA         RW    0x8000         [15:0] threshold on cov^2/(va vb), unit 2^-16
0x001C          CORR_THR_GRAD         RW    0x4000         [15:0]
0x0020          FLAG_LIMITS           RW    0x0808         [5:0] shift_limit, [13:8] corrupt_limit
0x0024          FROZEN_LIMIT          RW    2              [3:0]
0x0100+0x40j    JOB_CFG(j)            RW    see below      [0] enable, [5:4] source camera, [9:8] check camera
0x0104+0x40j    H0(j) .. H8(j)        RW    identity       shadow coefficients, at +0x04 to +0x24
0x0128+0x40j    COMMIT(j)             WO                   any write copies the shadow set to the active set
0x0200+0x10c    FRAME_SIG(c)          RO    0              last frame signature of camera c
0x0204+0x10c    FROZEN_COUNT(c)       RO    0              [3:0]
0x0300          LAST_RECORD           RO    0              last completed tile's record; a read loads the snapshot
0x0304          LAST_WARP_SIG         RO    0              snapshot
0x0308          LAST_KEPT_MASK        RO    0              snapshot
0x030C          LAST_LUMA_MASK        RO    0              snapshot
0x0310          LAST_GRAD_MASK        RO    0              snapshot
=============== ===================== ===== ============== ==========================================

``JOB_CFG(j)`` resets to disabled, source camera ``j`` and check camera
``(j + 1) mod 4``. Both the shadow and the active coefficients reset to the
identity: h0 = h4 = 0x10000, h8 = 0x1000000, the rest 0. COMMIT reads 0.

12.2 Access rules
-----------------

* A tile copies the active set of its job when it starts. A COMMIT performed in
  the same core cycle as a tile's start takes effect from the next tile.
* A read of LAST_RECORD copies the four other result registers, as they stand
  before that cycle's update, into the snapshot read at 0x0304 to 0x0310. A
  tile that completes in the same cycle updates them after the copy.
* Counters are read-only, so no write meets a hardware update.

12.3 Register port
------------------

The requester holds ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata``
until ``reg_ack`` is high for one cycle. ``reg_rdata`` is valid in that cycle
and holds its value until the next acknowledge. The register file is in the
``core_clk`` domain. The front end (``ccm_cfg_bridge``, ``cfg_clk``) captures
a request into held registers and raises a level request, which the core side
takes through a two-flop synchronizer. The core side performs the access,
loads the read data into its read-data hold (not reset) and raises a level
acknowledge. The front end takes the acknowledge through a two-flop
synchronizer, captures the held read data, pulses ``reg_ack`` and drops its
request. The core side drops its acknowledge when the request falls.

The front end captures a request in a cycle in which it has no request raised,
``reg_req`` is high, the acknowledge that it sees through its synchronizer is
low and ``reg_ack`` is low. It captures nothing while in reset, and after its
reset it waits two cycles, until its synchronizer carries the core's
acknowledge. The ``reg_ack`` cycle is left out because the requester may still
hold the completed access in it. In normal operation the acknowledge seen is
still high in that cycle, but a core reset can clear the core's acknowledge
before it. ``reg_ack`` is therefore high only while a request is outstanding,
and at most once for each access.

The held write flag, address and write data change only at a capture, and no
reset clears them. They reach the register file without synchronizers,
qualified by the synchronized request. A capture comes only after the core has
dropped the request before, so the fields are stable from capture until the
core can no longer take the request, also when a configuration reset falls
between the two.

An access that meets a core reset ends in one of two ways, and which one is
free: it was performed before the reset and is acknowledged with its pre-reset
read data, or it is performed again after the reset (a write then lands in the
reset register file). An access that meets a configuration reset is not
acknowledged, and the core has performed either that access or none. No access
that the requester did not make is ever performed. ``reg_rdata`` is never
unknown after either reset.

13. Memories
============

All ten SRAMs are ``fakeram_256x64`` behind the wrapper ``ccm_sram``: source
banks 0 to 7 and reference banks 0 and 1. The loader writes one buffer while
the warp reads the other. Read data are used only in the cycle after a read
with ``ce_in`` high, and ``ce_in`` is low while ``scan_en`` is high.

14. Units and internal interfaces
=================================

All core units run on ``core_clk`` (port ``clk``) with the synchronized,
active-high core reset (port ``rst``). The shared types are in
``rtl/ccm_pkg.sv``.

================= ==================================================================
Unit              Function
================= ==================================================================
ccm_loader        stream slave, job walk, protocol checks, bank writes, buffer states,
                  descriptor queue (2 entries) towards the warp
ccm_frame_sig     per-camera frame CRC, frozen counts and flags
ccm_warp_seq      tile start, group issue, W0 control, record reservation, buffer release
ccm_warp_coord    one lane: W0 sums to W8 clamped coordinate
ccm_warp_fetch    W9 queue and issue rule, bank addressing, read capture, W10 select
ccm_warp_interp   one slot: W11 and W12
ccm_ref_read      reference reads and check-pixel alignment
ccm_gradient      gradients of both views
ccm_corr_accum    block sums, one set per block column, double-buffered per block row
ccm_normalizer    block tests on one multiplier, per-tile counts and masks
ccm_record        record assembly, warp signature, record queue, last-tile results
ccm_regs          register file
ccm_cfg_bridge    register-port front end and core side of the crossing
ccm_sram          fakeram_256x64 wrapper
ccm_clock_gate    clock gate with test enable
ccm_sync          two-flop synchronizer
ccm_reset_sync    reset synchronizer
================= ==================================================================

15. Physical plan
=================

15.1 Size and outline
---------------------

The synthesized cells of each unit at one, two and three warp lanes are
listed below.

===================== ========= ============= ============== ==============
Unit                  Instances Cells, 1 lane Cells, 2 lanes Cells, 3 lanes
===================== ========= ============= ============== ==============
ccm_warp_coord        1 / 2 / 3        11,845         24,485         38,204
ccm_corr_accum                1        11,321         13,488         15,807
ccm_regs                      1        11,608         11,523         11,584
ccm_normalizer                1        11,282         11,373         11,371
ccm_gradient                  1         5,945          6,907          8,097
ccm_loader                    1         6,374          6,374          6,374
ccm_warp_fetch                1         1,769          3,550          6,253
ccm_warp_interp       1 / 2 / 3         1,526          3,300          4,812
ccm_frame_sig                 1         3,366          3,366          3,366
ccm_record                    1         2,157          2,396          2,778
ccm_warp_seq                  1         1,189          1,222          1,300
ccm_ref_read                  1           295            480            666
ccm_cfg_bridge                1           627            627            627
gavia_ccm (top level)         1            19             20             21
ccm_sram                     10            20             20             20
ccm_reset_sync                2            10             10             10
--------------------- --------- ------------- -------------- --------------
Total                                  69,353         89,141        111,290
===================== ========= ============= ============== ==============

The two-lane column is run R09. The one- and three-lane columns are
syntheses of the same RTL (frozen at 9231aed) with the same settings, in
which only ``WARP_LANES`` in ``rtl/gavia_ccm.sv`` was changed. A fresh
two-lane synthesis of that RTL repeats R09 cell for cell. The table is
printed by ``scripts/size_by_unit`` from the ``synth_stat.txt`` of each
synthesis (for example ``2=build/gavia_ccm/synth_stat.txt``). A unit's count
contains every cell below its instance, so the clock gates are counted in
``ccm_corr_accum`` (3) and ``ccm_warp_coord`` (9 a lane), and the two
``ccm_sync`` synchronizers (12 cells) in ``ccm_cfg_bridge``. The reset
synchronizers and the top level's own cells have rows of their own. The
``ccm_sram`` row is the wrapper logic of two cells for each SRAM, and the ten
macros are not counted.

A lane adds 19,788 cells from one lane to two and 22,149 from two to three,
mostly in ``ccm_warp_coord``, ``ccm_warp_fetch``, ``ccm_warp_interp``,
``ccm_corr_accum`` and ``ccm_gradient``.

The requirements estimate about 49,000 placed cells, and the two-lane block
synthesizes to 89,141, 1.8 times as many. Most of the difference lies in
units that do not scale with the lanes. ``ccm_regs``, ``ccm_normalizer``,
``ccm_loader`` and ``ccm_frame_sig`` change by less than 1% between the
columns, and with ``ccm_cfg_bridge`` and the last three rows they hold
33,313 cells, 37% of the two-lane total. The correlation accumulators and the
gradient grow by only about 2,200 and 1,100 cells a lane. Taking one lane
step (19,788) from the one-lane total leaves 49,565 cells that do not depend
on the lane count, about the whole estimate by itself. Against the plan's
unit estimates (run R01), the register file with its bridge, the normalizer,
the loader and the frame signatures exceed theirs by 21,263 cells, about half
of the 40,141 by which the block exceeds 49,000.

Flops are 14,149 of the two-lane cells (``scripts/size_by_unit --flops``).
Scan adds area to them but no cells, because every flop is swapped one for
one for its scan twin (section 15.5). The placed block of run R09 has 100,175
cells, the synthesized count with the clock tree, hold buffers and repair
added.

From release 1.1 on, synthesis keeps every register apart under its RTL
name: ``flow/synth_canonicalize.tcl`` sets ``keep`` on each register cell,
so Yosys joins no two registers of the same inputs, and an fsm encoding of
``none`` on every wire, so no state register is recoded. Sign-off's rtl
check pairs the netlist with the RTL by these names (run R14). The two-lane
block then synthesizes to 88,296 cells with 14,240 flops, 91 flops more
(copies of one value that the RTL keeps apart, such as the sign bits of
``w5_r1`` and ``w1_r0[15]`` beside ``w1_t[511]``) and 845 cells fewer. The
table above and the other counts of this section are those of the earlier
synthesis.

Two lanes are the fewest that keep the tile interval of section 6.6. With one
lane a group is one pixel, so a 64 x 32 tile takes 2,048 issues, far over the
1,300-cycle interval that the 64-bit input sets. Two lanes take 1,024 issues
without waits and at most 1,280 with them while ``7b < 2``, no more than the
1,280 input beats of a tile, so the input sets the interval at 1,300 cycles or
less. Three lanes issue a tile in as few as 768 cycles, but the input still
takes 1,280 beats a tile, so the third lane would add 22,149 cells without
shortening the interval.

No logic was added to reach a count, and none was removed to lower one. The
size setting of the sign-off limits is 98,000 cells, twice the estimate,
because synthesis settings alone can move a count by half.

The block is flat, with a rectangular core near 1.5 to 1 sized at 53%
utilization from the scan netlist. The first synthesis (run R01) gave
11,584 um2 of standard cells. Scan flops add 0.0729 um2 each over the plain
flops (918 um2 for 12,593 flops), taps about 190 um2, and the ten SRAMs
7,022 um2 (16.72 x 42.0 um each), so

    core area = (12,502 + 190 + 7,022) / 0.53 = 37,196 um2

which at 1.5 to 1 and on whole sites and rows gives a core of
236.196 x 157.41 um in a die of 238.356 x 159.57 um. The outline is fixed
in ``flow/outline.mk``.

15.2 Macros and pins
--------------------

The SRAMs stand in two rows flush with the north and south core edges, with
their 42 um side vertical, as listed below. Banks ``q`` and ``q + 4`` face
each other across a 12 um pin channel, ``q`` in MY with its pins east and
``q + 4`` in R0 with its pins west, so the buffer select of W9 and W10 sits at
the channel's mouth. The channel leaves room for about five hold buffers on
every macro input. The source block is centred at 42% of the core width, under
the warp, and the reference banks stand 20 um east of it, facing east toward
the correlator.

=========== ==================================== ===========
Row         Banks, west to east                  Orientation
=========== ==================================== ===========
north       0, 4, 1, 5, reference 0              MY, R0, MY, R0, MY
south       2, 6, 3, 7, reference 1              MY, R0, MY, R0, MY
=========== ==================================== ===========

Pins are placed by script in the band between the macro rows, with 3 um kept
clear of them: the pixel input, ``core_clk`` and ``core_rst_n`` on the west
edge on M4, the records, the register port, ``cfg_clk`` and ``cfg_rst_n`` on
the east edge on M4, and the scan ports on the south edge on M5.

15.3 Power grid
---------------

Signals route on M2 to M7. The grid uses the layers below, and its M9 straps
are the block's supply pins. The SRAMs' M4 supply pins are reached by the M5
straps through a macro grid.

======= ============ ========= ======================================
Layer   Width (um)   Pitch     Use
======= ============ ========= ======================================
M1, M2  0.018        0.54      rails along the rows
M5      0.12         5.4       vertical straps, also over the SRAMs
M6      0.288        5.4       horizontal straps
M7      0.544        21.6      vertical straps
M8      1.6          10.8      horizontal mesh
M9      1.6          10.8      vertical mesh and supply pins
======= ============ ========= ======================================

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 0.114 um, to keep the via spacing rules. Static IR drop must stay
within 3% of the supply on each rail at 1.5 mW a macro.

The drop is judged with the block fed from bumps on a 43.2 x 50 um array,
in rows at y = 30, 80 and 130 um, with VDD and VSS bumps alternating along
each row. Each bump's 16 um pad lands on the M9 strap under it, so it feeds
16 um of that strap. The bump sites are listed in ``signoff/layout.toml``.

15.4 Clock tree
---------------

The ``core_clk`` tree must keep its insertion delay at 350 ps or less at
every corner, since the pyramid engine and the safety manager exchange data
with the block unretimed. It is built in ``flow/pre_cts.tcl`` and
``flow/post_cts.tcl`` as follows.

* A BUFx16f beside the west pin drives the trunk to the root in the middle
  band. The port's own driver would otherwise drive that wire.
* Every clock gate that drives more than 16 registers, or registers spread
  over more than 30 um of half-perimeter, is copied once for each further
  group of its registers, grouped by placement, and each copy is placed at
  its group's centre. The copies are ICGx4 and share the gate's enable and
  test enable. They sit at the leaves and drive their registers directly.
* The SRAM clock pins are taken off the clock net before the tree is built,
  because the tree builder would put them on a separate macro tree. After
  the tree, each SRAM gets a BUFx12 beside its clock pin, driven from the
  net above the nearest register leaf.
* The tree uses LVT buffers (BUFx16f, BUFx12, BUFx8, BUFx4) and routes on M5
  to M7. Its wire estimate is that of M5.
* In shift mode one tester source drives both clocks, and the register port
  has paths between them. The ``cfg_clk`` tree is therefore delayed by a
  chain of BUFx4 at its root to the mean ``core_clk`` arrival, and the flow
  repairs hold between the clocks at their common edge.

Port registers are clocked near the mean arrival, since the port budgets
count from it.

15.5 Scan
---------

Full scan uses the kit's SDFH flops, swapped in after the floorplan. They have
only an inverted output, so the chains invert. The 16 chains are balanced to
within one flop, and a lockup latch (DLLx1) stands where a chain passes from
one clock to the other. No chain ends on a synchronizer's first stage, whose
second stage always follows it. ``scan_en`` drives the test enable of every
clock gate and disables the SRAMs. The stitch (``flow/scan_chains.tcl``)
runs twice.

After global placement the flops are stitched by placement, so that the
placed database already holds complete chains: vertical strips of 12 um from
east to west, with the ``cfg_clk`` flops first, each strip walked up through
its gated flops and down through its plain ones.

Once the clock tree is built, the chains are taken apart and stitched again
by clock leaf, before any timing repair. Every flop of one leaf (one clock
net: a leaf buffer's or a leaf clock gate's output) is stitched in one run,
so only the step from one leaf to the next launches and captures on
different clock nets. The leaves follow one another by a greedy walk that
takes the nearest leaf left, a leaf clocked later than the current one
counting as 4 um further for each ps, since such a step has the capture
clock late and eats into the hop's hold slack, while shift setup has over
4 ns to spare. Within a leaf the walk takes the nearest flop left. Buffers
that repair had put on the old hops go (through the resizer, so the timing
graph stays in step), and the lockup latch is used again, since the port
budgets may take its clock pin as their reference. On run R16's placement
this put 13,156 of the 14,145 hops on one clock net, against 5,251 with the
placement stitch alone (run R17).

15.6 Timing repair
------------------

Repair in the flow works to ``constraints/flow.sdc``, which is the functional
constraint set with the scan enable free and the two changes below. The
sign-off modes do not contain them.

Paths into the warp stage registers of the coordinate lanes and
interpolators are bound to 650 ps from the launching clock pin
(``set_max_delay -ignore_clock_latency``). Repair only works on paths that
miss, so without the bound every stage keeps the arrival that mapping and
placement give it, and the stages lie up to 300 ps apart. With it, repair
brings each stage's logic to about 650 ps, near the issue (W9) and select
(W10) stages, which are short by their logic. The bound replaces the period
check of these paths in the flow, and is the tighter of the two while the
tree's skew stays under 200 ps.

Hold is repaired twice: after the tree, on the placement wire estimate,
and after global route, on the global route's estimate (the flow's global
route stage). The second repair decides what reaches sign-off, so each
endpoint class carries the drift of its hold slack at FF from that estimate
to sign-off's extraction, measured endpoint by endpoint on the databases of
runs R16 and R18 (``scripts/hold_drift``, runs R17 and R18): the larger of the
class's worst loss and its 99.9th percentile loss plus 2 ps, over the
endpoints that the estimate put under 30 ps, rounded up, and of the two runs
the larger. The 2 ps cover a new placement's tail. The table gives the losses
in ps.

====================================================== ===== ===== ===== ===== =============
Endpoint class                                           R16   R16   R18   R18 Hold margin
                                                       worst p99.9 worst p99.9 over sign-off
====================================================== ===== ===== ===== ===== =============
scan hops within one clock leaf                          5.3   4.5   6.1   4.5 7 ps
scan hops between two leaves                             7.9   6.6   7.1   6.6 9 ps
``core_clk`` functional                                  9.4   7.1   7.7   6.5 10 ps
input and output ports                                   7.8   7.7   7.5   7.3 10 ps
register-port crossing and ``cfg_clk`` registers        10.5  10.5  12.5  12.5 15 ps
SRAM inputs (50 ps hold, typical-only view)             13.2  12.8  11.6  11.3 15 ps
first register of each scan chain (behind ``scan_in``)  30.6  30.4  25.4  25.3 33 ps
====================================================== ===== ===== ===== ===== =============

A margin sits on a register's clock pin, for its data and scan inputs alike,
so registers take the largest of their classes: 10 ps, the flow's
``HOLD_SLACK_MARGIN``. The classes above it get the rest as hold uncertainty
on their clock pins in ``constraints/flow.sdc``. The chain heads take
``scan_in`` through a port buffer and one long wire, which the estimates read
up to 30 ps better than sign-off; none of them reads under 30 ps, so their
figures cover all sixteen. Before run R17 every port register and the SRAM
and crossing classes took 20 ps and the heads 40 ps, from runs R10 and R12,
and nothing had been measured on the scan hops.

The ECO stage (``flow/eco.tcl``) extracts the routed block and times it with
these constraints. Its hold step (``ECO_HOLD=1``), where any endpoint has
less than 3 ps of hold there, adds hold buffers, legalizes them with every
other cell locked, and routes the block again; in run R13 it added 11. Since
run R16 the step is off by default: there the router stopped four times on
one scan flop's pin (DRT-1231). Hold is met instead by the repair before
detailed routing with the measured margins above. The
threshold swaps to SLVT on the worst setup paths follow; they move no pin
and need no routing (72 cells in R16).

15.7 Spare cells
----------------

The block carries spare cells, so that a late functional fix can be made in
the metal masks alone. They stand in 80 clusters on a grid over the
standard-cell rows, and each cluster contains the cells below. Drive strength
and threshold are the synthesized netlist's commonest for each kind (9,350
inverters, 8,879 of them INVx1 RVT; 8,213 buffers, 4,762 of them BUFx2 SLVT;
6,186 NAND2 against 5,382 NOR2, all but 11 of drive x1; 8,622 XNOR2 against
2,355 XOR2, mostly x2; 1,162 AOI21 and 1,035 OAI21 of drive x1; every one of
the 14,240 flops DFFHQNx1 LVT, which becomes SDFHx1). The threshold cannot be
changed later without a base-layer change.

====== ======================= ====== ==============================
Role   Cell                    Count  Inputs tied to
====== ======================= ====== ==============================
ff     SDFHx1_ASAP7_75t_L      2      D low; SE, SI and CLK as below
inv    INVx1_ASAP7_75t_R       2      low
buf    BUFx2_ASAP7_75t_SL      2      low
nand   NAND2x1_ASAP7_75t_R     2      low
nor    NOR2x1_ASAP7_75t_R      2      high
aoi    AOI21x1_ASAP7_75t_R     1      low
oai    OAI21x1_ASAP7_75t_R     1      high
xnor   XNOR2x2_ASAP7_75t_R     1      high
tielo  TIELOx1_ASAP7_75t_L     1      drives the cluster's low net
tiehi  TIEHIx1_ASAP7_75t_L     1      drives the cluster's high net
====== ======================= ====== ==============================

The clusters hold 1,200 cells and 143.5 um2, 1.1% of the placed cell area.
Cells are named ``spare_cNN_ROLE`` (``spare_c07_nand1``), clusters numbered
from the south-west corner row by row. Every spare input is tied to one of
its own cluster's tie nets, so that a metal change can cut it free, and the
outputs are left open. The logic spares and the tie cells are dont_touch, so
that repair, buffer removal and resizing neither use nor delete them. They
are released around each supply connection, which passes over dont_touch
cells.

The spare flops are not dont_touch, because such a flop stops the tree
builder and the scan stitch. They are plain sinks of the ``core_clk`` tree on
the ungated clock, not behind a clock gate. A gate with a tied enable would
leave them without a clock in functional mode, or untimed in the flow's
timer. Their D input is tied low, and SE and SI are stitched into the 16
chains like every other flop, so a change that uses one rewires only its D
and QN. Being sinks of the tree, they count in the insertion delay, port skew
and scan figures.

The spares are created after global placement (``flow/spares.tcl``, sourced
ahead of the scan stitch), at the grid nodes, and legalized with the rest of
the cells. The grid is built from the SRAM rows as placed:

* Between the two SRAM rows (73.3 um), four rows of nodes 17.8 um apart, the
  outer ones 9.9 um from the band's edge. Columns stand 9 um either side of
  each pin channel's centre, so that no node sits in a channel or at its
  mouth, and the spans between the columns and the core edges are divided
  evenly with gaps under 22.2 um. That gives 12 columns and 48 nodes.
* Beside and between the SRAM banks (42 um high), each free span gets its
  own lattice: two columns by three rows where it is wider than 25 um (the
  west and east ends), one column by two rows in the 16 and 20 um gaps
  between banks. That gives 16 nodes in each SRAM row.

With half a row pitch of 8.9 um and half a column gap of at most 10.9 um, no
point of the middle band lies more than 19.8 um (Manhattan) from a node, and
the lattices beside the banks reach at most 19.5 um. The rows inside the four
pin channels (12 x 42 um, between facing banks) are left out of that figure,
because a node there would sit where the SRAM inputs' hold buffers and the
bank select are placed. Their inner ends lie about 42 um from the nearest
cluster. ``scripts/spare_map`` measures the reach, the channel figure and the
content of every cluster on the final database.

Two flops a cluster were checked against the first change planned for the
spares, record bit 2 (low coverage), before the plan was fixed. Its RTL
needs 6 flops and 26 gates: a flag register and 4 gates in the normalizer,
and bit 2 of the four queue entries and of LAST_RECORD with 22 gates in the
record (5 inverters, 7 NAND2, 5 NOR2, 5 AOI21 and 4 OAI21 in all). The
record's four entries need four AOI21 and four OAI21, so the change spans at
least four clusters there. On the first placement with spares (run R19),
36 clusters (72 flops) lie within 40 um of the normalizer's cells and 37
(74 flops) within 40 um of the record's, so no cluster needed more flops.

15.8 Changes for the next base
------------------------------

The findings below are not taken into release 1.5, whose base is built by
the same flow with only the record's bit 2 and the register-port crossing
changed in the RTL. They stand for a later base. Their figures come from run
R19's final database and sign-off.

* Spare flops should be stitched into the scan chains with neighbours on
  their own side of a macro. Four scan hops into or out of spare flops cross
  an SRAM bank. The one from cluster 70 over ``g_src_bank[0]`` to
  ``u_corr_accum/term_q[148]`` (55 um) holds the block's thinnest hold,
  +1.5 ps at FF, after 24.7 ps of drift from the global-route estimate, more
  than any class margin of section 15.6. Another, 142.7 um from cluster 76
  over three banks, drifts 21.2 ps.
* Seven of the 80 clusters have no logic cell within 20 um: c64, c70, c71,
  c76 and c77 in the north-west corner and c02 and c03 in the south-east
  corner, beyond the SRAM rows. They serve no change, while their 14 flops
  take 18.7 uW of clock power at the workload, and three leaf buffers of the
  tree that clock only spare flops take another 53.7 uW. Grid nodes with no
  logic within 20 um should be left out or built without flops, and the
  reach figure should then leave out rows that hold no logic.
