# =====================================================================
# ccm_model.py
# Transaction-level reference model of Gavia-CCM
# =====================================================================

import copy
from dataclasses import dataclass

# ----- geometry and constants ------------------------------------------

SRC_WIDTH = 128
SRC_HEIGHT = 64
CHK_WIDTH = 64
CHK_HEIGHT = 32
SRC_BEATS = 1024
CHK_BEATS = 256
SRC_BEATS_PER_LINE = 16
CHK_BEATS_PER_LINE = 8

CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF

X16_MAX = 2031
Y16_MAX = 1007

# coefficient fields h0 .. h8: (width, signed)
H_FIELDS = (
    (20, True), (20, True), (25, True),
    (20, True), (20, True), (25, True),
    (18, True), (18, True), (26, False),
)
H_IDENTITY = (0x10000, 0, 0, 0, 0x10000, 0, 0, 0, 0x1000000)

# ----- registers -------------------------------------------------------

REG_ID = 0x0000
REG_PROTO_ERRORS = 0x0004
REG_RECORDS = 0x0008
REG_MIN_VALID = 0x0010
REG_TEXTURE_THR = 0x0014
REG_CORR_THR_LUMA = 0x0018
REG_CORR_THR_GRAD = 0x001C
REG_FLAG_LIMITS = 0x0020
REG_FROZEN_LIMIT = 0x0024
REG_LAST_RECORD = 0x0300
REG_LAST_WARP_SIG = 0x0304
REG_LAST_KEPT_MASK = 0x0308
REG_LAST_LUMA_MASK = 0x030C
REG_LAST_GRAD_MASK = 0x0310


def reg_job_cfg(job):
    return 0x0100 + 0x40 * job


def reg_h(job, index):
    return 0x0104 + 0x40 * job + 4 * index


def reg_commit(job):
    return 0x0128 + 0x40 * job


def reg_frame_sig(camera):
    return 0x0200 + 0x10 * camera


def reg_frozen_count(camera):
    return 0x0204 + 0x10 * camera


# ----- homography arithmetic -------------------------------------------

def field_value(raw, width, signed):
    raw &= (1 << width) - 1
    if signed and raw >> (width - 1):
        raw -= 1 << width
    return raw


def field_bits(value, width):
    return value & ((1 << width) - 1)


def coefficients(raw_set):
    return [field_value(raw, width, signed)
            for raw, (width, signed) in zip(raw_set, H_FIELDS)]


def raw_coefficients(values):
    return tuple(field_bits(value, width)
                 for value, (width, _) in zip(values, H_FIELDS))


def seed(index):
    divisor = 129 + 2 * index
    return ((1 << 24) + divisor) // (2 * divisor)


SEEDS = tuple(seed(index) for index in range(64))


def reciprocal(den, seeds=SEEDS):
    """Return (r1, e) for an in-range denominator, else None."""
    if not (1 << 23) <= den < (1 << 25):
        return None
    if den < (1 << 24):
        shift, mantissa = 1, 2 * den
    else:
        shift, mantissa = 0, den
    m16 = mantissa >> 8
    r0 = seeds[(m16 >> 10) & 63]
    t = m16 * r0
    c = (1 << 17) - (t >> 16)
    r1 = (r0 * c) >> 16
    return r1, shift


@dataclass(frozen=True)
class Coord:
    x0: int
    y0: int
    fx: int
    fy: int
    invalid: bool
    x16: int = 0
    y16: int = 0


def map_pixel(h, u, v, seeds=SEEDS):
    """Map check pixel (u, v) through signed coefficients h."""
    nx = h[0] * u + h[1] * v + h[2]
    ny = h[3] * u + h[4] * v + h[5]
    den = h[6] * u + h[7] * v + h[8]
    rec = reciprocal(den, seeds)
    if rec is None:
        return Coord(0, 0, 0, 0, True)
    return coordinate(nx, ny, *rec)


