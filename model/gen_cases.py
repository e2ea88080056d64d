#!/usr/bin/env python3
# =====================================================================
# gen_cases.py
# Test inputs and expected results of the testbench
# =====================================================================

import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ccm_model as ccm  # noqa: E402

GENERATOR = "model/gen_cases.py"
OUT_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                       "..", "tests", "cases")

# tile command fields (see write_tiles)
KIND_SOURCE, KIND_CHECK, KIND_SHORT = 0, 1, 2
ERR_NONE, ERR_CAMERA, ERR_LINE, ERR_EARLY_TLAST, ERR_NO_TLAST = range(5)
FLAG_FRAME, FLAG_MID_WRITES, FLAG_WAIT_GO = 1, 2, 4

COMMIT_TILES = 17
MAX_REPEATS = 1 << 14

# setup entry kinds
SETUP_BEFORE, SETUP_MID, SETUP_TIMED = 0, 1, 2


# ----- homographies ----------------------------------------------------

class Homography:
    """Real-valued map of check pixel (u, v) to source (x, y)."""

    def __init__(self, a, b, c, d, e, f, g=0.0, h=0.0, i=1.0):
        self.terms = (a, b, c, d, e, f, g, h, i)

    def raw(self):
        a, b, c, d, e, f, g, h, i = self.terms
        values = (round(a * 65536), round(b * 65536), round(c * 65536),
                  round(d * 65536), round(e * 65536), round(f * 65536),
                  round(g * 2 ** 24), round(h * 2 ** 24), round(i * 2 ** 24))
        return ccm.raw_coefficients(values)

    def quantized(self):
        h = ccm.coefficients(self.raw())
        return Homography(h[0] / 65536, h[1] / 65536, h[2] / 65536,
                          h[3] / 65536, h[4] / 65536, h[5] / 65536,
                          h[6] / 2 ** 24, h[7] / 2 ** 24, h[8] / 2 ** 24)

    def apply(self, u, v):
        a, b, c, d, e, f, g, h, i = self.terms
        den = g * u + h * v + i
        return (a * u + b * v + c) / den, (d * u + e * v + f) / den


def similarity(scale, degrees, tx, ty):
    cos = scale * math.cos(math.radians(degrees))
    sin = scale * math.sin(math.radians(degrees))
    return Homography(cos, -sin, tx, sin, cos, ty)


def centred(scale, degrees):
    """Rotation about the tile centre onto the window centre."""
    cos = scale * math.cos(math.radians(degrees))
    sin = scale * math.sin(math.radians(degrees))
    tx = 63.5 - (cos * 31.5 - sin * 15.5)
    ty = 31.0 - (sin * 31.5 + cos * 15.5)
    return Homography(cos, -sin, tx, sin, cos, ty)


PHASE_LOCKED = Homography(1.0, -1 / 6, 30.0, 1 / 6, 1.0, 0.9)
WORKLOAD_H = (
    PHASE_LOCKED,
    similarity(0.95, 6.0, 24.0, 4.0),
    Homography(1.0, 0.05, 20.0, -0.04, 1.0, 8.0, 0.002, 0.001, 1.0),
    similarity(1.08, -10.0, 22.0, 14.0),
)
ROTATIONS = (0, 15, 20, 30)
ALTERNATE_ROWS = Homography(1.0, 0.0, 20.0, 0.25, 1.0, 0.9)


# ----- images ----------------------------------------------------------

class Scene:
    """Smooth random texture in source-window coordinates."""

    def __init__(self, rng):
        self.waves = []
        for _ in range(7):
            wavelength = rng.uniform(7.0, 22.0)
            angle = rng.uniform(0.0, math.pi)
            k = 2 * math.pi / wavelength
            self.waves.append((rng.uniform(10.0, 22.0), k * math.cos(angle),
                               k * math.sin(angle), rng.uniform(0, 2 * math.pi)))

    def value(self, x, y):
        level = 128.0
        for amplitude, kx, ky, phase in self.waves:
            level += amplitude * math.sin(kx * x + ky * y + phase)
        return min(max(int(round(level)), 0), 255)


def make_pair(rng, homography):
    scene = Scene(rng)
    h = homography.quantized()
    window = [[scene.value(x, y) for x in range(ccm.SRC_WIDTH)]
              for y in range(ccm.SRC_HEIGHT)]
    check = [[scene.value(*h.apply(u, v)) for u in range(ccm.CHK_WIDTH)]
             for v in range(ccm.CHK_HEIGHT)]
    return ccm.beats_from_window(window), ccm.beats_from_window(check)


class Pool:
    """Beat data shared by every run, one 64-bit word a beat."""

    def __init__(self):
        self.words = []

    def add(self, beats):
        base = len(self.words)
        self.words.extend(beats)
        return base


class Pair:

    def __init__(self, pool, rng, homography):
        self.homography = homography
        window, check = make_pair(rng, homography)
        self.window = pool.add(window)
        self.check = pool.add(check)


# ----- low coverage ----------------------------------------------------

# Five pixels of block 0, or of block 31, fall outside the window, so that
# block keeps SHORT_VALID valid pixels and every other block 64
FIRST_SHORT = Homography(1, 0.1, -0.5, 0, 1, 4)
LAST_SHORT = Homography(1, 0, 10, 0.1, 1, 26.1)
SHORT_VALID = 59

# Whole-pixel shifts issue alike, so their tiles take the same cycles. The
# second loses column 0, which leaves 56 pixels in blocks 0, 8, 16 and 24.
SHIFTED = Homography(1, 0, 20, 0, 1, 10)
SHIFTED_EDGE = Homography(1, 0, -1, 0, 1, 10)
EDGE_VALID = 56


def valid_counts(homography):
    h = ccm.coefficients(homography.raw())
    counts = [0] * 32
    for v in range(ccm.CHK_HEIGHT):
        for u in range(ccm.CHK_WIDTH):
            if not ccm.map_pixel(h, u, v).invalid:
                counts[8 * (v >> 3) + (u >> 3)] += 1
    return counts


class CoveragePairs:

    def __init__(self, pool, rng):
        full = [64] * 32
        self.first = Pair(pool, rng, FIRST_SHORT)
        self.last = Pair(pool, rng, LAST_SHORT)
        self.shifted = Pair(pool, rng, SHIFTED)
        self.edge = Pair(pool, rng, SHIFTED_EDGE)
        assert valid_counts(FIRST_SHORT) == [SHORT_VALID] + full[1:]
        assert valid_counts(LAST_SHORT) == full[1:] + [SHORT_VALID]
        assert valid_counts(SHIFTED) == full
        assert valid_counts(SHIFTED_EDGE) == [EDGE_VALID if k % 8 == 0 else 64 for k in range(32)]

    def pair(self, short):
        return self.edge if short else self.shifted


