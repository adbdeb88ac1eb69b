#!/usr/bin/env python3
import math
import sys

import numpy as np

import hmc_model as hm

RATIO1, RATIO2, VSCALE = 0x600, 0x500, 0x0C00


# REFERENCES

def phase_error(c, s, phase):
    """Distance in counts between a 14-bit phase and atan2 in floating point."""
    reference = math.atan2(s, c) / (2 * math.pi) * 16384
    return abs((phase - reference + 8192) % 16384 - 8192)


def moment_words(xs, ys, zs):
    sums = [len(xs), sum(xs), sum(ys), sum(zs), sum(x * x for x in xs),
            sum(x * y for x, y in zip(xs, ys)), sum(y * y for y in ys),
            sum(x * z for x, z in zip(xs, zs)), sum(y * z for y, z in zip(ys, zs))]
    return [hm.mask(value, 64) for value in sums]


def least_squares(xs, ys, zs):
    matrix = np.c_[xs, ys, np.ones(len(xs))]
    return np.linalg.lstsq(matrix, np.array(zs, dtype=float), rcond=None)[0]


def plane_matches(plane, xs, ys, zs):
    """a and b within 1.5 LSB of 2^-16, c within 0.2 counts of the float fit."""
    slope_x, slope_y, offset = least_squares(xs, ys, zs)
    a, b, c = plane
    return (abs(a - slope_x * 65536) <= 1.5 and abs(b - slope_y * 65536) <= 1.5
            and abs(c / 65536 - offset) <= 0.2)


def random_plane_points(rng, count, spread):
    if spread == "field":
        xs, ys = rng.integers(0, 4096, count), rng.integers(0, 4096, count)
    else:
        origin_x, origin_y = rng.integers(0, 4048), rng.integers(0, 4064)
        xs = origin_x + rng.integers(0, 48, count)
        ys = origin_y + rng.integers(0, 32, count)
    a, b = rng.uniform(-20, 20, 2)
    c = rng.uniform(-1e5, 3e5)
    zs = np.rint(a * xs + b * ys + c + rng.normal(0, 30, count))
    return [int(v) for v in xs], [int(v) for v in ys], [int(v) for v in zs]


# TILES