def coordinate(nx, ny, r1, shift):
    """Rounded, clamped and marked coordinate of sums NX and NY."""
    x16 = (((nx * r1) << shift) + (1 << 27)) >> 28
    y16 = (((ny * r1) << shift) + (1 << 27)) >> 28
    invalid = not (0 <= x16 <= X16_MAX and 0 <= y16 <= Y16_MAX)
    xc = min(max(x16, 0), X16_MAX)
    yc = min(max(y16, 0), Y16_MAX)
    return Coord(xc >> 4, yc >> 4, xc & 15, yc & 15, invalid, x16, y16)


def interpolate(window, c):
    row0 = window[c.y0]
    row1 = window[c.y0 + 1]
    a0 = row0[c.x0] * (16 - c.fx) + row0[c.x0 + 1] * c.fx
    a1 = row1[c.x0] * (16 - c.fx) + row1[c.x0 + 1] * c.fx
    return (a0 * (16 - c.fy) + a1 * c.fy + 128) >> 8


def warp(raw_h, window):
    """Warp a source window; returns rows of (invalid, pixel)."""
    h = coefficients(raw_h)
    rows = []
    for v in range(CHK_HEIGHT):
        row = []
        for u in range(CHK_WIDTH):
            c = map_pixel(h, u, v)
            row.append((c.invalid, interpolate(window, c)))
        rows.append(row)
    return rows


# ----- CRC ---------------------------------------------------------------