# ----- one bench run ---------------------------------------------------

def expand(command, words):
    """Beats of one tile command, exactly as the testbench sends them."""
    kind = command["kind"]
    error = command["error"]
    at = command["beat"]
    if kind == KIND_SOURCE:
        count, per_line = ccm.SRC_BEATS, ccm.SRC_BEATS_PER_LINE
    elif kind == KIND_CHECK:
        count, per_line = ccm.CHK_BEATS, ccm.CHK_BEATS_PER_LINE
    else:
        count, per_line = at + 1, 0
    beats = []
    for index in range(count):
        tid = command["tid"]
        line = per_line != 0 and index % per_line == per_line - 1
        last = index == count - 1
        if error == ERR_CAMERA and index == at:
            tid = command["wrong"]
        if error == ERR_LINE and index == at:
            line = not line
        if error == ERR_EARLY_TLAST and index == at:
            last = True
        if error == ERR_NO_TLAST and index == count - 1:
            last = False
        frame = bool(command["flags"] & FLAG_FRAME) and index == 0
        tuser = int(frame) | (int(line) << 1)
        beats.append((words[command["base"] + index], tid, tuser, last))
        if error == ERR_EARLY_TLAST and index == at:
            break
    return beats


class Case:

    def __init__(self, name, pool, lanes=2):
        self.name = name
        self.pool = pool
        self.model = ccm.GaviaCcm(lanes)
        self.section = 0
        self.setup = []
        self.tiles = []
        self.expect = []
        self.final = []
        self.pending_mid = []
        self.watch = False
        self.watched = set()

    # ----- sections ----------------------------------------------------

    def next_section(self, core_reset=False):
        self.collect()
        self.section += 1
        if core_reset:
            self.model.reset()

    def collect(self, alternative=None):
        for record in self.model.take_records():
            self.expect.append((self.section, record, alternative))

    # ----- register accesses -------------------------------------------

    def write(self, addr, data):
        self.setup.append((self.section, SETUP_BEFORE, addr, data))
        self.model.write(addr, data)

    def mid_write(self, addr, data):
        self.setup.append((self.section, SETUP_MID, addr, data))
        self.pending_mid.append((addr, data))

    def commit(self, job, homography):
        raw = homography.raw() if isinstance(homography, Homography) else homography
        for index, value in enumerate(raw):
            self.write(ccm.reg_h(job, index), value)
        self.write(ccm.reg_commit(job), 0)

    def job(self, job, source, check, enable=True):
        self.write(ccm.reg_job_cfg(job), int(enable) | (source << 4) | (check << 8))

    def read(self, addr):
        self.collect()
        self.final.append((self.section, addr, self.model.read(addr)))

    # ----- pixel stream ------------------------------------------------

    def tile(self, kind, base, tid, frame=False, error=ERR_NONE, beat=0,
             wrong=0, mid=False, wait_go=False, model=None, repeats=1):
        flags = ((FLAG_FRAME if frame else 0) | (FLAG_MID_WRITES if mid else 0)
                 | (FLAG_WAIT_GO if wait_go else 0))
        command = dict(section=self.section, flags=flags, error=error, kind=kind,
                       tid=tid, wrong=wrong, beat=beat, base=base, repeats=repeats)
        if model is None:
            self.tiles.append(command)
            model = self.model
        before = len(model.records)
        for _ in range(repeats):
            for index, (data, beat_tid, tuser, last) in enumerate(
                    expand(command, self.pool.words)):
                model.beat(data, beat_tid, tuser, last)
                if mid and index == 0:
                    for addr, value in self.pending_mid:
                        model.write(addr, value)
        if mid and model is self.model:
            self.pending_mid = []
        if self.watch and model is self.model:
            self._watch(model.records[before:])

    def _watch(self, records):
        """The bench reads LAST_RECORD and LAST_WARP_SIG after each watched
        record, and that read loads the snapshot."""
        for record in records:
            if record.completed:
                self.watched.add(id(record))
                self.model.read(ccm.REG_LAST_RECORD)

    def burst(self, base, tid, count):
        """Single-beat tiles, each closed by tlast on its only beat."""
        while count > 0:
            repeats = min(count, MAX_REPEATS)
            self.tile(KIND_SHORT, base, tid, beat=0, repeats=repeats)
            count -= repeats

    def source(self, pair, tid, frame=True, **options):
        self.tile(KIND_SOURCE, pair.window, tid, frame, **options)

    def check(self, pair, tid, frame=False, **options):
        self.tile(KIND_CHECK, pair.check, tid, frame, **options)

    def job_tile(self, pair, source, check, frame=True, **options):
        self.source(pair, source, frame, **options)
        self.check(pair, check, frame)

    # ----- files -------------------------------------------------------

    def write_files(self, folder):
        self.collect()
        self._file(folder, "setup", "setup writes: section, kind, address, data",
                   ["%02X%02X%04X%08X" % entry for entry in self.setup])
        self._file(folder, "tiles", "tile commands", [tile_word(t) for t in self.tiles])
        self._file(folder, "expect", "expected records in order",
                   [expect_word(section, record, alternative is not None,
                                id(record) in self.watched)
                    for section, record, alternative in self.expect])
        self._file(folder, "alt", "alternative records (commit outcomes)",
                   [expect_word(section, alternative or record, alternative is not None,
                                id(record) in self.watched)
                    for section, record, alternative in self.expect])
        self._file(folder, "final", "register reads: section, address, value",
                   ["%02X00%04X%08X" % entry for entry in self.final])

    def _file(self, folder, kind, description, lines):
        width = 48 if kind in ("expect", "alt") else 16
        name = "%s_%s.hex" % (self.name, kind)
        rule = "// " + "=" * 69
        header = [rule, "// " + name, "// %s, generated by %s" % (description, GENERATOR),
                  rule]
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(header + lines + ["F" * width]) + "\n")


def tile_word(t):
    assert t["base"] < 1 << 16 and 1 <= t["repeats"] <= MAX_REPEATS
    word = (t["section"] << 56) | (t["flags"] << 52) | (t["error"] << 48)
    word |= (t["kind"] << 46) | (t["tid"] << 44) | (t["wrong"] << 42)
    word |= (t["beat"] << 30) | ((t["repeats"] - 1) << 16) | t["base"]
    return "%016X" % word


def expect_word(section, record, alternative, watched=False):
    flags = int(record.completed) | (int(alternative) << 1) | (int(watched) << 2)
    return "%02X%02X0000%08X%08X%08X%08X%08X" % (
        section, flags, record.word, record.warp_sig, record.kept_mask,
        record.luma_mask, record.grad_mask)