def tile_beats(origin_x, origin_y, region, last, pads, seed, lanes=hm.LANES, board=150000.0,
               slope_x=3.0, slope_y=-2.0, paste=5000.0, ratios=(RATIO1, RATIO2)):
    """One tile of fringes over a tilted board; pads are (record, x, y, width, height)."""
    rng = np.random.default_rng(seed)
    rows, columns = np.mgrid[0:32, 0:16 * lanes]
    xs, ys = columns + origin_x, rows + origin_y
    height = board + slope_x * xs + slope_y * ys
    pad_id = np.full(xs.shape, 2047)
    for record, x, y, width, size in pads:
        inside = (xs >= x) & (xs < x + width) & (ys >= y) & (ys < y + size)
        pad_id[inside] = record
        height = height + np.where(inside, paste, 0.0)
    bare = pad_id == 2047
    turns = [height / 16384.0 / (ratios[1] / 256) / (ratios[0] / 256),
             height / 16384.0 / (ratios[1] / 256), height / 16384.0]
    beats = []
    first = 1 | origin_x << 1 | origin_y << 13 | region << 25 | int(last) << 31
    for frame in range(hm.FRAMES):
        angle = 2 * np.pi * turns[frame // 4] - (frame % 4) * np.pi / 2
        intensity = np.rint(2000 + 1500 * np.cos(angle) + rng.normal(0, 2, xs.shape))
        words = intensity.astype(np.int64) | pad_id << 12 | bare.astype(np.int64) << 23
        words = words.reshape(hm.BEATS, lanes)
        for beat in range(hm.BEATS):
            tdata = sum(int(words[beat, lane]) << (24 * lane) for lane in range(lanes))
            tuser = first if frame == 0 and beat == 0 else 0
            beats.append((tdata, tuser, beat == hm.BEATS - 1))
    return beats


def setup_ops(entries):
    ops = [hm.Op(hm.KIND_WRITE, 0, hm.ADDR_RATIO1, RATIO1),
           hm.Op(hm.KIND_WRITE, 0, hm.ADDR_RATIO2, RATIO2),
           hm.Op(hm.KIND_WRITE, 0, hm.ADDR_VSCALE, VSCALE)]
    for record, vmin, vmax in entries:
        ops.append(hm.Op(hm.KIND_WRITE, 0, hm.REF_BASE + 8 * record, vmin))
        ops.append(hm.Op(hm.KIND_WRITE, 0, hm.REF_BASE + 8 * record + 4, 1 << 31 | vmax))
    ops.append(hm.Op(hm.KIND_WRITE, 0, hm.ADDR_CTRL, 1))
    return ops


def finals():
    return [hm.Op(hm.KIND_FINAL_READ, 0, address) for address in
            (hm.ADDR_FIELDS, hm.ADDR_DROPS, hm.ADDR_FRAME_ERRORS, hm.ADDR_IRQ_STATUS)]


def final_values(outcome, ops):
    return [outcome.reads[number] for number, op in enumerate(ops)
            if op.kind == hm.KIND_FINAL_READ]


def decode(word):
    return {"record": word & 0x1FF, "pass": word >> 9 & 1, "below": word >> 10 & 1,
            "above": word >> 11 & 1, "incomplete": word >> 12 & 1, "dropped": word >> 13 & 1,
            "count": word >> 16 & 0xFFFF, "volume": hm.signed(word >> 32, 32)}


# ARITHMETIC

def test_cordic_within_a_count_of_atan2():
    rng = np.random.default_rng(1)
    errors = []
    for _ in range(20000):
        magnitude = rng.uniform(1024, 4095)
        angle = rng.uniform(0, 2 * math.pi)
        c, s = round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))
        errors.append(phase_error(c, s, hm.cordic_phase(c, s)))
    for c, s in ((4095, 0), (0, 4095), (-4095, 0), (0, -4095), (4095, 4095), (-4095, -4095),
                 (4095, -1), (-4095, 1), (-4095, -1), (1, -4095)):
        errors.append(phase_error(c, s, hm.cordic_phase(c, s)))
    within = sum(error <= 1.0 for error in errors) / len(errors)
    assert max(errors) <= 1.5, "worst CORDIC error %.2f counts" % max(errors)
    assert within >= 0.99, "only %.3f of phases within one count" % within
    assert sum(errors) / len(errors) <= 0.5


def test_cordic_small_vectors_stay_close():
    rng = np.random.default_rng(2)
    for _ in range(5000):
        magnitude = rng.uniform(256, 1024)
        angle = rng.uniform(0, 2 * math.pi)
        c, s = round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))
        assert phase_error(c, s, hm.cordic_phase(c, s)) <= 3.0, (c, s)


def test_unwrap_recovers_height():
    rng = np.random.default_rng(3)
    for ratio1, ratio2 in ((0x600, 0x500), (0x580, 0x4C0), (0x300, 0x400)):
        span = 16384 * ratio1 * ratio2 // 65536
        for height in rng.integers(0, span, 3000):
            height = int(height)
            exact = height / 16384
            phi2 = height % 16384
            phi1 = round(exact / (ratio2 / 256) * 16384 + rng.normal(0, 3)) % 16384
            phi0 = round(exact / (ratio2 / 256) / (ratio1 / 256) * 16384 + rng.normal(0, 3)) % 16384
            assert hm.unwrap(phi0, phi1, phi2, ratio1, ratio2) == height, (height, ratio1, ratio2)


def test_unwrap_stays_in_24_bits():
    for phi0 in range(0, 16384, 97):
        for phi1 in (0, 8191, 16383):
            height = hm.unwrap(phi0, phi1, 16383, 0xFFF, 0xFFF)
            assert -(1 << 23) <= height < (1 << 23)
            assert height % 16384 == 16383


def test_plane_fit_matches_least_squares():
    rng = np.random.default_rng(4)
    for trial in range(200):
        spread = "field" if trial % 2 else "tile"
        xs, ys, zs = random_plane_points(rng, 4000 if spread == "field" else 300, spread)
        plane = hm.plane_fit(moment_words(xs, ys, zs))
        assert plane_matches(plane, xs, ys, zs), (trial, plane, least_squares(xs, ys, zs))