def crc_update(crc, value, width):
    for bit in reversed(range(width)):
        feedback = ((crc >> 31) ^ (value >> bit)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


CRC_TABLE = [crc_update(byte << 24, 0, 8) for byte in range(256)]


def crc_beat(crc, data):
    for shift in range(56, -8, -8):
        index = ((crc >> 24) ^ (data >> shift)) & 0xFF
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[index]
    return crc


def warp_signature(warped):
    crc = CRC_INIT
    for row in warped:
        for invalid, pixel in row:
            crc = crc_update(crc, (int(invalid) << 8) | pixel, 9)
    return crc


# ----- gradient and block sums -----------------------------------------

def gradient(view):
    rows = []
    for v in range(CHK_HEIGHT):
        row = []
        for u in range(CHK_WIDTH):
            p = view[v][u]
            left = abs(p - view[v][u - 1]) if u else 0
            up = abs(p - view[v - 1][u]) if v else 0
            row.append(left + up)
        rows.append(row)
    return rows


@dataclass
class BlockSums:
    n: int = 0
    sa: int = 0
    sb: int = 0
    saa: int = 0
    sbb: int = 0
    sab: int = 0
    ga: int = 0
    gb: int = 0
    gaa: int = 0
    gbb: int = 0
    gab: int = 0


def block_sums(warped, check):
    luma_a = [[pixel for _, pixel in row] for row in warped]
    grad_a = gradient(luma_a)
    grad_b = gradient(check)
    blocks = [BlockSums() for _ in range(32)]
    for v in range(CHK_HEIGHT):
        for u in range(CHK_WIDTH):
            if warped[v][u][0]:
                continue
            s = blocks[8 * (v >> 3) + (u >> 3)]
            a = luma_a[v][u]
            b = check[v][u]
            ga = grad_a[v][u]
            gb = grad_b[v][u]
            s.n += 1
            s.sa += a
            s.sb += b
            s.saa += a * a
            s.sbb += b * b
            s.sab += a * b
            s.ga += ga
            s.gb += gb
            s.gaa += ga * ga
            s.gbb += gb * gb
            s.gab += ga * gb
    return blocks


# ----- normalizer ------------------------------------------------------

def moments(n, saa, sa, sbb, sb, sab):
    va = n * saa - sa * sa
    vb = n * sbb - sb * sb
    cov = n * sab - sa * sb
    return va, vb, cov


def channel_passes(va, vb, cov, thr):
    return cov > 0 and (cov * cov) << 16 >= thr * va * vb


@dataclass
class TileResult:
    kept: int = 0
    fail_luma: int = 0
    fail_grad: int = 0
    kept_mask: int = 0
    luma_mask: int = 0
    grad_mask: int = 0
    shifted: bool = False
    corrupted: bool = False
    low_coverage: bool = False


def normalize(blocks, desc):
    result = TileResult()
    for k, s in enumerate(blocks):
        va, vb, cov = moments(s.n, s.saa, s.sa, s.sbb, s.sb, s.sab)
        if s.n < desc.min_valid:
            result.low_coverage = True
            continue
        if vb < desc.texture_thr:
            continue
        result.kept += 1
        result.kept_mask |= 1 << k
        if not channel_passes(va, vb, cov, desc.corr_thr_luma):
            result.fail_luma += 1
            result.luma_mask |= 1 << k
        gva, gvb, gcov = moments(s.n, s.gaa, s.ga, s.gbb, s.gb, s.gab)
        if not channel_passes(gva, gvb, gcov, desc.corr_thr_grad):
            result.fail_grad += 1
            result.grad_mask |= 1 << k
    result.shifted = desc.shift_limit != 0 and result.fail_luma >= desc.shift_limit
    result.corrupted = (desc.corrupt_limit != 0
                        and result.fail_grad >= desc.corrupt_limit)
    return result


# ----- tiles and records -----------------------------------------------

@dataclass
class Descriptor:
    overlap: int
    sequence: int
    h: tuple
    min_valid: int
    texture_thr: int
    corr_thr_luma: int
    corr_thr_grad: int
    shift_limit: int
    corrupt_limit: int
    src_cam: int
    chk_cam: int
    abandoned: bool = False
    src_frozen: bool = False
    chk_frozen: bool = False
    unattributed: bool = False


@dataclass
class Record:
    word: int
    completed: bool
    warp_sig: int = 0
    kept_mask: int = 0
    luma_mask: int = 0
    grad_mask: int = 0


def record_word(desc, result=None):
    word = (desc.overlap << 30) | (desc.sequence << 26)
    if desc.abandoned:
        return word | (1 << 3)
    word |= int(desc.src_frozen) << 25
    word |= int(desc.chk_frozen) << 24
    word |= int(result.shifted) << 23
    word |= int(result.corrupted) << 22
    word |= result.kept << 16
    word |= result.fail_luma << 10
    word |= result.fail_grad << 4
    word |= int(desc.unattributed) << 3
    word |= int(result.low_coverage) << 2
    return word


def process_tile(desc, window, check):
    """Warp, correlate and normalize one loaded tile."""
    warped = warp(desc.h, window)
    result = normalize(block_sums(warped, check), desc)
    return Record(record_word(desc, result), True, warp_signature(warped),
                  result.kept_mask, result.luma_mask, result.grad_mask)


def window_from_beats(beats, width, height):
    per_line = width // 8
    image = []
    for y in range(height):
        row = []
        for w in range(per_line):
            data = beats[per_line * y + w]
            row.extend((data >> (8 * k)) & 0xFF for k in range(8))
        image.append(row)
    return image


def beats_from_window(image):
    beats = []
    for row in image:
        for w in range(len(row) // 8):
            data = 0
            for k in range(8):
                data |= (row[8 * w + k] & 0xFF) << (8 * k)
            beats.append(data)
    return beats


# ----- frame signatures ------------------------------------------------

class FrameSignatures:

    def __init__(self):
        self.running = [None] * 4
        self.stored = [0] * 4
        self.count = [0] * 4

    def beat(self, camera, data, frame_start):
        if frame_start:
            crc = self.running[camera]
            if crc is not None:
                if crc == self.stored[camera]:
                    self.count[camera] = min(self.count[camera] + 1, 15)
                else:
                    self.count[camera] = 0
                self.stored[camera] = crc
            self.running[camera] = CRC_INIT
        if self.running[camera] is not None:
            self.running[camera] = crc_beat(self.running[camera], data)

    def frozen(self, camera, limit):
        return limit != 0 and self.count[camera] >= limit


# ----- block -----------------------------------------------------------

IDLE, SOURCE, CHECK, DROP, DISCARD = range(5)


class GaviaCcm:
    """Gavia-CCM at transaction level: accepted beats and register accesses in,
    records out."""

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.reset()

    # ----- reset -------------------------------------------------------

    def reset(self):
        self.min_valid = 32
        self.texture_thr = 0x00010000
        self.corr_thr_luma = 0x8000
        self.corr_thr_grad = 0x4000
        self.shift_limit = 8
        self.corrupt_limit = 8
        self.frozen_limit = 2
        self.job_enable = [False] * 4
        self.src_cam = [0, 1, 2, 3]
        self.chk_cam = [1, 2, 3, 0]
        self.shadow = [list(H_IDENTITY) for _ in range(4)]
        self.active = [tuple(H_IDENTITY) for _ in range(4)]
        self.proto_errors = 0
        self.records_sent = 0
        self.last = Record(0, False)
        self.snapshot = Record(0, False)

        self.frames = FrameSignatures()
        self.pointer = 0
        self.sequence = [0] * 4
        self.unattributed = False
        self.state = IDLE
        self.index = 0
        self.desc = None
        self.drop_job = False
        self.window_beats = []
        self.check_beats = []
        self.records = []

    # ----- register port -----------------------------------------------

    def write(self, addr, data):
        addr &= 0xFFFC
        data &= 0xFFFFFFFF
        if addr == REG_MIN_VALID:
            self.min_valid = data & 0x7F
        elif addr == REG_TEXTURE_THR:
            self.texture_thr = data
        elif addr == REG_CORR_THR_LUMA:
            self.corr_thr_luma = data & 0xFFFF
        elif addr == REG_CORR_THR_GRAD:
            self.corr_thr_grad = data & 0xFFFF
        elif addr == REG_FLAG_LIMITS:
            self.shift_limit = data & 0x3F
            self.corrupt_limit = (data >> 8) & 0x3F
        elif addr == REG_FROZEN_LIMIT:
            self.frozen_limit = data & 0xF
        elif 0x0100 <= addr < 0x0200:
            job = (addr - 0x0100) >> 6
            offset = addr & 0x3F
            if offset == 0:
                self.job_enable[job] = bool(data & 1)
                self.src_cam[job] = (data >> 4) & 3
                self.chk_cam[job] = (data >> 8) & 3
            elif 0x04 <= offset <= 0x24:
                index = offset // 4 - 1
                self.shadow[job][index] = field_bits(data, H_FIELDS[index][0])
            elif offset == 0x28:
                self.active[job] = tuple(self.shadow[job])

    def read(self, addr):
        addr &= 0xFFFC
        if addr == REG_ID:
            return 0x43430100 | self.lanes
        if addr == REG_PROTO_ERRORS:
            return self.proto_errors
        if addr == REG_RECORDS:
            return self.records_sent
        if addr == REG_MIN_VALID:
            return self.min_valid
        if addr == REG_TEXTURE_THR:
            return self.texture_thr
        if addr == REG_CORR_THR_LUMA:
            return self.corr_thr_luma
        if addr == REG_CORR_THR_GRAD:
            return self.corr_thr_grad
        if addr == REG_FLAG_LIMITS:
            return self.shift_limit | (self.corrupt_limit << 8)
        if addr == REG_FROZEN_LIMIT:
            return self.frozen_limit
        if 0x0100 <= addr < 0x0200:
            job = (addr - 0x0100) >> 6
            offset = addr & 0x3F
            if offset == 0:
                return (int(self.job_enable[job]) | (self.src_cam[job] << 4)
                        | (self.chk_cam[job] << 8))
            if 0x04 <= offset <= 0x24:
                return self.shadow[job][offset // 4 - 1]
            return 0
        if 0x0200 <= addr < 0x0240:
            camera = (addr - 0x0200) >> 4
            offset = addr & 0xF
            if offset == 0:
                return self.frames.stored[camera]
            if offset == 4:
                return self.frames.count[camera]
            return 0
        if addr == REG_LAST_RECORD:
            self.snapshot = copy.copy(self.last)
            return self.last.word
        if addr == REG_LAST_WARP_SIG:
            return self.snapshot.warp_sig
        if addr == REG_LAST_KEPT_MASK:
            return self.snapshot.kept_mask
        if addr == REG_LAST_LUMA_MASK:
            return self.snapshot.luma_mask
        if addr == REG_LAST_GRAD_MASK:
            return self.snapshot.grad_mask
        return 0

    def commit(self, job, raw_set):
        for index, value in enumerate(raw_set):
            self.write(reg_h(job, index), value)
        self.write(reg_commit(job), 0)

    # ----- pixel input -------------------------------------------------

    def beat(self, data, tid, tuser, tlast):
        """One accepted beat. The loader sees the frozen flags from before
        the beat's own frame-signature update."""
        self._load(data, tid, tuser, bool(tlast))
        self.frames.beat(tid, data, bool(tuser & 1))

    def take_records(self):
        records = self.records
        self.records = []
        return records

    def _frozen(self, camera):
        return self.frames.frozen(camera, self.frozen_limit)

    def _start(self, tid):
        if not any(self.job_enable):
            self.state = DISCARD
            return
        for step in range(4):
            job = (self.pointer + step) % 4
            if self.job_enable[job] and self.src_cam[job] == tid:
                break
        else:
            self.state = DROP
            self.drop_job = False
            return
        self.pointer = (job + 1) % 4
        self.desc = Descriptor(
            overlap=job,
            sequence=self.sequence[job],
            h=self.active[job],
            min_valid=self.min_valid,
            texture_thr=self.texture_thr,
            corr_thr_luma=self.corr_thr_luma,
            corr_thr_grad=self.corr_thr_grad,
            shift_limit=self.shift_limit,
            corrupt_limit=self.corrupt_limit,
            src_cam=self.src_cam[job],
            chk_cam=self.chk_cam[job],
        )
        self.sequence[job] = (self.sequence[job] + 1) & 15
        self.state = SOURCE
        self.index = 0
        self.window_beats = []
        self.check_beats = []

    def _take_flags(self):
        self.desc.src_frozen = self._frozen(self.desc.src_cam)
        self.desc.chk_frozen = self._frozen(self.desc.chk_cam)
        self.desc.unattributed = self.unattributed
        self.unattributed = False

    def _end_drop(self):
        self.proto_errors = min(self.proto_errors + 1, 0xFFFF)
        if self.drop_job:
            self._take_flags()
            self.desc.abandoned = True
            self._emit(Record(record_word(self.desc), False))
        else:
            self.unattributed = True
        self.state = IDLE

    def _emit(self, record):
        self.records.append(record)
        self.records_sent = (self.records_sent + 1) & 0xFFFF
        if record.completed:
            self.last = record

    def _load(self, data, tid, tuser, tlast):
        if self.state == IDLE:
            self._start(tid)
        if self.state == DISCARD:
            if tlast:
                self.state = IDLE
            return
        if self.state == DROP:
            if tlast:
                self._end_drop()
            return

        source = self.state == SOURCE
        beats = SRC_BEATS if source else CHK_BEATS
        per_line = SRC_BEATS_PER_LINE if source else CHK_BEATS_PER_LINE
        camera = self.desc.src_cam if source else self.desc.chk_cam
        last = self.index == beats - 1
        line_end = self.index % per_line == per_line - 1
        if tid != camera or bool(tuser & 2) != line_end or tlast != last:
            self.state = DROP
            self.drop_job = True
            if tlast:
                self._end_drop()
            return

        (self.window_beats if source else self.check_beats).append(data)
        self.index += 1
        if not last:
            return
        if source:
            self.state = CHECK
            self.index = 0
            return
        self._take_flags()
        window = window_from_beats(self.window_beats, SRC_WIDTH, SRC_HEIGHT)
        check = window_from_beats(self.check_beats, CHK_WIDTH, CHK_HEIGHT)
        self._emit(process_tile(self.desc, window, check))
        self.state = IDLE


# ----- self-test -------------------------------------------------------

def self_test():
    assert seed(0) == 65028 and seed(63) == 32897
    assert all(32897 <= seed(i) <= 65028 for i in range(64))

    # rounding half up and arithmetic shift of negative products
    assert (((-1) << 27) + (1 << 27)) >> 28 == 0
    assert ((3 << 27) + (1 << 27)) >> 28 == 2

    # reciprocal against the real value
    for den in range(1 << 23, 1 << 25, 4099):
        r1, shift = reciprocal(den)
        exact = 2 ** 40 / den
        assert abs((r1 << shift) - exact) / exact < 2e-4, den
        assert r1 < 1 << 16
    assert reciprocal((1 << 23) - 1) is None
    assert reciprocal(1 << 25) is None

    # identity returns the source pixels
    identity = coefficients(H_IDENTITY)
    for v in range(CHK_HEIGHT):
        for u in range(CHK_WIDTH):
            c = map_pixel(identity, u, v)
            assert (c.x0, c.y0, c.fx, c.fy, c.invalid) == (u, v, 0, 0, False)
    window = [[(7 * x + 13 * y) & 0xFF for x in range(SRC_WIDTH)]
              for y in range(SRC_HEIGHT)]
    warped = warp(H_IDENTITY, window)
    assert all(warped[v][u] == (False, window[v][u])
               for v in range(CHK_HEIGHT) for u in range(CHK_WIDTH))

    # interpolation rounds half up
    flat = [[0, 1], [0, 1]]
    assert interpolate(flat, Coord(0, 0, 8, 0, False)) == 1
    assert interpolate(flat, Coord(0, 0, 7, 0, False)) == 0

    # clamp and invalid marks at every edge
    shift_left = coefficients(raw_coefficients(
        (0x10000, 0, -5 << 16, 0, 0x10000, 0, 0, 0, 1 << 24)))
    assert map_pixel(shift_left, 0, 0).invalid
    assert map_pixel(shift_left, 0, 0).x0 == 0
    assert not map_pixel(shift_left, 5, 0).invalid
    too_small = coefficients(raw_coefficients(
        (0x10000, 0, 0, 0, 0x10000, 0, 0, 0, (1 << 23) - 1)))
    c = map_pixel(too_small, 9, 9)
    assert c.invalid and (c.x0, c.y0, c.fx, c.fy) == (0, 0, 0, 0)

    # table CRC against the bit-serial one
    for data in (0, 0x0123456789ABCDEF, 0xFFFFFFFFFFFFFFFF):
        assert crc_beat(CRC_INIT, data) == crc_update(CRC_INIT, data, 64)
    check = CRC_INIT
    for byte in b"123456789":
        check = crc_update(check, byte, 8)
    assert check == 0x0376E6E7

    # register reset values
    block = GaviaCcm()
    assert block.read(REG_ID) == 0x43430102
    assert block.read(reg_job_cfg(3)) == 0x0030
    assert block.read(reg_job_cfg(1)) == 0x0210
    assert block.read(reg_h(2, 8)) == 0x1000000
    assert block.read(REG_FLAG_LIMITS) == 0x0808

    # low coverage against min_valid, and never on an abandoned tile
    desc = Descriptor(0, 0, H_IDENTITY, 64, 0, 0, 0, 0, 0, 0, 1)
    full = [BlockSums(n=64) for _ in range(32)]
    assert not normalize(full, desc).low_coverage
    desc.min_valid = 65
    assert record_word(desc, normalize(full, desc)) & 4
    desc.abandoned = True
    assert record_word(desc) == 1 << 3
    return True


if __name__ == "__main__":
    self_test()
    print("ccm_model self-test passed")
