#!/usr/bin/env python3
import argparse
import dataclasses
import functools
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import hmc_model as hm  # noqa: E402

LANES = 3
WIDTH = 16 * LANES
HEIGHT = 32
TILE_BEATS = hm.FRAMES * hm.BEATS
NO_PAD = 2047

RATIO1 = 0x600
RATIO2 = 0x500
VSCALE = 0x0C00
PASTE = 4800.0           # nominal paste height, counts of 1/16384 of a frequency-2 period
PASTE_FACTOR = {"good": 1.0, "low": 0.55, "high": 1.5, "none": 0.0}
OUTCOME = {"good": "pass", "low": "below", "high": "above", "none": "below"}

PROFILES = {"nominal": hm.NOMINAL, "fast": hm.FAST, "slow": hm.SLOW}

PASS_BIT, BELOW_BIT = 1 << 9, 1 << 10

# Bench flags above a stream word's beat
ALIGN, ODD_CYCLE, SINK_READY = 1 << 105, 1 << 106, 1 << 107


# BOARD

@dataclasses.dataclass
class Pad:
    record: int
    x: int
    y: int
    columns: int
    rows: int
    kind: str = "good"
    paste: float = 0.0

    def contains(self, xs, ys):
        return ((xs >= self.x) & (xs < self.x + self.columns)
                & (ys >= self.y) & (ys < self.y + self.rows))

    def edge(self, xs, ys):
        return self.contains(xs, ys) & ((xs == self.x) | (xs == self.x + self.columns - 1)
                                         | (ys == self.y) | (ys == self.y + self.rows - 1))

    def shape_sum(self):
        """Pixel count with the edge pixels at 0.8, as the deposit is rendered."""
        inner = max(self.columns - 2, 0) * max(self.rows - 2, 0)
        return inner + 0.8 * (self.columns * self.rows - inner)


@dataclasses.dataclass
class Part:
    x: int
    y: int
    columns: int
    rows: int
    rise: float


class Board:
    """Warped board with paste deposits, in field pixels and height counts."""

    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.planes = {}
        self.pads = []
        self.parts = []

    def region(self, region, centre, slope_x, slope_y, centre_x, centre_y):
        self.planes[region] = (centre, slope_x, slope_y, centre_x, centre_y)

    def height(self, region, xs, ys):
        centre, slope_x, slope_y, centre_x, centre_y = self.planes[region]
        return centre + slope_x * (xs - centre_x) + slope_y * (ys - centre_y)

    def pad(self, record, x, y, columns, rows, kind="good"):
        factor = PASTE_FACTOR[kind]
        if kind == "good":
            factor *= self.rng.uniform(0.94, 1.06)
        pad = Pad(record, x, y, columns, rows, kind, PASTE * factor)
        self.pads.append(pad)
        return pad

    def scatter(self, origin_x, origin_y, records, kinds=None, part=False, slots=None):
        """Pads in a grid of 4 x 2 slots, one a slot, with bare board between."""
        slots = slots or [(column, row) for row in range(2) for column in range(4)]
        slots = [slots[index] for index in self.rng.permutation(len(slots))]
        placed = []
        for number, record in enumerate(records):
            column, row = slots[number]
            columns = int(self.rng.integers(4, 9))
            rows = int(self.rng.integers(4, 11))
            x = origin_x + 12 * column + int(self.rng.integers(2, 11 - columns))
            y = origin_y + 16 * row + int(self.rng.integers(2, 15 - rows))
            kind = kinds[number] if kinds else "good"
            placed.append(self.pad(record, x, y, columns, rows, kind))
        if part:
            column, row = slots[len(records)]
            self.parts.append(Part(origin_x + 12 * column + 2, origin_y + 16 * row + 3, 8, 10,
                                   20000.0))
        return placed

    def nominal_volume(self, pad, vscale):
        return pad.shape_sum() * PASTE * vscale / 4096

    def design_volume(self, pad, vscale):
        return pad.shape_sum() * pad.paste * vscale / 4096


def limits(board, pad, vscale):
    nominal = board.nominal_volume(pad, vscale)
    return int(nominal * 0.8), int(nominal * 1.25)


# TILES

def header(origin_x, origin_y, region, last):
    return 1 | origin_x << 1 | origin_y << 13 | region << 25 | int(last) << 31