# ----- runs ------------------------------------------------------------

def workload_setup(case, homographies=WORKLOAD_H, enables=(True,) * 4):
    case.write(ccm.REG_FROZEN_LIMIT, 0)
    for job in range(4):
        case.commit(job, homographies[job])
        case.job(job, job, (job + 1) % 4, enables[job])


def workload_round(case, pairs, round_index, jobs=range(4)):
    for job in jobs:
        pair = pairs[job][round_index % len(pairs[job])]
        case.job_tile(pair, job, (job + 1) % 4)


def run_workload(pool, pairs):
    case = Case("workload", pool)
    case.watch = True
    workload_setup(case)
    for round_index in range(6):
        workload_round(case, pairs, round_index)
    case.read(ccm.REG_RECORDS)
    case.read(ccm.REG_PROTO_ERRORS)
    return case


def run_core_reset(pool, pairs, coverage):
    case = Case("core_reset", pool)
    workload_setup(case)
    case.write(ccm.REG_MIN_VALID, 20)
    for round_index in range(2):
        workload_round(case, pairs, round_index)
    case.next_section(core_reset=True)
    case.read(ccm.REG_MIN_VALID)
    case.next_section()
    workload_setup(case)
    workload_round(case, pairs, 1)
    case.read(ccm.REG_RECORDS)
    case.read(ccm.reg_frame_sig(0))

    # core reset after a short first block, then a full tile
    case.next_section()
    case.write(ccm.REG_MIN_VALID, SHORT_VALID + 1)
    case.commit(0, FIRST_SHORT)
    case.job_tile(coverage.first, 0, 1)
    case.next_section(core_reset=True)
    case.read(ccm.REG_LAST_RECORD)
    case.next_section()
    workload_setup(case)
    workload_round(case, pairs, 0, jobs=(0,))
    case.read(ccm.REG_LAST_RECORD)
    return case


def run_cfg_reset(pool, pairs, coverage):
    case = Case("cfg_reset", pool)
    workload_setup(case)
    case.write(ccm.REG_MIN_VALID, 24)
    for round_index in range(2):
        workload_round(case, pairs, round_index)
    case.read(ccm.REG_MIN_VALID)
    case.read(ccm.REG_RECORDS)

    # configuration reset after a short first block, then a full tile
    case.next_section()
    case.write(ccm.REG_MIN_VALID, SHORT_VALID + 1)
    case.commit(0, FIRST_SHORT)
    case.job_tile(coverage.first, 0, 1)
    case.job_tile(pairs[1][0], 1, 2)
    case.read(ccm.REG_LAST_RECORD)
    case.read(ccm.REG_MIN_VALID)
    return case


def run_resets(pool, pairs):
    case = Case("resets", pool)
    workload_setup(case)
    workload_round(case, pairs, 0, jobs=(0, 1))
    case.read(ccm.REG_RECORDS)
    return case


def run_protocol(pool, pairs, coverage):
    case = Case("protocol", pool)
    case.watch = True
    p = [jp[0] for jp in pairs]
    q = [jp[1] for jp in pairs]

    # jobs 0 to 2, camera 3 is nobody's source
    workload_setup(case, enables=(True, True, True, False))
    case.job_tile(p[0], 0, 1)
    case.source(p[1], 1, error=ERR_CAMERA, beat=300, wrong=3)
    case.job_tile(p[2], 2, 3)
    case.check(p[3], 3, frame=True)
    case.job_tile(q[0], 0, 1)
    case.source(p[1], 1)
    case.check(p[1], 2, error=ERR_LINE, beat=100)
    case.source(p[2], 2, error=ERR_EARLY_TLAST, beat=500)
    case.source(p[0], 0)
    case.check(p[0], 1, error=ERR_EARLY_TLAST, beat=200)
    case.source(q[1], 1, error=ERR_NO_TLAST)
    case.check(q[1], 2)
    case.source(q[2], 2, error=ERR_LINE, beat=15)
    case.source(p[2], 2)
    case.check(p[2], 3, error=ERR_NO_TLAST)
    case.source(p[0], 0)
    case.job_tile(p[1], 1, 2)
    case.source(q[1], 1)
    case.check(q[1], 0, error=ERR_CAMERA, beat=0, wrong=0)
    case.source(q[2], 2, error=ERR_CAMERA, beat=1023, wrong=0)
    case.source(q[0], 0, error=ERR_LINE, beat=0)

    # a dropped check tile, then the next frame's good tiles
    case.source(p[0], 0)
    case.check(p[0], 1, error=ERR_LINE, beat=255)
    case.job_tile(p[1], 1, 2)
    case.job_tile(q[0], 0, 1)
    case.job_tile(q[2], 2, 3)
    case.read(ccm.REG_PROTO_ERRORS)
    case.read(ccm.REG_RECORDS)

    # camera 3 stops sending
    case.next_section()
    for job, check in ((0, 1), (1, 2), (2, 0), (3, 0)):
        case.job(job, job, check)
    for round_index in range(2):
        for job, check in ((0, 1), (1, 2), (2, 0)):
            case.job_tile(pairs[job][round_index], job, check)

    # camera 3 always errs
    case.next_section()
    for round_index in range(2):
        for job, check in ((0, 1), (1, 2), (2, 0)):
            case.job_tile(pairs[job][round_index], job, check)
        case.source(pairs[3][round_index], 3, error=ERR_LINE, beat=31)
    case.read(ccm.REG_PROTO_ERRORS)
    case.read(ccm.REG_RECORDS)

    # error counter past bit 10, then into saturation
    case.next_section()
    case.job(3, 3, 0, enable=False)
    case.burst(p[3].check, 3, 1100)
    case.job_tile(p[0], 0, 1)
    case.read(ccm.REG_PROTO_ERRORS)
    case.next_section()
    case.burst(p[3].check + 1, 3, 0x10000)
    case.job_tile(p[1], 1, 2)
    case.read(ccm.REG_PROTO_ERRORS)
    case.read(ccm.REG_RECORDS)

    # abandoned tiles right after short ones
    case.next_section()
    case.write(ccm.REG_MIN_VALID, SHORT_VALID + 1)
    case.commit(0, LAST_SHORT)
    case.commit(1, FIRST_SHORT)
    case.job_tile(coverage.last, 0, 1)
    case.source(p[1], 1)
    case.check(p[1], 2, error=ERR_CAMERA, beat=40, wrong=3)
    case.job_tile(coverage.first, 1, 2)
    case.job_tile(p[2], 2, 0)
    case.source(coverage.last, 0, error=ERR_LINE, beat=7)
    case.job_tile(q[2], 2, 0)
    case.read(ccm.REG_LAST_RECORD)
    case.read(ccm.REG_RECORDS)
    return case