def test_plane_fit_degenerate_regions():
    assert hm.plane_fit(None) == (0, 0, 0)
    assert hm.plane_fit([0] * 9) == (0, 0, 0)
    xs = list(range(100, 148))
    ys = [7] * 48
    zs = [200000 + 3 * x for x in xs]
    a, b, c = hm.plane_fit(moment_words(xs, ys, zs))
    assert a == 0 and b == 0
    assert abs(c / 65536 - sum(zs) / len(zs)) <= 8 / 65536


def test_volume_matches_float():
    rng = np.random.default_rng(5)
    xs, ys, zs = random_plane_points(rng, 800, "tile")
    plane = hm.plane_fit(moment_words(xs, ys, zs))
    slope_x, slope_y, offset = least_squares(xs, ys, zs)
    record = hm.PadRecord()
    deposit = 0.0
    for x, y in zip(xs[:60], ys[:60]):
        extra = 5000 + int(rng.integers(-200, 200))
        deposit += extra
        height = round(slope_x * x + slope_y * y + offset) + extra
        record.flush(17, 1, height, x, y)
    volume = hm.pad_volume(record, plane, VSCALE)
    expected = deposit * VSCALE / 4096
    assert abs(volume - expected) <= 0.001 * expected + 60, (volume, expected)


def test_volume_saturates():
    record = hm.PadRecord(sz=(1 << 39) - 1, count=1)
    assert hm.pad_volume(record, (0, 0, 0), 0xFFFF) == (1 << 31) - 1
    record = hm.PadRecord(sz=-(1 << 39), count=1)
    assert hm.pad_volume(record, (0, 0, 0), 0xFFFF) == -(1 << 31)


# STREAM

def test_tile_volume_and_verdict():
    pads = [(5, 1010, 2005, 8, 6), (6, 1030, 2020, 6, 6)]
    beats = tile_beats(1000, 2000, 3, True, pads, seed=6)
    nominal = 48 * 5000 * VSCALE / 4096
    entries = [(5, int(nominal * 0.9), int(nominal * 1.1)), (6, 0, int(nominal * 0.5)),
               (7, 1, 100)]
    ops = setup_ops(entries) + finals()
    outcome = hm.run(beats, ops)
    verdicts = [decode(word) for word, _ in outcome.verdicts]
    assert [verdict["record"] for verdict in verdicts] == [5, 6, 7]
    assert [last for _, last in outcome.verdicts] == [False, False, True]
    assert verdicts[0]["pass"] and verdicts[0]["count"] == 48
    assert abs(verdicts[0]["volume"] - nominal) <= 0.01 * nominal, verdicts[0]
    assert verdicts[1]["above"] and verdicts[1]["count"] == 36
    assert verdicts[2]["below"] and verdicts[2]["count"] == 0 and verdicts[2]["volume"] == 0
    assert final_values(outcome, ops) == [1, 0, 0, hm.IRQ_FIELD_DONE | hm.IRQ_REF_FREE]


def test_four_lanes():
    pads = [(9, 1010, 2005, 8, 6)]
    beats = tile_beats(1000, 2000, 47, True, pads, seed=7, lanes=4)
    nominal = 48 * 5000 * VSCALE / 4096
    outcome = hm.run(beats, setup_ops([(9, 0, 1 << 30)]), lanes=4)
    verdict = decode(outcome.verdicts[0][0])
    assert verdict["count"] == 48 and abs(verdict["volume"] - nominal) <= 0.01 * nominal


def test_ninth_pad_is_dropped_in_lane_order():
    # seven pads open in row 0, then two new pads meet in one beat of row 4
    pads = [(record, 1003 + 6 * number, 2000, 2, 2) for number, record in enumerate(range(20, 27))]
    pads += [(40, 1000, 2004, 1, 3), (30, 1001, 2004, 1, 3)]
    beats = tile_beats(1000, 2000, 3, True, pads, seed=8)
    entries = [(record, 0, 1 << 30) for record in (20, 26, 30, 40)]
    ops = setup_ops(entries) + finals()
    outcome = hm.run(beats, ops)
    verdicts = {decode(word)["record"]: decode(word) for word, _ in outcome.verdicts}
    assert verdicts[20]["count"] == 4 and verdicts[26]["count"] == 4
    assert verdicts[40]["count"] == 3 and verdicts[30]["count"] == 0
    assert all(verdict["dropped"] for verdict in verdicts.values())
    assert final_values(outcome, ops)[1:] == [3, 0, hm.IRQ_FIELD_DONE | hm.IRQ_REF_FREE
                                              | hm.IRQ_DROPPED]