def render(board, origin_x, origin_y, region, ratio1, ratio2, sideband="same"):
    """The twelve frames of one tile as pixel words, shape (12, 32, 16 x LANES)."""
    rng = board.rng
    rows, columns = np.mgrid[0:HEIGHT, 0:WIDTH]
    xs, ys = columns + origin_x, rows + origin_y
    shape = xs.shape

    height = board.height(region, xs, ys) + rng.normal(0.0, 25.0, shape)
    pad_id = np.full(shape, NO_PAD)
    bare = np.ones(shape, dtype=bool)
    albedo = rng.normal(2000.0, 40.0, shape)
    for pad in board.pads:
        inside = pad.contains(xs, ys)
        if not inside.any():
            continue
        ring = ((xs >= pad.x - 1) & (xs <= pad.x + pad.columns) & (ys >= pad.y - 1)
                & (ys <= pad.y + pad.rows))
        bare &= ~ring
        pad_id[inside] = pad.record
        height += np.where(inside, pad.paste * np.where(pad.edge(xs, ys), 0.8, 1.0), 0.0)
        albedo[inside] += 250.0
    for part in board.parts:
        inside = ((xs >= part.x) & (xs < part.x + part.columns) & (ys >= part.y)
                  & (ys < part.y + part.rows))
        bare &= ~inside
        height += np.where(inside, part.rise, 0.0)
        albedo[inside] -= 600.0

    turns2 = height / 16384.0
    turns1 = turns2 / (ratio2 / 256.0)
    turns0 = turns1 / (ratio1 / 256.0)
    amplitude = rng.normal(1500.0, 40.0, shape)
    words = np.zeros((hm.FRAMES,) + shape, dtype=np.int64)
    for frame in range(hm.FRAMES):
        turns = (turns0, turns1, turns2)[frame // 4]
        angle = 2 * np.pi * turns - (frame % 4) * np.pi / 2
        intensity = albedo + amplitude * np.cos(angle) + rng.normal(0.0, 2.5, shape)
        words[frame] = np.clip(np.rint(intensity), 0, 4095).astype(np.int64)
        if frame == hm.FRAMES - 1 or sideband == "same":
            words[frame] |= pad_id << 12 | bare.astype(np.int64) << 23
        else:
            words[frame] |= rng.integers(0, 4096, shape) << 12
    return words


def pack(words, tuser_first, sideband_tuser, rng):
    """Beats (tdata, tuser, tlast) of a tile from its pixel words."""
    lanes = words.reshape(hm.FRAMES, hm.BEATS, LANES)
    beats = []
    for frame in range(hm.FRAMES):
        for beat in range(hm.BEATS):
            tdata = 0
            for lane in range(LANES):
                tdata |= int(lanes[frame, beat, lane]) << (24 * lane)
            if frame == 0 and beat == 0:
                tuser = tuser_first
            elif sideband_tuser == "header":
                tuser = tuser_first & ~1
            elif sideband_tuser == "random":
                tuser = int(rng.integers(0, 1 << 31)) << 1
            else:
                tuser = 0
            beats.append((tdata, tuser, beat == hm.BEATS - 1))
    return beats


@functools.lru_cache(maxsize=None)
def phase_table():
    """One (C, S) pair for every 14-bit phase, from the CORDIC of the model on a ring of pairs."""
    cs, ss = np.mgrid[-1700:1701, -1700:1701]
    ring = (cs * cs + ss * ss >= 1300 * 1300) & (cs * cs + ss * ss <= 1700 * 1700)
    cs, ss = cs[ring].astype(np.int64), ss[ring].astype(np.int64)
    flip = cs < 0
    x = np.where(flip, -cs, cs) << 4
    y = np.where(flip, -ss, ss) << 4
    z = np.where(flip, 32768, 0)
    for i, angle in enumerate(hm.CORDIC_ANGLES):
        up = y >= 0
        x, y, z = (np.where(up, x + (y >> i), x - (y >> i)), np.where(up, y - (x >> i), y + (x >> i)),
                   np.where(up, z + angle, z - angle))
        x = ((x + (1 << 19)) & 0xFFFFF) - (1 << 19)
        y = ((y + (1 << 19)) & 0xFFFFF) - (1 << 19)
        z &= 0xFFFF
    phases = ((z + 2) >> 2) & 0x3FFF
    table = {}
    for c, s, phase in zip(cs.tolist(), ss.tolist(), phases.tolist()):
        table.setdefault(phase, (c, s))
    if len(table) != 16384:
        raise ValueError("the ring misses %d phases" % (16384 - len(table)))
    return table


def edge_tile(origin_x, origin_y, region, last, records, ratio1, ratio2, rng):
    """Pixels whose unwrap orders k1 or k2 sit at a rounding edge, all in eight pads.

    A third of the pixels put t1 - phi1 + 8192 one below a multiple of 16384 with phi1 odd, the
    rest put t2 - phi2 + 8192 within 256 of a multiple of 16384.
    """
    table = phase_table()
    words = np.zeros((hm.FRAMES, HEIGHT, WIDTH), dtype=np.int64)
    for row in range(HEIGHT):
        for column in range(WIDTH):
            phi0 = int(rng.integers(0, 16384))
            order1_edge = rng.random() < 1 / 3
            if order1_edge:
                phi1 = ((ratio1 * phi0 + 128 >> 8) + 8193) % 16384
                while not phi1 & 1:
                    phi0 = (phi0 + 1) % 16384
                    phi1 = ((ratio1 * phi0 + 128 >> 8) + 8193) % 16384
                phi2 = int(rng.integers(0, 16384))
            else:
                phi1 = int(rng.integers(0, 16384))
                k1 = ((ratio1 * phi0 + 128 >> 8) - phi1 + 8192) >> 14
                t2 = (ratio2 * (phi1 + 16384 * k1) + 128) >> 8
                phi2 = (t2 + 8192 + int(rng.integers(-256, 256))) % 16384

            pad = records[(row // 16) * 4 + column // 12]
            for frequency, phase in enumerate((phi0, phi1, phi2)):
                c, s = table[phase]
                first = 2048 + (c + 1) // 2
                second = 2048 + (s + 1) // 2
                for step, intensity in enumerate((first, second, first - c, second - s)):
                    words[4 * frequency + step, row, column] = intensity | pad << 12
    return pack(words, header(origin_x, origin_y, region, last), "header", rng)


def sunken_tile(board, origin_x, origin_y, region, last, ratio1, ratio2):
    """A tile whose heights lie below zero, from phases that unwrap with k1 = -1.

    phi0 is held at 0, so Phi1 = z / ratio2 must stay above -8192 and z above -40960 at the
    default ratios.
    """
    table = phase_table()
    rng = board.rng
    rows, columns = np.mgrid[0:HEIGHT, 0:WIDTH]
    xs, ys = columns + origin_x, rows + origin_y
    height = board.height(region, xs, ys) + rng.normal(0.0, 25.0, xs.shape)
    pad_id = np.full(xs.shape, NO_PAD)
    bare = np.ones(xs.shape, dtype=bool)
    for pad in board.pads:
        inside = pad.contains(xs, ys)
        bare &= ~((xs >= pad.x - 1) & (xs <= pad.x + pad.columns) & (ys >= pad.y - 1)
                  & (ys <= pad.y + pad.rows))
        pad_id[inside] = pad.record
        height += np.where(inside, pad.paste * np.where(pad.edge(xs, ys), 0.8, 1.0), 0.0)

    words = np.zeros((hm.FRAMES, HEIGHT, WIDTH), dtype=np.int64)
    for row in range(HEIGHT):
        for column in range(WIDTH):
            z = int(round(height[row, column]))
            phi1 = int(round(z * 256 / ratio2)) + 16384
            phi2 = z % 16384
            if not 8192 < phi1 < 16384 or hm.unwrap(0, phi1, phi2, ratio1, ratio2) != z:
                raise ValueError("height %d does not unwrap below zero" % z)
            for frequency, phase in enumerate((0, phi1, phi2)):
                c, s = table[phase]
                first = 2048 + (c + 1) // 2
                second = 2048 + (s + 1) // 2
                for step, intensity in enumerate((first, second, first - c, second - s)):
                    words[4 * frequency + step, row, column] = intensity
            words[hm.FRAMES - 1, row, column] |= (int(pad_id[row, column]) << 12
                                                  | int(bare[row, column]) << 23)
    return pack(words, header(origin_x, origin_y, region, last), "header", rng)


# CASES

class Case:
    def __init__(self, name, board=None):
        self.name = name
        self.board = board
        self.beats = []
        self.ops = []
        self.intent = []         # per closed field: record to pass, below or above
        self.unchecked = set()   # fields left out of the intent check
        self.allow_alt = False
        self.racing = set()      # records whose verdict may race a host write
        self.flags = {}          # beat index to bench flags
        self.ratio1 = RATIO1
        self.ratio2 = RATIO2
        self.vscale = VSCALE

    @property
    def at(self):
        return len(self.beats)

    # stream

    def tile(self, origin_x, origin_y, region, last, sideband="same", tuser="header",
             ratios=None):
        ratio1, ratio2 = ratios or (self.ratio1, self.ratio2)
        words = render(self.board, origin_x, origin_y, region, ratio1, ratio2, sideband)
        return pack(words, header(origin_x, origin_y, region, last), tuser, self.board.rng)

    def add(self, beats):
        start = self.at
        self.beats.extend(beats)
        return start

    def field(self, expected):
        self.intent.append(dict(expected))

    def align(self, beat, odd):
        self.flags[beat] = self.flags.get(beat, 0) | ALIGN | (ODD_CYCLE if odd else 0)

    def sink_ready(self, first, last):
        for beat in range(first, last + 1):
            self.flags[beat] = self.flags.get(beat, 0) | SINK_READY

    # host operations

    def op(self, kind, at, address=0, data=0, strobe=0xF):
        if self.ops and self.ops[-1].kind != hm.KIND_FINAL_READ:
            at = max(at, self.ops[-1].at_beat)
        self.ops.append(hm.Op(kind, at, address, data, strobe))

    def write(self, at, address, data):
        self.op(hm.KIND_WRITE, at, address, data)

    def read(self, at, address):
        self.op(hm.KIND_READ, at, address)

    def final(self, address):
        self.op(hm.KIND_FINAL_READ, 0, address)

    def write_error(self, at, address, data, strobe=0xF):
        self.op(hm.KIND_WRITE_ERROR, at, address, data, strobe)

    def wait(self, at, fields, more=0):
        self.op(hm.KIND_WAIT_VERDICTS, at, 0, ("fields", fields, more))

    def entry(self, at, record, vmin, vmax, enable=True):
        self.write(at, hm.REF_BASE + 8 * record, vmin)
        self.write(at, hm.REF_BASE + 8 * record + 4, vmax | int(enable) << 31)

    def pad_entries(self, at, pads, vscale=None):
        for pad in sorted(pads, key=lambda pad: pad.record):
            vmin, vmax = limits(self.board, pad, vscale or self.vscale)
            self.entry(at, pad.record, vmin, vmax)

    def setup(self, at, pads, absent=()):
        self.write(at, hm.ADDR_RATIO1, self.ratio1)
        self.write(at, hm.ADDR_RATIO2, self.ratio2)
        self.write(at, hm.ADDR_VSCALE, self.vscale)
        self.write(at, hm.ADDR_IRQ_ENABLE, 0xF)
        self.read(at, hm.ADDR_ID)
        self.read(at, hm.ADDR_RATIO1)
        self.pad_entries(at, pads)
        for record, vmin, vmax in absent:
            self.entry(at, record, vmin, vmax)
        self.write(at, hm.ADDR_CTRL, 1)

    def finals(self, records=()):
        for address in (hm.ADDR_FIELDS, hm.ADDR_DROPS, hm.ADDR_FRAME_ERRORS,
                        hm.ADDR_IRQ_STATUS, hm.ADDR_CTRL):
            self.final(address)
        for record in records:
            self.final(hm.REF_BASE + 8 * record)
            self.final(hm.REF_BASE + 8 * record + 4)


def expect(pads, absent=()):
    outcome = {pad.record: OUTCOME[pad.kind] for pad in pads}
    outcome.update({record: "below" for record in absent})
    return outcome


def standard_regions(board, regions):
    """A gently warped board: one tilt, and each region a little off it."""
    rng = board.rng
    slope_x, slope_y = rng.uniform(-6, 6), rng.uniform(-6, 6)
    for region in regions:
        board.region(region, 200000.0 + rng.uniform(-300, 300), slope_x + rng.uniform(-0.5, 0.5),
                     slope_y + rng.uniform(-0.5, 0.5), 2048.0, 2048.0)


def case_normal(name="normal", timed_irq=True):
    board = Board(101)
    case = Case(name, board)
    standard_regions(board, (17, 21, 22))
    all_slots = [(column, row) for row in range(2) for column in range(4)]

    first = board.scatter(1536, 1024, [3, 4, 5, 17, 18, 40, 41],
                          ["good", "good", "low", "good", "high", "good", "none"], part=True)
    first += board.scatter(1584, 1024, [60, 61, 62, 63, 64, 65, 66, 67],
                           ["good", "good", "good", "high", "good", "good", "low", "good"])
    second = board.scatter(1536, 1056, [120, 121, 122, 123, 124, 125, 126],
                           ["good", "low", "good", "good", "good", "good", "high"],
                           slots=[slot for slot in all_slots if slot != (3, 0)])
    second.append(board.pad(127, 1579, 1062, 8, 6))
    second += board.scatter(1584, 1056, [200, 201, 202, 203, 204, 205, 206],
                            ["good", "good", "none", "good", "good", "low", "good"],
                            slots=[slot for slot in all_slots if slot != (0, 0)])

    case.setup(0, first, absent=[(300, 50000, 90000)])
    case.add(case.tile(1536, 1024, 17, False))
    close = case.add(case.tile(1584, 1024, 17, True)) + TILE_BEATS
    case.field(expect(first, absent=[300]))

    # free window: the next tile's frame 11 waits for the solver, so this is after it
    free = close + 6000
    case.read(free, hm.ADDR_STATUS)
    case.wait(free, 1)
    if timed_irq:
        case.read(free, hm.ADDR_IRQ_STATUS)
        case.write(free, hm.ADDR_IRQ_STATUS, 0xF)
        case.read(free, hm.ADDR_IRQ_STATUS)
    for pad in first:
        case.entry(free, pad.record, 0, 0, enable=False)
    case.entry(free, 300, 0, 0, enable=False)
    case.pad_entries(free, second)
    case.read(free, hm.REF_BASE + 8 * 127 + 4)

    case.add(case.tile(1536, 1056, 21, False))
    case.add(case.tile(1584, 1056, 22, True))
    case.field(expect(second))
    case.finals(records=(3, 127))
    return case


def case_backpressure():
    return case_normal("backpressure", timed_irq=False)


def case_back2back():
    board = Board(202)
    case = Case("back2back", board)
    board.region(2, 180000.0, 4.0, -3.0, 800.0, 400.0)
    board.region(33, 186000.0, -5.0, 2.0, 800.0, 400.0)
    pads = board.scatter(768, 384, [8, 9, 10, 11, 12, 13, 14])
    pads += board.scatter(816, 384, [20, 21, 22, 23, 24, 25, 26])
    case.setup(0, pads)

    kinds = [None, {9: "low", 23: "high"}, {12: "none"}]
    for number, changes in enumerate(kinds):
        for pad in pads:
            kind = (changes or {}).get(pad.record, "good")
            factor = PASTE_FACTOR[kind] * (board.rng.uniform(0.94, 1.06) if kind == "good" else 1)
            pad.kind, pad.paste = kind, PASTE * factor
        case.add(case.tile(768, 384, 2, False, sideband="random", tuser="random"))
        case.add(case.tile(816, 384, 33, True, sideband="random", tuser="random"))
        case.field(expect(pads))
    case.finals(records=(8, 26))
    return case


def case_virus():
    case = Case("virus", Board(303))
    rng = case.board.rng
    case.ratio1 = case.ratio2 = 0xFFF
    case.vscale = 0xFFFF
    pads = [0x000, 0x1FF, 0x0F0, 0x10F, 0x155, 0x0AA, 0x133, 0x0CC]
    extra = [0x001, 0x0FF, 0x100, 0x1FE, 0x055, 0x1AA, 0x0C3, 0x13C]

    case.write(0, hm.ADDR_RATIO1, case.ratio1)
    case.write(0, hm.ADDR_RATIO2, case.ratio2)
    case.write(0, hm.ADDR_VSCALE, case.vscale)
    case.write(0, hm.ADDR_IRQ_ENABLE, 0xF)
    for number, record in enumerate(sorted(pads + extra)):
        vmin = int(rng.integers(0, 1 << 30)) if number % 2 else 0
        case.entry(0, record, vmin, 0x7FFFFFFF if number % 3 else 0x15555555)
    case.write(0, hm.ADDR_CTRL, 1)

    # the last two tiles saturate the volumes of half the pads, high then low
    high = (0xFFF, 0x7FB, 0x000, 0x803)
    low = tuple(value ^ 0xFFF for value in high)
    tiles = [(0, 0, 47, None), (4096 - WIDTH, 4064, 0, None), (0xAA8 - 8, 0x555, 42, high),
             (0x550, 0xAA0, 21, low)]
    for number, (origin_x, origin_y, region, pattern) in enumerate(tiles):
        start = case.add(virus_tile(origin_x, origin_y, region, pads, rng, pattern))
        case.field({})
        case.unchecked.add(len(case.intent) - 1)

        # The free window of the previous field runs from the end of its pad
        # phase (5,024 cycles after its close in the slow profile) to this
        # field's close, so these land in that window in every profile.
        if number:
            free = start + 5100
            case.read(free, hm.ADDR_STATUS)
            case.entry(free, pads[number], int(rng.integers(0, 1 << 20)), int(rng.integers(1 << 20, 1 << 31)))
            case.entry(free, 0x1F0 + number, 0, 0x7FFFFFFF)
            case.entry(free, extra[number], 0, 0, enable=False)
            case.read(free, hm.REF_BASE + 8 * pads[number] + 4)
            case.read(free, hm.REF_BASE + 8 * extra[number])
    case.finals(records=(0x000, 0x1FF))
    return case


def virus_tile(origin_x, origin_y, region, pads, rng, pattern=None):
    """Every input bit toggles on every beat, and every pixel names a pad.

    With a pattern, the four steps of every frequency are fixed so that the pad
    pixels sit far off the bare-board plane and the volumes saturate.
    """
    first = header(origin_x, origin_y, region, True)
    beats = []
    for frame in range(hm.FRAMES):
        if pattern is None:
            seeds = rng.integers(0, 4096, (HEIGHT, LANES))
        else:
            seeds = np.full((HEIGHT, LANES), pattern[frame % 4])
        for beat in range(hm.BEATS):
            tdata = 0
            for lane in range(LANES):
                value = int(seeds[beat // 16, lane])
                if (beat + lane) & 1:
                    value ^= 0xFFF
                pad = pads[(LANES * beat + lane) % len(pads)]
                bare = (beat + lane) & 1
                tdata |= (value | pad << 12 | bare << 23) << (24 * lane)
            if frame == 0 and beat == 0:
                tuser = first
            else:
                tuser = 0xFFFFFFFE if beat & 1 else 0
            beats.append((tdata, tuser, beat == hm.BEATS - 1))
    return beats


def case_reset_core():
    board = Board(404)
    case = Case("reset_core", board)
    standard_regions(board, (9, 10, 11))
    pads_a = board.scatter(2400, 3000, [30, 31, 32, 33, 34, 35, 490],
                           ["good", "low", "good", "good", "high", "good", "good"])
    pads_b = board.scatter(2448, 3000, [70, 71, 72, 73, 74, 75])
    pads_b2 = board.scatter(2448, 3032, [80, 81, 82, 83])

    # first reset: in the pad phase of the first field, with a read of the
    # reference bank waiting for the solver and a run of verdicts behind it
    run = [(record, 0, 1000) for record in range(36, 48)]
    case.setup(0, pads_a + pads_b, absent=run)
    close = case.add(case.tile(2400, 3000, 9, True)) + TILE_BEATS
    outcome = expect(pads_a, absent=[pad.record for pad in pads_b])
    outcome.update({record: "pass" for record, _, _ in run})
    case.field(outcome)
    case.add(case.tile(2448, 3000, 10, False))
    case.wait(close, 0, 1)
    case.op(hm.KIND_READ_CORE_RESET, close, hm.REF_BASE + 8 * 30 + 4)

    # record 490 is still unread when the solve stops, so only the sweep clears it
    case.setup(close, pads_a)
    close = case.add(case.tile(2400, 3000, 9, True)) + TILE_BEATS
    case.field(expect(pads_a))

    # second reset: in mid-field with the solver idle
    reset_tile = case.add(case.tile(2448, 3032, 11, False))
    case.wait(reset_tile + 5640, 2)
    case.read(reset_tile + 5640, hm.ADDR_FIELDS)
    case.read(reset_tile + 5640, hm.ADDR_IRQ_STATUS)
    case.op(hm.KIND_CORE_RESET, reset_tile + 5640)

    # entry 511 is written first and must outlive the sweep
    after = reset_tile + 5640
    case.write(after, hm.REF_BASE + 8 * 511, 1000)
    case.read(after, hm.ADDR_STATUS)
    for address in (hm.ADDR_CTRL, hm.ADDR_IRQ_STATUS, hm.ADDR_IRQ_ENABLE, hm.ADDR_RATIO1,
                    hm.ADDR_RATIO2, hm.ADDR_VSCALE, hm.ADDR_FIELDS, hm.ADDR_DROPS,
                    hm.ADDR_FRAME_ERRORS):
        case.read(after, address)

    # CTRL.RUN is set during the sweep, while the bench offers a beat
    case.write(after, hm.ADDR_RATIO1, case.ratio1)
    case.write(after, hm.ADDR_RATIO2, case.ratio2)
    case.write(after, hm.ADDR_VSCALE, case.vscale)
    case.write(after, hm.ADDR_CTRL, 1)
    case.write(after, hm.REF_BASE + 8 * 511 + 4, 1 << 31 | 2000)
    case.read(after, hm.REF_BASE + 8 * 511)
    case.read(after, hm.REF_BASE + 8 * 511 + 4)
    case.read(after, hm.ADDR_ID)
    case.read(after, hm.REF_BASE + 8 * 30 + 4)

    # the sweep disables every entry, so only the reprogrammed ones give verdicts
    case.write(after, hm.ADDR_IRQ_ENABLE, 0x3)
    case.pad_entries(after, pads_b + pads_b2)
    case.read(after, hm.ADDR_CTRL)

    case.add(case.tile(2448, 3000, 10, True))
    case.field(expect(pads_b, absent=[pad.record for pad in pads_b2] + [511]))
    case.finals(records=(30, 70, 511))
    return case


def case_reset_axil():
    board = Board(505)
    case = Case("reset_axil", board)
    standard_regions(board, (30, 31))
    first = board.scatter(240, 96, [150, 151, 152, 153, 154, 155, 156, 157],
                          ["good", "good", "high", "good", "good", "low", "good", "good"])
    second = board.scatter(288, 96, [160, 161, 162, 163, 164, 165])
    case.setup(0, first + second)

    start = case.add(case.tile(240, 96, 30, True))
    case.field(expect(first, absent=[pad.record for pad in second]))
    case.write(start + 1000, hm.ADDR_IRQ_ENABLE, 0x5)
    case.write(start + 1500, hm.REF_BASE + 8 * 152, 1)
    case.op(hm.KIND_AXIL_RESET, start + 2000)
    case.write_error(start + 2000, hm.REF_BASE + 8 * 152 + 4, 0x7FFFFFFF)
    case.read(start + 2000, hm.ADDR_IRQ_ENABLE)
    case.read(start + 2000, hm.REF_BASE + 8 * 152)
    case.read(start + 2000, hm.REF_BASE + 8 * 152 + 4)
    case.op(hm.KIND_AXIL_RESET, start + 3950)
    case.read(start + 3950, hm.ADDR_RATIO2)

    # a high half waits for the pad phase, and the reset drops its response
    close = case.add(case.tile(288, 96, 31, True))
    case.write(close, hm.REF_BASE + 8 * 160, 0)
    case.wait(close, 0, 1)
    case.op(hm.KIND_WRITE_AXIL_RESET, close, hm.REF_BASE + 8 * 160 + 4, 1 << 31 | 1)
    case.read(close, hm.REF_BASE + 8 * 160 + 4)
    outcome = expect(second, absent=[pad.record for pad in first])
    outcome[160] = "above"
    case.field(outcome)
    case.finals(records=(152, 160))
    return case


def case_ninth_pad():
    board = Board(606)
    case = Case("ninth_pad", board)
    standard_regions(board, (12, 13, 14))

    # nine pads: seven open by row 19, then two meet in beat 357 (row 22, columns 15 to 17)
    nine = [board.pad(record, x, y, columns, rows) for record, x, y, columns, rows in (
        (90, 962, 642, 5, 5), (91, 972, 642, 6, 4), (92, 984, 643, 5, 6), (93, 996, 642, 7, 5),
        (94, 962, 652, 6, 5), (95, 984, 652, 5, 14), (96, 996, 653, 6, 6))]
    nine.append(board.pad(99, 975, 662, 2, 6))    # lanes 0 and 1: opens as the eighth
    nine.append(board.pad(97, 977, 662, 5, 6))    # lane 2 of the same beat: dropped

    ten = [board.pad(record, x, y, columns, rows) for record, x, y, columns, rows in (
        (40, 962, 674, 5, 5), (41, 972, 674, 5, 4), (42, 984, 674, 6, 5), (43, 996, 674, 5, 5),
        (44, 962, 682, 5, 5), (45, 972, 682, 6, 5), (46, 984, 682, 5, 5), (47, 996, 682, 6, 8))]
    ten += [board.pad(48, 966, 694, 5, 5), board.pad(49, 984, 694, 6, 5)]
    clean = board.scatter(1008, 640, [110, 111, 112, 113, 114, 115])
    everything = nine + clean + ten
    case.setup(0, everything)

    def only(own, dropped=()):
        outcome = {pad.record: "below" for pad in everything}
        outcome.update(expect(own))
        outcome.update({record: "below" for record in dropped})
        return outcome

    first = case.add(case.tile(960, 640, 12, True))
    case.align(first + TILE_BEATS - 1, odd=False)
    case.field(only(nine, dropped=[97]))
    case.add(case.tile(1008, 640, 13, True))
    case.field(only(clean))
    last = case.add(case.tile(960, 672, 14, True)) + TILE_BEATS - 1
    case.align(last, odd=False)
    case.field(only(ten, dropped=[48, 49]))

    # Three fields of one aborted tile each close while the solver works on the field above, so
    # their closes queue behind it with a different dropped flag.
    # The nine-pad and ten-pad fields close on even cycles and the aborted ones on odd cycles,
    # and the verdict stream stays ready from the ten-pad close on, so each queued field starts
    # a fixed number of cycles after its close. A dropped-flag queue read that lands two entries
    # off in cycles of one parity then gives the second aborted field the nine-pad field's flag.
    for number in range(3):
        short = case.tile(1008, 672, 13, True)[:600 + 100 * number]
        short[-1] = short[-1][:2] + (True,)
        start = case.add(short)
        case.align(start + len(short) - 1, odd=True)
        case.field(only(()))
    case.sink_ready(last, case.at - 1)
    case.finals()
    return case


def case_framing():
    board = Board(707)
    case = Case("framing", board)
    standard_regions(board, (3, 4, 5))
    all_slots = [(column, row) for row in range(2) for column in range(4)]
    pads_g1 = board.scatter(1200, 200, [20, 21, 22, 23, 24, 25])
    pads_g2 = board.scatter(1248, 200, [26, 27, 28, 29, 30])
    pads_g3 = board.scatter(1200, 232, [31, 32, 33, 34, 35], part=True,
                            slots=[slot for slot in all_slots if slot[0] < 3])
    crossing = board.pad(36, 1242, 250, 8, 5)     # six columns in the first tile
    pads_s5 = board.scatter(1248, 232, [37, 38, 39, 40],
                            slots=[slot for slot in all_slots if slot != (0, 1)])
    everything = pads_g1 + pads_g2 + pads_g3 + [crossing] + pads_s5
    case.setup(0, everything)

    def only(own):
        outcome = {pad.record: "below" for pad in everything}
        outcome.update(expect(own))
        return outcome

    def with_tlast(beat, tlast):
        return beat[:2] + (tlast,)

    # short frame: frame 1 ends at beat 299, then one more frame
    bad = case.tile(1200, 200, 3, False)
    short = bad[:512 + 300] + bad[1024:1536]
    short[512 + 299] = with_tlast(short[512 + 299], True)
    case.add(short)
    case.add(case.tile(1200, 200, 3, True))
    case.field(only(pads_g1))

    # long frame: frame 0 runs to beat 529
    bad = case.tile(1248, 200, 4, False)
    long = bad[:512] + bad[480:498] + bad[512:1024]
    long[511] = with_tlast(long[511], False)
    long[529] = with_tlast(long[529], True)
    case.add(long)
    case.add(case.tile(1248, 200, 4, True))
    case.field(only(pads_g2))

    # region 50 with the last-tile flag closes nothing
    bad = case.tile(1200, 232, 5, True)
    tuser = (bad[0][1] & ~(0x3F << 25)) | 50 << 25
    start = case.add([(bad[0][0], tuser, False)] + bad[1:1024])
    case.read(start + 500, hm.ADDR_STATUS)

    # first-beat flag on frame 2, beat 100 starts the next tile
    bad = case.tile(1200, 232, 5, False)
    case.add(bad[:1024 + 100])
    case.add(case.tile(1200, 232, 5, False))

    # tlast on beat 300 of frame 11 aborts the field's last tile
    bad = case.tile(1248, 232, 5, True)
    bad[11 * 512 + 300] = with_tlast(bad[11 * 512 + 300], True)
    case.add(bad)
    outcome = only(pads_g3)
    outcome[36] = "below"
    case.field(outcome)

    case.add(case.tile(1200, 232, 5, True))
    case.field(outcome)
    case.finals()
    return case


def case_close_pair():
    board = Board(1111)
    case = Case("close_pair", board)
    standard_regions(board, (15, 16))
    all_slots = [(column, row) for row in range(2) for column in range(4)]
    pads_one = board.scatter(1600, 320, [210, 211, 212, 213, 214, 215, 216],
                             slots=[slot for slot in all_slots if slot != (3, 1)])
    pads_one.append(board.pad(217, 1637, 338, 4, 6))
    late = board.pad(218, 1640, 348, 5, 3)        # opens ninth, below every other pad: dropped
    pads_two = board.scatter(1648, 320, [220, 221, 222, 223, 224, 225, 226, 227])
    pads_three = board.scatter(1600, 352, [230, 231, 232, 233, 234, 235])
    pads_four = board.scatter(1648, 352, [240, 241, 242, 243, 244, 245, 246])
    everything = pads_one + [late] + pads_two + pads_three + pads_four
    case.setup(0, everything)

    def only(own, dropped=()):
        outcome = {pad.record: "below" for pad in everything}
        outcome.update(expect(own))
        outcome.update({record: "below" for record in dropped})
        return outcome

    # The field after a complete last tile is a single header with the last-tile flag, aborted on
    # the next beat, so the two closes reach the merge units within one write-back.
    case.add(case.tile(1600, 320, 15, False))
    case.add(case.tile(1648, 320, 16, True))
    case.field(only(pads_one + pads_two, dropped=[218]))
    cut = case.tile(1600, 352, 15, True)[:2]
    cut[1] = cut[1][:2] + (True,)
    case.add(cut)
    case.field(only(()))

    # Second pair: the aborting beat is the first beat of the next field's tile.
    case.add(case.tile(1600, 352, 15, False))
    case.add(case.tile(1648, 352, 16, True))
    case.field(only(pads_three + pads_four))
    case.add(case.tile(1648, 320, 16, True)[:1])
    case.field(only(()))
    case.add(case.tile(1600, 320, 15, True))
    case.field(only(pads_one, dropped=[218]))
    case.finals()
    return case


def case_queued_closes():
    board = Board(1212)
    case = Case("queued_closes", board)
    case.ratio1 = case.ratio2 = 0x400
    case.vscale = 0x1000
    standard_regions(board, (18, 19, 20, 21))
    pads_first = board.scatter(2000, 2016, [2, 4, 7, 9, 12, 15],
                               ["good", "high", "good", "low", "good", "good"])
    pads_last = board.scatter(2048, 2016, [0, 1, 5, 8, 11, 14],
                              ["good", "good", "low", "good", "high", "good"])
    absent = [(record, 20000, 60000) for record in (3, 6, 10, 13)]
    everything = pads_first + pads_last
    case.setup(0, everything, absent=absent)

    def only(own):
        outcome = {pad.record: "below" for pad in everything}
        outcome.update(expect(own, absent=[record for record, _, _ in absent]))
        return outcome

    # Each round: a clean field, then headers with the last-tile flag that abort one another
    # while its solve runs, then a clean field whose frame 11 must wait for every queued
    # close. The second round queues three closes instead of two.
    spots = [(2000, 2048, 20), (2048, 2048, 21)]
    for aborted in (2, 3):
        case.add(case.tile(2000, 2016, 18, True))
        case.field(only(pads_first))
        for number in range(aborted):
            case.add(case.tile(*spots[number % 2], True)[:2])
            case.field(only(()))
        case.add(case.tile(2048, 2016, 19, True))
        case.field(only(pads_last))
    case.sink_ready(0, case.at - 1)
    case.finals(records=(0,))
    return case


def case_close_burst():
    board = Board(1313)
    case = Case("close_burst", board)
    standard_regions(board, (36, 37, 38))
    pads = board.scatter(2400, 1200, list(range(8)),
                         ["good", "low", "good", "high", "good", "good", "none", "good"])
    board.scatter(2448, 1200, [20, 21, 22, 23])     # second tile's pads, entries disabled
    case.setup(0, pads)

    def only(own):
        outcome = {pad.record: "below" for pad in pads}
        outcome.update(expect(own))
        return outcome

    # Five fields of one aborted tile each close within a few beats of a clean field, so six
    # closes wait before its solve starts. A header without the last-tile flag aborts the
    # fifth and opens a clean two-tile field. In the second round VSCALE changes after the
    # first clean field's header, so its copy differs from that of the aborted fields.
    for vscale in (None, 0x0D00):
        start = case.add(case.tile(2400, 1200, 36, True))
        case.field(only(pads))
        if vscale:
            case.write(start + 1000, hm.ADDR_VSCALE, vscale)
            case.read(start + 1000, hm.ADDR_VSCALE)
        for length in (1, 3, 1, 2, 2):
            case.add(case.tile(2400, 1232, 38, True)[:length])
            case.field(only(()))
        case.add(case.tile(2400, 1200, 36, False))
        case.add(case.tile(2448, 1200, 37, True))
        case.field(only(pads))
    case.sink_ready(0, case.at - 1)
    case.finals(records=(0,))
    return case


def case_refrace():
    board = Board(808)
    case = Case("refrace", board)
    standard_regions(board, (40, 41))
    pads_one = board.scatter(3200, 1600, [2, 5, 100, 101, 250, 300, 400, 500])
    pads_two = board.scatter(3248, 1600, [6, 7, 8, 9, 10, 11])
    pads = pads_one + pads_two
    case.setup(0, pads)
    case.allow_alt = True
    nominal = hm.NOMINAL

    def only(own, changes):
        outcome = {pad.record: "below" for pad in pads}
        outcome.update(expect(own))
        outcome.update(changes)
        return outcome

    close = case.add(case.tile(3200, 1600, 40, True)) + TILE_BEATS
    case.field(only(pads_one, {500: "above", 100: None}))

    # before the solver reads: this field sees the new entry
    case.write(close + 300, hm.REF_BASE + 8 * 500, 0)
    case.write(close + 300, hm.REF_BASE + 8 * 500 + 4, 1 << 31 | 1000)
    case.read(close + 300, hm.REF_BASE + 8 * 500 + 4)

    # at the start of the pad phase: either field may see the new entry
    race = close + nominal.solver_start + nominal.fit - nominal.host_latency - 8
    case.write(close + 3000, hm.REF_BASE + 8 * 100, 0)
    case.write(race, hm.REF_BASE + 8 * 100 + 4, 1 << 31 | 1000)
    case.racing.add(100)

    # inside the pad phase: the write waits, so only the next field sees it
    case.write(close + 4300, hm.REF_BASE + 8 * 2, 0)
    case.write(close + 4300, hm.REF_BASE + 8 * 2 + 4, 1 << 31 | 1000)

    start = case.add(case.tile(3200, 1600, 40, False))
    close = case.add(case.tile(3248, 1600, 41, True)) + TILE_BEATS

    # free window, with the staging rules
    free = start + 6500
    case.wait(free, 1)
    case.read(free, hm.ADDR_STATUS)
    case.entry(free, 7, 0, 0, enable=False)
    case.write(free, hm.REF_BASE + 8 * 9, 123)
    case.write_error(free, hm.REF_BASE + 8 * 8 + 4, 0x7FFFFFFF)
    case.write_error(free, hm.REF_BASE + 8 * 9, 0xDEAD, strobe=0x3)
    case.write_error(free, hm.REF_BASE + 8 * 9 + 4, 0x12345, strobe=0xD)
    case.write(free, hm.REF_BASE + 8 * 9 + 4, 1 << 31 | 0x7FFFFFFF)
    case.write_error(free, hm.REF_BASE + 8 * 9 + 4, 1 << 31 | 0x7FFFFFFF)
    case.write(free, hm.REF_BASE + 8 * 10, 5)
    case.write(free, hm.REF_BASE + 8 * 11, 7)
    case.write_error(free, hm.REF_BASE + 8 * 10 + 4, 1 << 31)
    case.write(free, hm.REF_BASE + 8 * 11 + 4, 1 << 31 | 9)
    case.read(free, hm.REF_BASE + 8 * 9)
    case.read(free, hm.REF_BASE + 8 * 9 + 4)
    case.read(free, hm.REF_BASE + 8 * 10 + 4)
    changes = {500: "above", 100: "above", 2: "above", 3: "pass"}
    case.field(only(pads, {**changes, 9: "pass", 11: "above"}))

    # the next solve's plane fits: a disabled entry is enabled in time for its pad phase
    case.entry(close + 200, 3, 0, 0x7FFFFFFF)
    case.add(case.tile(3200, 1600, 40, True))
    case.field(only(pads_one, changes))
    case.finals(records=(2, 3, 9, 100))
    return case


def case_shadow():
    board = Board(909)
    case = Case("shadow", board)
    standard_regions(board, (25, 26, 27))
    pads_one = board.scatter(640, 2048, [130, 131, 132, 133, 134, 135])
    pads_two = board.scatter(688, 2048, [140, 141, 142, 143, 144, 145, 146])
    pads_three = board.scatter(640, 2080, [150, 151, 152, 153, 154])
    case.setup(0, pads_one + pads_two)

    close = case.add(case.tile(640, 2048, 25, True)) + TILE_BEATS
    outcome = {pad.record: "below" for pad in pads_two}
    outcome.update(expect(pads_one))
    case.field(outcome)

    # new values land while the first field is solved and the second streams
    new_ratio1, new_ratio2, new_vscale = 0x580, 0x4C0, 0x1400
    case.write(close + 1000, hm.ADDR_RATIO1, new_ratio1)
    case.write(close + 1000, hm.ADDR_RATIO2, new_ratio2)
    case.write(close + 1000, hm.ADDR_VSCALE, new_vscale)
    case.read(close + 1000, hm.ADDR_VSCALE)
    case.add(case.tile(640, 2048, 25, False))
    close = case.add(case.tile(688, 2048, 26, True)) + TILE_BEATS
    case.field(expect(pads_one + pads_two))

    # Ratios of 15 for the fourth field, written while the third streams
    tall_ratio = 0xF00
    case.write(close + 1000, hm.ADDR_RATIO1, tall_ratio)
    case.write(close + 1000, hm.ADDR_RATIO2, tall_ratio)
    case.read(close + 1000, hm.ADDR_RATIO2)

    case.wait(close + 6000, 2)
    for pad in pads_one + pads_two:
        case.entry(close + 6000, pad.record, 0, 0, enable=False)
    case.pad_entries(close + 6000, pads_three, vscale=new_vscale)
    case.add(case.tile(640, 2080, 27, True, ratios=(new_ratio1, new_ratio2)))
    case.field(expect(pads_three))

    # A board near the top of the range of these ratios: the region's Sz passes 2^32, so its
    # plane fit needs the high digit of every product with Sz.
    board.region(28, 3400000.0, 4.0, -3.0, 736.0, 2096.0)
    pads_four = board.scatter(688, 2080, [160, 161, 162, 163])
    pads_four += board.scatter(736, 2080, [164, 165, 166, 167])
    edge_pads = list(range(170, 178))
    first = case.add(case.tile(688, 2080, 28, False, ratios=(tall_ratio, tall_ratio)))
    case.wait(first + 5000, 3)
    for pad in pads_three:
        case.entry(first + 5000, pad.record, 0, 0, enable=False)
    case.pad_entries(first + 5000, pads_four, vscale=new_vscale)
    for record in edge_pads:
        case.entry(first + 5000, record, 0, 0x7FFFFFFF)
    case.add(case.tile(736, 2080, 28, False, ratios=(tall_ratio, tall_ratio)))
    case.add(edge_tile(784, 2080, 29, True, edge_pads, tall_ratio, tall_ratio, board.rng))
    case.field(expect(pads_four))
    case.finals(records=(170,))
    return case


def case_padcross():
    board = Board(1010)
    case = Case("padcross", board)
    board.region(5, 210000.0, 3.0, -2.0, 1440.0, 896.0)
    board.region(9, 212000.0, 2.5, -1.5, 1440.0, 896.0)
    left = board.scatter(1392, 880, [50, 51, 52, 53, 54],
                         slots=[(column, row) for row in range(2) for column in range(3)])
    right = board.scatter(1440, 880, [55, 56, 57, 58],
                          slots=[(column, row) for row in range(2) for column in range(1, 4)])
    crossing = [board.pad(59, 1434, 883, 9, 6),     # six columns in the left tile
                board.pad(60, 1438, 900, 9, 6),     # two columns in the left tile
                board.pad(61, 1433, 892, 8, 5)]     # seven columns in the left tile
    for pad in crossing:
        pad.paste = PASTE
    case.setup(0, left + right + crossing)

    def outcome(first_region):
        result = expect(left + right)
        for pad in crossing:
            result[pad.record] = crossing_outcome(board, pad, first_region, case.vscale)
        return result

    case.add(case.tile(1392, 880, 5, False))
    case.add(case.tile(1440, 880, 9, True))
    case.field(outcome(5))
    case.add(case.tile(1440, 880, 9, False))
    case.add(case.tile(1392, 880, 5, True))
    case.field(outcome(9))

    # One pad over six by four tiles, with more than 32,767 pixels
    for row in range(4):
        board.region(30 + row, 205000.0, 2.0, -1.0, 2544.0, 1664.0)
    large = board.pad(62, 2406, 1603, 276, 122)
    case.pad_entries(case.at + 100, [large])
    for row in range(4):
        for column in range(6):
            case.add(case.tile(2400 + WIDTH * column, 1600 + HEIGHT * row, 30 + row,
                               row == 3 and column == 5))
    result = {record: "below" for record in outcome(9)}
    result[62] = "pass"
    case.field(result)

    # A sunken region over two tiles: its sums are negative, so their upper limbs differ
    # from word to word in the second write-back.
    board.region(43, -20000.0, 60.0, -40.0, 3048.0, 2416.0)
    sunken = board.scatter(3000, 2400, [290, 291, 292, 293])
    sunken += board.scatter(3048, 2400, [294, 295, 296])

    # Tall deposits, whose volumes reach the upper bits of the scale product
    board.region(46, 100000.0, 3.0, -2.0, 3048.0, 2384.0)
    tall = []
    for number in range(6):
        column, row = number % 3, number // 3
        pad = board.pad(300 + number, 3002 + 16 * column, 2370 + 16 * row, 12, 12)
        pad.paste = board.rng.uniform(190000.0, 300000.0)
        tall.append(pad)

    # Two regions whose bare board is a small window in the tile corner, the rest covered by
    # parts and pads, so their plane fits divide by determinants of 30 and 21 bits.
    windows = ((44, 3000, 2432, 6, 11), (45, 3048, 2432, 4, 6))
    small = []
    for region, origin_x, origin_y, columns, rows in windows:
        board.region(region, 205000.0, 4.0 - region % 2 * 6.0, -3.0, 3048.0, 2448.0)
        board.parts.append(Part(origin_x + columns, origin_y, WIDTH - columns, HEIGHT, 0.0))
        board.parts.append(Part(origin_x, origin_y + rows, columns, HEIGHT - rows, 0.0))
        small += board.scatter(origin_x, origin_y, [320 + 8 * (region - 44) + index for index in range(5)],
                               slots=[(column, row) for row in range(2) for column in range(4)][1:])

    # The scale lands before the field's first header, the entries after the previous
    # field's pad phase.
    deep_vscale = 0x1280
    case.write(case.at - 1000, hm.ADDR_VSCALE, deep_vscale)
    free = case.at + 5200
    for pad in tall:
        volume = board.design_volume(pad, deep_vscale)
        case.entry(free, pad.record, int(volume * 0.8), int(volume * 1.25))
    case.pad_entries(free, sunken + small, vscale=deep_vscale)

    case.add(sunken_tile(board, 3000, 2400, 43, False, case.ratio1, case.ratio2))
    case.add(sunken_tile(board, 3048, 2400, 43, False, case.ratio1, case.ratio2))
    case.add(case.tile(3000, 2368, 46, False))
    case.add(case.tile(3000, 2432, 44, False))
    case.add(case.tile(3048, 2432, 45, True))
    result = {record: "below" for record in outcome(9)}
    result.update(expect(sunken + tall))
    result.update({pad.record: None for pad in small})
    case.field(result)
    case.finals(records=(59, 60, 62, 300))
    return case


def crossing_outcome(board, pad, region, vscale):
    """Outcome of a pad across the edge at x = 1440, corrected by one region's plane."""
    ys, xs = np.mgrid[pad.y:pad.y + pad.rows, pad.x:pad.x + pad.columns]
    tile_region = np.where(xs < 1440, 5, 9)
    error = sum(float(board.height(int(own), x, y) - board.height(region, x, y))
                for own, x, y in zip(tile_region.ravel(), xs.ravel(), ys.ravel()))
    volume = board.design_volume(pad, vscale) + error * vscale / 4096
    vmin, vmax = limits(board, pad, vscale)
    if min(abs(volume - vmin), abs(volume - vmax)) < 0.03 * vmax:
        raise ValueError("pad %d is too close to a limit to have a clear outcome" % pad.record)
    return "below" if volume < vmin else "above" if volume > vmax else "pass"


CASES = {
    "normal": case_normal,
    "back2back": case_back2back,
    "virus": case_virus,
    "reset_core": case_reset_core,
    "reset_axil": case_reset_axil,
    "backpressure": case_backpressure,
    "ninth_pad": case_ninth_pad,
    "framing": case_framing,
    "refrace": case_refrace,
    "shadow": case_shadow,
    "padcross": case_padcross,
    "close_pair": case_close_pair,
    "queued_closes": case_queued_closes,
    "close_burst": case_close_burst,
}


# CHECKS

def resolve_waits(case, field_verdicts):
    ops = []
    for op in case.ops:
        if op.kind == hm.KIND_WAIT_VERDICTS and isinstance(op.data, tuple):
            _, fields, more = op.data
            op = dataclasses.replace(op, data=sum(field_verdicts[:fields]) + more)
        ops.append(op)
    return ops


def simulate(case):
    probe = [op for op in case.ops if op.kind != hm.KIND_WAIT_VERDICTS]
    field_verdicts = hm.run(case.beats, probe, LANES, hm.NOMINAL, strict=False).field_verdicts
    ops = resolve_waits(case, field_verdicts)
    outcomes = {name: hm.run(case.beats, ops, LANES, timing) for name, timing in PROFILES.items()}
    return ops, outcomes


def check(case, ops, outcomes):
    nominal = outcomes["nominal"]
    problems = []
    for name, outcome in outcomes.items():
        if outcome.reads != nominal.reads:
            problems.append("reads differ under %s timing: %s" % (name, diff(nominal.reads, outcome.reads)))
        if len(outcome.verdicts) != len(nominal.verdicts):
            problems.append("verdict count differs under %s timing" % name)
        if outcome.field_verdicts != nominal.field_verdicts:
            problems.append("fields differ under %s timing" % name)
    for number, op in enumerate(ops):
        response = nominal.responses.get(number)
        if op.kind == hm.KIND_WRITE and response != hm.OKAY:
            problems.append("op %d: write to 0x%04x answered SLVERR" % (number, op.address))
        if op.kind == hm.KIND_WRITE_ERROR and response != hm.SLVERR:
            problems.append("op %d: write to 0x%04x answered OKAY" % (number, op.address))
        if op.kind == hm.KIND_WRITE_ERROR and (op.strobe & 1) != (op.address >> 12 & 1):
            problems.append("op %d: strobe bit 0 must equal address bit 12" % number)
        if op.kind != hm.KIND_FINAL_READ and op.at_beat > nominal.beats:
            problems.append("op %d waits for beat %d of %d" % (number, op.at_beat, nominal.beats))
        if op.kind == hm.KIND_WRITE_AXIL_RESET and response != hm.OKAY:
            problems.append("op %d: the write cut by the reset is refused in the core" % number)
        if op.kind in (hm.KIND_CORE_RESET, hm.KIND_AXIL_RESET, hm.KIND_WRITE_AXIL_RESET):
            after = ops[number + 1] if number + 1 < len(ops) else None
            if (after is None or after.kind not in (hm.KIND_READ, hm.KIND_WRITE, hm.KIND_WRITE_ERROR)
                    or after.at_beat != op.at_beat):
                problems.append("op %d: the reset is not followed at once by an access" % number)

    for name, outcome in outcomes.items():
        if outcome.optional != nominal.optional:
            problems.append("optional verdicts differ under %s timing" % name)

    alternates = []
    for index, (word, last) in enumerate(nominal.verdicts):
        others = {outcome.verdicts[index] for outcome in outcomes.values()
                  if len(outcome.verdicts) == len(nominal.verdicts)} - {(word, last)}
        if len(others) > 1:
            problems.append("verdict %d has three values" % index)
        if others:
            other = others.pop()
            if not case.allow_alt or (word & 0x1FF) not in case.racing or other[1] != last:
                problems.append("verdict %d depends on timing: %017x or %017x"
                                % (index, word, other[0]))
            alternates.append(other)
        else:
            alternates.append((word, last))

    if len(nominal.field_verdicts) != len(case.intent):
        problems.append("%d fields solved, %d described" % (len(nominal.field_verdicts),
                                                            len(case.intent)))
    else:
        position = 0
        for field, (count, intent) in enumerate(zip(nominal.field_verdicts, case.intent)):
            group = nominal.verdicts[position:position + count]
            position += count
            if field in case.unchecked:
                continue
            for word, _ in group:
                record = word & 0x1FF
                wanted = intent.get(record)
                got = "pass" if word & PASS_BIT else "below" if word & BELOW_BIT else "above"
                if wanted is not None and wanted != got:
                    problems.append("field %d, record %d: %s, designed %s (volume %d)"
                                    % (field, record, got, wanted, hm.signed(word >> 32, 32)))
    return alternates, problems


def diff(first, second):
    keys = sorted(set(first) | set(second))
    return ", ".join("op %d: %s/%s" % (key, first.get(key), second.get(key))
                     for key in keys if first.get(key) != second.get(key))


# FILES

def write_case(folder, case, ops, nominal, alternates):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stream.hex", "w") as stream:
        for index, (tdata, tuser, tlast) in enumerate(case.beats):
            stream.write("%027x\n" % (case.flags.get(index, 0) | int(tlast) << 104 | tuser << 72 | tdata))
        stream.write("f" * 27 + "\n")

    with open(folder / "host.hex", "w") as host:
        for number, op in enumerate(ops):
            data = op.data
            if op.kind in (hm.KIND_READ, hm.KIND_FINAL_READ, hm.KIND_READ_CORE_RESET):
                data = nominal.reads[number]
            address = op.address & 0x1FFF
            if op.kind == hm.KIND_WRITE_ERROR:
                address |= op.strobe << 12
            at_beat = nominal.beats if op.kind == hm.KIND_FINAL_READ else op.at_beat
            host.write("%08x%02x00%04x%08x\n" % (at_beat, op.kind, address, data))
        host.write("f" * 24 + "\n")

    def verdict_file(name, verdicts):
        with open(folder / name, "w") as handle:
            for (word, last), optional in zip(verdicts, nominal.optional):
                handle.write("%017x\n" % (int(optional) << 65 | int(last) << 64 | word))
            handle.write("f" * 17 + "\n")

    verdict_file("verdicts.hex", nominal.verdicts)
    alt = folder / "verdicts_alt.hex"
    if alternates != nominal.verdicts:
        verdict_file("verdicts_alt.hex", alternates)
    elif alt.exists():
        alt.unlink()


def main():
    parser = argparse.ArgumentParser(description="Writes the test cases of the hmc bench.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent))
    parser.add_argument("cases", nargs="*", help="cases to write, all by default")
    args = parser.parse_args()

    failed = False
    for name in args.cases or CASES:
        case = CASES[name]()
        ops, outcomes = simulate(case)
        alternates, problems = check(case, ops, outcomes)
        nominal = outcomes["nominal"]
        for problem in problems:
            print("%s: %s" % (name, problem))
        failed |= bool(problems)
        write_case(pathlib.Path(args.out) / name, case, ops, nominal, alternates)
        words = [word for word, _ in nominal.verdicts]
        print("%-12s %6d beats %4d ops %4d verdicts in %d fields (%d pass), %d alternates, %d optional"
              % (name, nominal.beats, len(ops), len(words), len(nominal.field_verdicts),
                 sum(bool(word & PASS_BIT) for word in words),
                 sum(a != v for a, v in zip(alternates, nominal.verdicts)), sum(nominal.optional)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