# Short (S) and full (F) tiles of the queue turns. The bench lets the queue
# fill, drains it once, then sends one to three records and one more in the
# cycle before, of or after a record's arrival. Tiles 11, 15 and 18 arrive
# in that cycle, so they are short and the record ahead of each is full.
QUEUE_ORDER = "SFFSFSSFFSFSFFFSSFSFSFFS"


def run_backpressure(pool, pairs, rotated, coverage):
    case = Case("backpressure", pool)
    workload_setup(case)
    for round_index in range(2):
        workload_round(case, pairs, round_index)
    case.next_section()
    for job in range(4):
        case.commit(job, centred(1.0, 20.0))
    for round_index in range(2):
        for job in range(4):
            case.job_tile(rotated[round_index % len(rotated)], job, (job + 1) % 4)
    case.read(ccm.REG_RECORDS)

    # queue turns
    case.next_section()
    case.write(ccm.REG_MIN_VALID, EDGE_VALID + 1)
    case.commit(0, SHIFTED)
    case.commit(1, SHIFTED_EDGE)
    for job in range(4):
        case.job(job, job, (job + 1) % 4, enable=job < 2)
    for kind in QUEUE_ORDER:
        short = kind == "S"
        case.job_tile(coverage.pair(short), int(short), int(short) + 1)
    case.read(ccm.REG_LAST_RECORD)
    case.read(ccm.REG_RECORDS)
    return case


CLAMP_SETS = (
    (Homography(1, 0, -10, 0, 1, 5), Homography(1, 0, 70, 0, 1, 5),
     Homography(1, 0, 30, 0, 1, -5), Homography(1, 0, 30, 0, 1, 40)),
    (Homography(1, 0, 10, 0, 1, 5, i=0.45), Homography(1, 0, 10, 0, 1, 5, i=2.05),
     Homography(0.6, 0, 10, 0, 0.6, 5, g=-0.002, i=0.6),
     Homography(1.9, 0, 10, 0, 1.9, 5, h=0.005, i=1.9)),
    (Homography(2, 0, 0, 0, 2, 0), Homography(1, 0.2, 60, -0.1, 1, 10, g=-2 ** -7, i=1.3),
     Homography(-7.9, 0, 255, 0, 1, 3), Homography(1, 0, 63 + 15 / 16, 0, 1, 31 - 1 / 16)),
    (Homography(1, 0, 64, 0, 1, 31), Homography(0.5, 0, 3, 0, 0.5, 2, g=2 ** -24, i=0.5),
     Homography(2, 0, 3, 0, 2, 2, h=-2 ** -24, i=2 - 2 ** -24),
     Homography(1.2, 0.1, -3, 0.1, 1.2, -2, g=2 ** -7, h=-2 ** -7, i=1.0)),
)


# ----- reciprocal sweep and floor edges ---------------------------------

# Check pixels land on a skewed grid of about 0.4 x 0.55 pixels in the
# lower right of the window, where one unit of r1 moves the most
# coordinates across a rounding step. The skew gives every pixel of a tile
# its own rounding, also where the denominator is constant.
SWEEP_ORIGIN = (98.0, 42.0)
SWEEP_SCALE = ((0.4, 0.047), (0.023, 0.55))
SWEEP_TILES = 16
EDGE_REST = 8


def reciprocal_raw(first, last):
    """Raw set whose denominator rises from first at (0, 0) to last at
    (63, 31), mostly along v."""
    row = (last - first) / (31 + 63 / 32)
    pixel = row / 32
    centre = (first + last) / 2
    (x0, y0), ((xu, xv), (yu, yv)) = SWEEP_ORIGIN, SWEEP_SCALE
    values = (round((x0 * pixel + xu * centre) / 256), round((x0 * row + xv * centre) / 256),
              round(x0 * first / 256),
              round((y0 * pixel + yu * centre) / 256), round((y0 * row + yv * centre) / 256),
              round(y0 * first / 256),
              round(pixel), round(row), first)
    return ccm.raw_coefficients(values)


def sweep_raws():
    """Denominators across [0.5, 1) and [1, 2), so every seed index of both
    normalizations meets about 128 pixels of distinct denominator in each
    lane."""
    raws = []
    half = SWEEP_TILES // 2
    for low, width in ((1 << 23, 1 << 23), (1 << 24, 1 << 24)):
        step = width // half
        raws.extend(reciprocal_raw(low + k * step, low + (k + 1) * step - 1)
                    for k in range(half))
    return raws


def edge_raws():
    """Constant denominators at which r0 * c lies within EDGE_REST of a
    multiple of 2^16, one for each seed index and value of c. A lane that
    loses or adds a low carry of r0 * c then has r1 off by one for all of
    its pixels. The normalization alternates. c = 2^16 is left out, since
    r0 * c then has no carries at all."""
    raws = []
    for index, r0 in enumerate(ccm.SEEDS):
        found = set()
        for m16 in range((1 << 16) + (index << 10), (1 << 16) + ((index + 1) << 10)):
            c = (1 << 17) - ((m16 * r0) >> 16)
            rest = (r0 * c) & 0xFFFF
            if c in found or c == 1 << 16:
                continue
            if rest < EDGE_REST or rest >= (1 << 16) - EDGE_REST:
                found.add(c)
                den = (m16 << 8) | 0x80 if len(raws) % 2 == 0 else (m16 << 7) | 0x40
                raws.append(reciprocal_raw(den, den))
    return raws


def seed_faults_reached(raw, window, reached):
    """Adds the seed table bits, as (lane, e, index, bit), whose inversion
    in that lane changes a warped pixel or its invalid mark."""
    h = ccm.coefficients(raw)
    for v in range(ccm.CHK_HEIGHT):
        for u in range(ccm.CHK_WIDTH):
            den = h[6] * u + h[7] * v + h[8]
            if ccm.reciprocal(den) is None:
                continue
            shift = int(den < 1 << 24)
            index = ((den << shift) >> 18) & 63
            good = ccm.map_pixel(h, u, v)
            pixel = ccm.interpolate(window, good)
            for bit in range(16):
                key = (u % 2, shift, index, bit)
                if key in reached:
                    continue
                seeds = list(ccm.SEEDS)
                seeds[index] ^= 1 << bit
                moved = ccm.map_pixel(h, u, v, seeds)
                if moved.invalid != good.invalid or ccm.interpolate(window, moved) != pixel:
                    reached.add(key)