def test_pad_keeps_region_of_first_flush():
    record = hm.PadRecord()
    record.flush(5, 10, 1000, 100, 200)
    record.flush(9, 10, 1000, 100, 200)
    assert record.region == 5 and record.count == 20 and record.sz == 2000


def test_framing_error_marks_field_incomplete():
    good = tile_beats(1000, 2000, 3, False, [(5, 1010, 2005, 8, 6)], seed=9)
    bad = tile_beats(1048, 2000, 4, True, [(6, 1060, 2005, 8, 6)], seed=10)
    bad[11 * 512 + 300] = bad[11 * 512 + 300][:2] + (True,)
    after = tile_beats(1000, 2000, 3, True, [(5, 1010, 2005, 8, 6)], seed=11)
    ops = setup_ops([(5, 0, 1 << 30), (6, 0, 1 << 30)]) + finals()
    outcome = hm.run(good + bad + after, ops)
    verdicts = [decode(word) for word, _ in outcome.verdicts]
    assert [verdict["incomplete"] for verdict in verdicts] == [1, 1, 0, 0]
    assert verdicts[0]["count"] == 48 and verdicts[1]["count"] == 0
    assert verdicts[2]["count"] == 48
    assert final_values(outcome, ops) == [2, 0, 1, 0xB]


def test_queued_fields_count_their_own_verdicts():
    good = tile_beats(1000, 2000, 3, True, [(5, 1010, 2005, 8, 6)], seed=9)
    short = []
    for seed in (10, 11):
        beats = tile_beats(1048, 2000, 4, True, [(6, 1060, 2005, 8, 6)], seed=seed)[:700]
        short += beats[:-1] + [beats[-1][:2] + (True,)]
    ops = setup_ops([(5, 0, 1 << 30), (6, 0, 1 << 30)]) + finals()
    outcome = hm.run(good + short, ops)
    assert outcome.field_verdicts == [2, 2, 2]
    assert [last for _, last in outcome.verdicts] == [False, True] * 3
    assert [decode(word)["incomplete"] for word, _ in outcome.verdicts] == [0, 0, 1, 1, 1, 1]


def test_core_reset_cuts_a_solve():
    pads = [(5, 1010, 2005, 8, 6), (300, 1030, 2020, 6, 6)]
    beats = tile_beats(1000, 2000, 3, True, pads, seed=14)
    entries = [(5, 0, 1 << 30), (300, 0, 1 << 30)]
    clean = hm.run(beats, setup_ops(entries))

    # The reset lands after the first verdict, with record 300 still unread, and
    # the second tile is cut short with it.
    ops = setup_ops(entries)
    ops.append(hm.Op(hm.KIND_WAIT_VERDICTS, len(beats), data=1))
    ops.append(hm.Op(hm.KIND_READ_CORE_RESET, len(beats), hm.REF_BASE + 8 * 300 + 4))
    cut = len(ops) - 1
    ops += setup_ops(entries)
    outcome = hm.run(beats + beats + beats, ops)
    assert outcome.reads[cut] == 0
    assert outcome.optional == [True, True, False, False]
    assert outcome.verdicts[:2] == clean.verdicts
    assert outcome.verdicts[2:] == clean.verdicts
    assert outcome.field_verdicts == [2, 2]

    hmc = hm.Hmc()
    hmc.write(hm.ADDR_CTRL, 1, 0xF, 600)
    for entry in (5, 300):
        hmc.write(hm.REF_BASE + 8 * entry, 0, 0xF, 600)
        hmc.write(hm.REF_BASE + 8 * entry + 4, 1 << 31 | 1 << 30, 0xF, 600)
    for number, (tdata, tuser, tlast) in enumerate(beats):
        hmc.beat(tdata, tuser, tlast, 700 + number)
    pad_start = hmc.jobs[0].pad_start
    hmc.advance(pad_start + 100)
    assert len(hmc.verdicts) == 1 and hmc.solver_busy(pad_start + 100)
    hmc.core_reset(pad_start + 100)
    assert hmc.idle() and all(verdict.optional for verdict in hmc.verdicts)
    hmc.advance(hm.NEVER - 1)
    assert len(hmc.verdicts) == 2 and hmc.verdicts[-1].last