def r1_steps_reached(raw, window):
    """(lane, step) for which r1 off by step in that lane alone changes a
    warped pixel or its mark; the set has one denominator."""
    h = ccm.coefficients(raw)
    r1, shift = ccm.reciprocal(h[8])
    reached = set()
    for v in range(ccm.CHK_HEIGHT):
        for u in range(ccm.CHK_WIDTH):
            nx = h[0] * u + h[1] * v + h[2]
            ny = h[3] * u + h[4] * v + h[5]
            good = ccm.coordinate(nx, ny, r1, shift)
            pixel = ccm.interpolate(window, good)
            for step in (-1, 1):
                moved = ccm.coordinate(nx, ny, r1 + step, shift)
                if moved.invalid != good.invalid or ccm.interpolate(window, moved) != pixel:
                    reached.add((u % 2, step))
    return reached


def noise_pairs(pool, rng, raws):
    """Pairs on one source window of uncorrelated pixels, each check tile
    being that window warped through its set."""
    window = [[rng.randrange(256) for _ in range(ccm.SRC_WIDTH)]
              for _ in range(ccm.SRC_HEIGHT)]
    base = pool.add(ccm.beats_from_window(window))
    pairs = []
    for raw in raws:
        pair = Pair.__new__(Pair)
        pair.homography = raw
        pair.window = base
        check = [[pixel for _, pixel in row] for row in ccm.warp(raw, window)]
        pair.check = pool.add(ccm.beats_from_window(check))
        pairs.append(pair)
    return window, pairs


def run_clamp(pool, pairs, rng):
    case = Case("clamp", pool)
    case.watch = True
    case.write(ccm.REG_MIN_VALID, 8)
    for index, sets in enumerate(CLAMP_SETS):
        if index:
            case.next_section()
        workload_setup(case, homographies=sets)
        workload_round(case, pairs, index)

    # reciprocal sweep, then floor edges, four jobs a section
    reached = set()
    window, sweep = noise_pairs(pool, rng, sweep_raws())
    for pair in sweep:
        seed_faults_reached(pair.homography, window, reached)
    window, edges = noise_pairs(pool, rng, edge_raws())
    for pair in edges:
        assert len(r1_steps_reached(pair.homography, window)) == 4, pair.homography
    reciprocal = sweep + edges
    for first in range(0, len(reciprocal), 4):
        group = reciprocal[first:first + 4]
        sets = [pair.homography for pair in group]
        case.next_section()
        workload_setup(case, homographies=sets + sets[-1:] * (4 - len(sets)),
                       enables=[job < len(group) for job in range(4)])
        for job, pair in enumerate(group):
            case.job_tile(pair, job, (job + 1) % 4)
    case.read(ccm.REG_RECORDS)
    case.seed_faults = (len(reached), 2 * 2 * 64 * 16)
    case.edge_tiles = len(edges)
    return case


def run_lanes(pool, rotated, alternate):
    case = Case("lanes", pool)
    case.watch = True
    case.write(ccm.REG_FROZEN_LIMIT, 0)
    case.job(0, 0, 1)
    for index, pair in enumerate(list(rotated) + [alternate]):
        if index:
            case.next_section()
        case.commit(0, pair.homography)
        for _ in range(4):
            case.job_tile(pair, 0, 1)
    case.read(ccm.REG_RECORDS)

    # core reset during lane waits, then one tile from reset
    case.watch = False
    for core_reset in (False, True):
        case.next_section(core_reset)
        case.write(ccm.REG_FROZEN_LIMIT, 0)
        case.job(0, 0, 1)
        case.commit(0, rotated[3].homography)
        case.job_tile(rotated[3], 0, 1)
    return case


def run_frozen(pool, pairs):
    case = Case("frozen", pool)
    case.watch = True
    fixed = pairs[0][0]
    case.commit(0, WORKLOAD_H[0])
    case.job(0, 0, 1)
    for index in range(5):
        case.source(fixed, 0)
        case.check(pairs[0][index % 2], 1, frame=True)
    for _ in range(3):
        case.source(pairs[0][1], 0)
        case.check(fixed, 1, frame=True)
    for camera in range(4):
        case.read(ccm.reg_frame_sig(camera))
        case.read(ccm.reg_frozen_count(camera))

    case.next_section()
    case.write(ccm.REG_FROZEN_LIMIT, 0)
    case.job_tile(fixed, 0, 1)

    # no job enabled: frame signatures only
    case.next_section()
    case.job(0, 0, 1, enable=False)
    for _ in range(17):
        case.tile(KIND_SHORT, fixed.window + 40, 2, frame=True, beat=0)
    case.tile(KIND_SHORT, fixed.window, 3, frame=True, beat=5)
    for camera in range(4):
        case.read(ccm.reg_frame_sig(camera))
        case.read(ccm.reg_frozen_count(camera))
    case.read(ccm.REG_PROTO_ERRORS)
    case.read(ccm.REG_FROZEN_LIMIT)

    # camera 3 after its first frame: a change, then a repeat
    case.next_section()
    case.write(ccm.REG_FROZEN_LIMIT, 1)
    for base in (fixed.window + 8, fixed.window, fixed.window):
        case.tile(KIND_SHORT, base, 3, frame=True, beat=5)
        case.tile(KIND_SHORT, fixed.check, 0, frame=True, beat=2)
    case.tile(KIND_SHORT, fixed.window, 3, frame=True, beat=0)
    for camera in range(4):
        case.read(ccm.reg_frame_sig(camera))
        case.read(ccm.reg_frozen_count(camera))
    return case


LAST_RECORD_TILES = 10


def run_commit(pool, pairs, coverage):
    case = Case("commit", pool)
    old = WORKLOAD_H[0]
    new = Homography(1.0, -1 / 6, 33.0, 1 / 6, 1.0, 0.9)
    case.write(ccm.REG_FROZEN_LIMIT, 0)
    case.commit(0, old)
    case.job(0, 0, 1)

    # one commit sequence a tile, tile start at step k
    sets = [old, new]
    for step in range(COMMIT_TILES):
        after = sets[(step + 1) % 2].raw()
        for index, value in enumerate(after):
            case.setup.append((case.section, SETUP_TIMED, ccm.reg_h(0, index), value))
        case.setup.append((case.section, SETUP_TIMED, ccm.reg_commit(0), 0))
        pair = pairs[0][step % 2]
        shadow = copy.deepcopy(case.model)
        shadow.commit(0, after)
        case.source(pair, 0, wait_go=True, model=shadow)
        case.check(pair, 1, model=shadow)
        newer = shadow.take_records()
        case.job_tile(pair, 0, 1, wait_go=True)
        records = case.model.take_records()
        for record, alternative in zip(records, newer):
            case.expect.append((case.section, record, alternative))
        case.model.commit(0, after)

    # cameras and thresholds written during a tile's load
    case.next_section()
    case.mid_write(ccm.reg_job_cfg(0), 0x0321)
    case.mid_write(ccm.REG_CORR_THR_LUMA, 0xF800)
    case.mid_write(ccm.REG_MIN_VALID, 60)
    case.source(pairs[0][0], 0, mid=True)
    case.check(pairs[0][0], 1)
    case.job_tile(pairs[0][1], 2, 3)

    # snapshot readback while tiles complete
    case.next_section()
    for index in range(6):
        case.job_tile(pairs[0][index % 2], 2, 3)
    case.read(ccm.REG_RECORDS)

    # LAST_RECORD read at chosen cycles about each completion
    case.next_section()
    case.write(ccm.REG_MIN_VALID, EDGE_VALID + 1)
    case.commit(0, SHIFTED)
    case.commit(1, SHIFTED_EDGE)
    case.job(0, 0, 1)
    case.job(1, 1, 2)
    for index in range(LAST_RECORD_TILES):
        short = index % 2
        case.job_tile(coverage.pair(short), short, short + 1)
    case.read(ccm.REG_LAST_RECORD)
    case.read(ccm.REG_LAST_WARP_SIG)
    return case


def run_known(pool, pairs, coverage):
    case = Case("known", pool)
    homography = Homography(1.02, -0.15, 28.0, 0.17, 0.98, 1.5, g=0.0004, h=-0.0006)
    case.write(ccm.REG_TEXTURE_THR, 1100000)
    case.write(ccm.REG_CORR_THR_LUMA, 0xC000)
    case.write(ccm.REG_CORR_THR_GRAD, 0x7000)
    case.write(ccm.REG_FLAG_LIMITS, 0x2803)
    case.commit(0, homography)
    case.job(0, 0, 1)
    case.job_tile(pairs[0][0], 0, 1)
    for addr in (ccm.REG_LAST_RECORD, ccm.REG_LAST_WARP_SIG, ccm.REG_LAST_KEPT_MASK,
                 ccm.REG_LAST_LUMA_MASK, ccm.REG_LAST_GRAD_MASK, ccm.REG_RECORDS,
                 ccm.reg_frame_sig(0), ccm.reg_frame_sig(1)):
        case.read(addr)

    # Thresholds repeat every four tiles and flip to their complements on
    # every other round, so each bit is tested both ways at every position
    pair = boundary_pair(pool, random.Random(7), LUMA_THRESHOLDS
                         + tuple(0xFFFF - t for t in LUMA_THRESHOLDS))
    case.next_section()
    for job in range(4):
        case.commit(job, SHIFT_ONE)
        case.job(job, job, (job + 1) % 4)
    for tile in range(1, 17):
        turn, place = divmod(tile, 4)
        luma = LUMA_THRESHOLDS[place]
        grad = GRAD_THRESHOLDS[place]
        if turn % 2:
            luma, grad = 0xFFFF - luma, 0xFFFF - grad
        job = (place + turn) % 4
        if tile > 1:
            case.next_section()
        case.write(ccm.REG_TEXTURE_THR, BOUNDARY_TEXTURE)
        case.write(ccm.REG_MIN_VALID, MIN_VALIDS[turn % 4])
        case.write(ccm.REG_CORR_THR_LUMA, luma)
        case.write(ccm.REG_CORR_THR_GRAD, grad)
        fail_luma, fail_grad = flag_counts(case, pair, job)
        # limits on the count alternate between exactly met and one above
        extra = turn % 2
        case.write(ccm.REG_FLAG_LIMITS, (fail_luma + extra) | ((fail_grad + extra) << 8))
        case.job_tile(pair, job, (job + 1) % 4)
        # the snapshot still holds the tile before
        for addr in (ccm.REG_LAST_WARP_SIG, ccm.REG_LAST_KEPT_MASK,
                     ccm.REG_LAST_LUMA_MASK, ccm.REG_LAST_GRAD_MASK):
            case.read(addr)
        case.read(ccm.REG_LAST_RECORD)
        case.read(ccm.REG_LAST_KEPT_MASK)
        case.read(ccm.REG_LAST_LUMA_MASK)
        case.read(ccm.REG_LAST_GRAD_MASK)

    # coordinates next to rounding ties on both sides, in both lanes
    rng = random.Random(11)
    for classes in ((False, True, False), (True, False, True)):
        tie, _ = tie_pair(pool, rng, classes)
        case.next_section()
        case.commit(0, tie.homography)
        case.job_tile(tie, 0, 1)
        case.read(ccm.REG_LAST_RECORD)
        case.read(ccm.REG_LAST_WARP_SIG)
    case.read(ccm.REG_RECORDS)

    # one short block, first or last, at MIN_VALID and one below it
    for pair, homography in ((coverage.first, FIRST_SHORT), (coverage.last, LAST_SHORT)):
        for min_valid in (SHORT_VALID, SHORT_VALID + 1):
            case.next_section()
            case.write(ccm.REG_TEXTURE_THR, 0x00010000)
            case.write(ccm.REG_MIN_VALID, min_valid)
            case.commit(0, homography)
            case.job_tile(pair, 0, 1)
            case.read(ccm.REG_LAST_RECORD)

    # MIN_VALID at its maximum, where every block is short, and at 0 and 1
    # with blocks that hold no valid pixel
    empty = CLAMP_SETS[0][0]
    for min_valid, homography, pair in ((127, WORKLOAD_H[0], pairs[0][0]),
                                        (0, empty, pairs[0][1]), (1, empty, pairs[0][1])):
        case.next_section()
        case.write(ccm.REG_MIN_VALID, min_valid)
        case.commit(0, homography)
        case.job_tile(pair, 0, 1)
        case.read(ccm.REG_LAST_RECORD)

    # short and full tiles back to back
    case.next_section()
    case.write(ccm.REG_MIN_VALID, SHORT_VALID + 1)
    for job, homography in enumerate((LAST_SHORT, FIRST_SHORT, WORKLOAD_H[2], WORKLOAD_H[3])):
        case.commit(job, homography)
    tiles = (coverage.last, coverage.first, pairs[2][0], pairs[3][0])
    for job in (0, 2, 1, 3, 2, 1, 0, 3):
        case.job_tile(tiles[job], job, (job + 1) % 4)
    case.read(ccm.REG_LAST_RECORD)
    case.read(ccm.REG_RECORDS)
    return case