def test_axil_reset_keeps_a_taken_write():
    pads = [(5, 1010, 2005, 8, 6)]
    beats = tile_beats(1000, 2000, 3, True, pads, seed=15)
    ops = setup_ops([(5, 0, 1 << 30), (400, 0, 1 << 30)])
    ops.append(hm.Op(hm.KIND_WRITE, len(beats), hm.REF_BASE + 8 * 9, 77))
    ops.append(hm.Op(hm.KIND_WAIT_VERDICTS, len(beats), data=1))
    ops.append(hm.Op(hm.KIND_WRITE_AXIL_RESET, len(beats), hm.REF_BASE + 8 * 9 + 4, 1 << 31 | 88))
    ops.append(hm.Op(hm.KIND_READ, len(beats), hm.REF_BASE + 8 * 9 + 4))
    outcome = hm.run(beats + beats, ops)
    assert outcome.responses[len(ops) - 2] == hm.OKAY
    assert outcome.reads[len(ops) - 1] == 1 << 31 | 88
    assert outcome.model.ref[9] == (1 << 31 | 88) << 32 | 77
    assert not any(outcome.optional)


def test_reference_staging():
    hmc = hm.Hmc()
    entry = hm.REF_BASE + 8 * 12
    assert hmc.write(entry + 4, 5, 0xF, 600) == hm.SLVERR
    assert hmc.write(entry, 7, 0xF, 600) == hm.OKAY
    assert hmc.write(entry, 9, 0x3, 600) == hm.SLVERR
    assert hmc.write(entry + 12, 5, 0xF, 600) == hm.SLVERR
    assert hmc.write(entry + 4, 1 << 31 | 5, 0xF, 600) == hm.OKAY
    assert hmc.write(entry + 4, 6, 0xF, 600) == hm.SLVERR
    assert hmc.read(entry, 600) == 7 and hmc.read(entry + 4, 600) == 1 << 31 | 5
    assert hmc.write(entry, 1, 0xF, 600) == hm.OKAY
    hmc.axil_reset(601)
    assert hmc.write(entry + 4, 2, 0xF, 602) == hm.SLVERR


def test_registers():
    hmc = hm.Hmc()
    assert hmc.read(hm.ADDR_ID, 1) == hm.ID_VALUE
    hmc.write(hm.ADDR_RATIO1, 0xFFFFF600, 0xF, 1)
    assert hmc.read(hm.ADDR_RATIO1, 2) == 0x600
    hmc.write(hm.ADDR_VSCALE, 0x1234, 0x1, 2)
    assert hmc.read(hm.ADDR_VSCALE, 3) == 0x34
    assert hmc.read(0x0400, 3) == 0
    assert hmc.read(hm.ADDR_STATUS, 3) == 0xC
    assert hmc.read(hm.ADDR_STATUS, 600) == 0x8


# SELF-CHECK OF THE REFERENCES

def test_references_reject_wrong_values():
    assert phase_error(3000, 1000, hm.cordic_phase(3000, 1000) + 3) > 1.5
    assert phase_error(3000, 1000, hm.cordic_phase(1000, 3000)) > 1.5

    rng = np.random.default_rng(12)
    xs, ys, zs = random_plane_points(rng, 300, "tile")
    words = moment_words(xs, ys, zs)
    assert plane_matches(hm.plane_fit(words), xs, ys, zs)
    words[7] = hm.mask(words[7] + 50 * sum(xs), 64)
    assert not plane_matches(hm.plane_fit(words), xs, ys, zs)

    pads = [(5, 1010, 2005, 8, 6)]
    beats = tile_beats(1000, 2000, 3, True, pads, seed=13)
    ops = setup_ops([(5, 0, 1 << 30)])
    right = decode(hm.run(beats, ops).verdicts[0][0])
    wrong = list(beats)
    wrong[2000] = wrong[2000][:2] + (True,)
    assert decode(hm.run(wrong, ops).verdicts[0][0]) != right
    wrong = tile_beats(1000, 2000, 3, True, [(5, 1011, 2005, 8, 6)], seed=13)
    assert decode(hm.run(wrong, ops).verdicts[0][0]) != right


if __name__ == "__main__":
    failures = 0
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("pass  %s" % name)
            except Exception as error:
                failures += 1
                print("FAIL  %s %s: %s" % (name, type(error).__name__, error))
    print("%d failed" % failures)
    sys.exit(1 if failures else 0)