# ----- exact-boundary blocks -------------------------------------------

SHIFT_ONE = Homography(1, 0, -1, 0, 1, -1)
LUMA_THRESHOLDS = (0x5A3C, 0xC3A5, 0x96E1, 0x3B8D)
GRAD_THRESHOLDS = (0x6D2B, 0xA4C6, 0x3E97, 0xD158)
MIN_VALIDS = (56, 57, 52, 66)
BOUNDARY_TEXTURE = 1 << 23
RATIO_ONE = 1 << 16


def four_squares(total, limit):
    for a in range(min(math.isqrt(total), limit), -1, -1):
        for b in range(min(math.isqrt(total - a * a), a), -1, -1):
            rest = total - a * a - b * b
            for c in range(min(math.isqrt(rest), b), -1, -1):
                d = math.isqrt(rest - c * c)
                if d * d == rest - c * c and d <= c:
                    return [a, b, c, d]
    return None


def squares(total, count, rng, limit=120):
    """count integers up to limit whose squares sum to total."""
    while True:
        mean = math.isqrt(total // count)
        values = [max(0, mean - rng.randrange(0, mean // 2 + 2)) for _ in range(count - 4)]
        rest = total - sum(v * v for v in values)
        if rest < 0:
            continue
        last = four_squares(rest, limit)
        if last is not None:
            values += last
            rng.shuffle(values)
            return values


def ratio_block(rng, numerator):
    """8 x 8 luma of both views with cov^2 / (va vb) = numerator / 2^16 exactly.

    The check view is the warped view plus a part orthogonal to it, each part
    built from +x, -x pixel pairs, so cov = va = 2^7 sum(x^2) and vb = 2^23."""
    places = list(range(64))
    rng.shuffle(places)
    warped = [128] * 64
    check = [128] * 64
    for values, first in ((squares(numerator, 16, rng), 0),
                          (squares(RATIO_ONE - numerator, 16, rng), 32)):
        for pair, x in enumerate(values):
            plus, minus = places[first + 2 * pair], places[first + 2 * pair + 1]
            check[plus] += x
            check[minus] -= x
            if first == 0:
                warped[plus] += x
                warped[minus] -= x
    return warped, check


def boundary_pair(pool, rng, thresholds):
    """Source and check tile whose interior blocks sit exactly on the luma
    test's boundary for each threshold and one below it. The source is the
    check tile's frame moved by one pixel, so column 0 and row 0 are invalid
    and edge blocks hold 56 or 49 valid pixels."""
    scene = Scene(rng)
    window = [[scene.value(x, y) for x in range(ccm.SRC_WIDTH)]
              for y in range(ccm.SRC_HEIGHT)]
    warped = [[window[max(v - 1, 0)][max(u - 1, 0)] for u in range(ccm.CHK_WIDTH)]
              for v in range(ccm.CHK_HEIGHT)]
    check = [[min(max(warped[v][u] + rng.randrange(-6, 7), 0), 255)
              for u in range(ccm.CHK_WIDTH)] for v in range(ccm.CHK_HEIGHT)]

    interior = [k for k in range(32) if k >= 8 and k % 8]
    rng.shuffle(interior)
    plans = {}
    for index, threshold in enumerate(thresholds):
        plans[interior[2 * index]] = threshold
        plans[interior[2 * index + 1]] = threshold - 1
    contrast = [k for k in range(32) if k < 8 or k % 8 == 0] + interior[2 * len(thresholds):][:2]

    for k in range(32):
        if k in plans:
            block_a, block_b = ratio_block(rng, plans[k])
        elif k in contrast:
            block_a = [rng.randrange(256) for _ in range(64)]
            block_b = block_a
        else:
            continue
        for index in range(64):
            u = 8 * (k % 8) + index % 8
            v = 8 * (k // 8) + index // 8
            warped[v][u] = block_a[index]
            check[v][u] = block_b[index]
            if u and v:
                window[v - 1][u - 1] = block_a[index]

    result = ccm.warp(SHIFT_ONE.raw(), window)
    sums = ccm.block_sums(result, check)
    for k, numerator in plans.items():
        s = sums[k]
        va, vb, cov = ccm.moments(s.n, s.saa, s.sa, s.sbb, s.sb, s.sab)
        assert s.n == 64 and vb == BOUNDARY_TEXTURE
        assert cov * cov * RATIO_ONE == numerator * va * vb, k
    assert [s.n for s in sums[:2]] == [49, 56]

    pair = Pair.__new__(Pair)
    pair.homography = SHIFT_ONE
    pair.window = pool.add(ccm.beats_from_window(window))
    pair.check = pool.add(ccm.beats_from_window(check))
    return pair


def flag_counts(case, pair, job):
    shadow = copy.deepcopy(case.model)
    case.source(pair, job, model=shadow)
    case.check(pair, (job + 1) % 4, frame=True, model=shadow)
    word = shadow.take_records()[-1].word
    return (word >> 10) & 63, (word >> 4) & 63


# ----- rounding ties ---------------------------------------------------

TIE_PIXELS = ((20, 12), (20, 13), (21, 12))


def tie_distance(value, r1, shift):
    """Distance of the rounding in 5.4 from its tie: (at, below)."""
    rest = (((value * r1) << shift) + (1 << 27)) & ((1 << 28) - 1)
    return rest, (1 << 28) - rest if rest else 1 << 28


def tie_candidates(low, high, r1, shift, below):
    step = r1 << shift
    first = ((low * step + (1 << 27)) >> 28) + 1
    last = ((high * step + (1 << 27)) >> 28) + 1
    best = None
    for k in range(first, last + 1):
        value = -(-((k << 28) - (1 << 27)) // step)
        if below:
            value -= 1
        if not low <= value <= high:
            continue
        distance = tie_distance(value, r1, shift)[int(below)]
        if best is None or distance < best[0]:
            best = (distance, value)
    return best


def tie_axis(r1, shift, centre, classes):
    """Coefficients (step in u, step in v, offset) that put the three tie
    pixels on the given sides of their rounding ties."""
    unit = 1 << 16
    first = tie_candidates(centre - 4 * unit, centre + 4 * unit, r1, shift, classes[0])
    if first is None:
        return None
    down = tie_candidates(first[1] - unit // 2, first[1] + unit // 2, r1, shift, classes[1])
    right = tie_candidates(first[1] + unit // 2, first[1] + 5 * unit // 2, r1, shift,
                           classes[2])
    if down is None or right is None:
        return None
    step_u = right[1] - first[1]
    step_v = down[1] - first[1]
    u, v = TIE_PIXELS[0]
    offset = first[1] - step_u * u - step_v * v
    return max(first[0], down[0], right[0]), (step_u, step_v, offset)


def tie_homography(rng, classes):
    best = None
    for _ in range(5000):
        h8 = rng.randrange(1 << 23, 3 << 23)
        r1, shift = ccm.reciprocal(h8)
        x_axis = tie_axis(r1, shift, 40 * h8 >> 8, classes)
        y_axis = tie_axis(r1, shift, 20 * h8 >> 8, classes)
        if x_axis is None or y_axis is None:
            continue
        score = max(x_axis[0], y_axis[0])
        if best is None or score < best[0]:
            best = (score, x_axis[1] + y_axis[1] + (0, 0, h8))
    return best


def tie_pair(pool, rng, classes):
    """Source window with contrast at the tie pixels' footprints, so a
    coordinate one step off changes the warped pixel."""
    score, values = tie_homography(rng, classes)
    raw = ccm.raw_coefficients(values)
    h = ccm.coefficients(raw)
    scene = Scene(rng)
    window = [[scene.value(x, y) for x in range(ccm.SRC_WIDTH)]
              for y in range(ccm.SRC_HEIGHT)]
    coords = [ccm.map_pixel(h, u, v) for u, v in TIE_PIXELS]
    moves = []
    for c, below in zip(coords, classes):
        assert not c.invalid
        step = 1 if below else -1
        for x16, y16 in ((c.x16 + step, c.y16), (c.x16, c.y16 + step)):
            moves.append((c, ccm.Coord(x16 >> 4, y16 >> 4, x16 & 15, y16 & 15, False)))
    while True:
        for c in coords:
            for y in range(c.y0 - 1, c.y0 + 3):
                for x in range(c.x0 - 1, c.x0 + 3):
                    window[y][x] = rng.choice((0, 255))
        if all(ccm.interpolate(window, moved) != ccm.interpolate(window, c)
               for c, moved in moves):
            break
    warped = ccm.warp(raw, window)
    check = [[pixel for _, pixel in row] for row in warped]
    pair = Pair.__new__(Pair)
    pair.homography = raw
    pair.window = pool.add(ccm.beats_from_window(window))
    pair.check = pool.add(ccm.beats_from_window(check))
    return pair, score


def register_addresses():
    addrs = [ccm.REG_ID, ccm.REG_PROTO_ERRORS, ccm.REG_RECORDS, ccm.REG_MIN_VALID,
             ccm.REG_TEXTURE_THR, ccm.REG_CORR_THR_LUMA, ccm.REG_CORR_THR_GRAD,
             ccm.REG_FLAG_LIMITS, ccm.REG_FROZEN_LIMIT]
    for job in range(4):
        addrs.append(ccm.reg_job_cfg(job))
        addrs.extend(ccm.reg_h(job, index) for index in range(9))
        addrs.append(ccm.reg_commit(job))
    for camera in range(4):
        addrs.extend((ccm.reg_frame_sig(camera), ccm.reg_frozen_count(camera)))
    addrs.extend((ccm.REG_LAST_RECORD, ccm.REG_LAST_WARP_SIG, ccm.REG_LAST_KEPT_MASK,
                  ccm.REG_LAST_LUMA_MASK, ccm.REG_LAST_GRAD_MASK))
    return addrs


UNMAPPED = (0x000C, 0x0028, 0x0030, 0x00FC, 0x012C, 0x013C, 0x01EC, 0x0208,
            0x020C, 0x0240, 0x02FC, 0x0314, 0x0400, 0x1000, 0x8000, 0xFFFC)


def run_regmap(pool):
    case = Case("regmap", pool)
    addrs = register_addresses()
    for addr in addrs + list(UNMAPPED):
        case.read(addr)
    for pattern in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0x00000000):
        case.next_section()
        for addr in addrs + list(UNMAPPED):
            case.write(addr, pattern)
        for addr in addrs + list(UNMAPPED):
            case.read(addr)
    case.next_section()
    case.write(ccm.REG_MIN_VALID | 3, 0x55)
    case.write(ccm.reg_h(2, 4) | 1, 0x12345)
    case.commit(2, (1, 2, 3, 4, 5, 6, 7, 8, 9))
    for addr in (ccm.REG_MIN_VALID, ccm.REG_MIN_VALID | 2, ccm.reg_h(2, 4), ccm.reg_h(2, 8),
                 ccm.reg_commit(2), ccm.REG_ID | 1):
        case.read(addr)
    return case


# ----- main ------------------------------------------------------------

def main():
    os.makedirs(OUT_DIR, exist_ok=True)
    rng = random.Random(20240611)
    pool = Pool()
    pairs = [[Pair(pool, rng, WORKLOAD_H[job]) for _ in range(2)] for job in range(4)]
    rotated = [Pair(pool, rng, centred(1.0, angle)) for angle in ROTATIONS]
    alternate = Pair(pool, rng, ALTERNATE_ROWS)
    coverage = CoveragePairs(pool, random.Random(17))

    cases = [
        run_workload(pool, pairs),
        run_core_reset(pool, pairs, coverage),
        run_cfg_reset(pool, pairs, coverage),
        run_resets(pool, pairs),
        run_protocol(pool, pairs, coverage),
        run_backpressure(pool, pairs, rotated[2:3], coverage),
        run_clamp(pool, pairs, random.Random(13)),
        run_lanes(pool, rotated, alternate),
        run_frozen(pool, pairs),
        run_commit(pool, pairs, coverage),
        run_known(pool, pairs, coverage),
        run_regmap(pool),
    ]
    for case in cases:
        case.write_files(OUT_DIR)

    rule = "// " + "=" * 69
    with open(os.path.join(OUT_DIR, "pool.hex"), "w") as handle:
        handle.write("\n".join([rule, "// pool.hex",
                                "// pixel beats of every run, generated by " + GENERATOR,
                                rule] + ["%016X" % word for word in pool.words]) + "\n")
    for case in cases:
        records = len(case.expect)
        kept = [(r.word >> 16) & 63 for _, r, _ in case.expect if r.completed]
        luma = [(r.word >> 10) & 63 for _, r, _ in case.expect if r.completed]
        short = sum(1 for _, r, _ in case.expect if r.word & 4)
        print("%-13s tiles %3d  records %3d  short %2d  kept %s  luma fails %s" % (
            case.name, len(case.tiles), records, short, kept[:8], luma[:8]))
    print("pool words", len(pool.words))
    clamp = next(case for case in cases if case.name == "clamp")
    print("clamp: seed table bits reached %d of %d, floor-edge tiles %d" % (
        clamp.seed_faults + (clamp.edge_tiles,)))


if __name__ == "__main__":
    main()
