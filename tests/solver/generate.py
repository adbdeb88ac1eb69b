"""Writes one solver test case: bank contents, reference entries and the expected planes and verdicts."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import hmc_model as m  # noqa: E402


def realistic_sums(rng):
    """Moment sums of a tilted, noisy surface over a random window."""
    a = rng.uniform(-0.3, 0.3)
    b = rng.uniform(-0.3, 0.3)
    c = rng.uniform(-4e6, 4e6)
    x0, y0 = rng.randrange(0, 3000), rng.randrange(0, 3000)
    width, height = rng.randrange(1, 600), rng.randrange(1, 600)
    sums = [0] * 9
    for _ in range(rng.randrange(1, 400)):
        x = x0 + rng.randrange(width)
        y = y0 + rng.randrange(height)
        z = m.signed(int(a * x + b * y + c + rng.gauss(0, 200)), 24)
        for i, v in enumerate((1, x, y, z, x * x, x * y, y * y, x * z, y * z)):
            sums[i] += v
    return sums


def wild_sums(rng):
    """Sums that no field produces, to reach every shift and clamp."""
    n = rng.choice([1, 2, 3, rng.randrange(1, 1 << 20), rng.randrange(1, 1 << 62)])
    rest = []
    for _ in range(8):
        width = rng.choice([8, 20, 32, 40, 50, 63, 64])
        rest.append(rng.randrange(-(1 << (width - 1)), 1 << (width - 1)))
    return [n] + rest


def steep_sums(rng):
    """One-pixel sums with chosen U terms: a small or power-of-two D and huge
    z terms, which give a left plane shift."""
    sx, sy, sz = (rng.randrange(-(1 << 20), 1 << 20) for _ in range(3))
    if rng.random() < 0.5:
        exx = eyy = 1 << rng.randrange(0, 12)
        exy = 0
    else:
        exx, eyy = rng.randrange(1, 1 << 16), rng.randrange(1, 1 << 16)
        exy = rng.randrange(-exx, exx + 1) // 4
    exz = rng.randrange(-(1 << 62), 1 << 62) >> rng.randrange(0, 40)
    eyz = rng.randrange(-(1 << 62), 1 << 62) >> rng.randrange(0, 40)
    return [1, sx, sy, sz, sx * sx + exx, sx * sy + exy, sy * sy + eyy, sx * sz + exz, sy * sz + eyz]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # MOMENT BANKS
    mom0 = [rng.getrandbits(64) for _ in range(256)]
    mom1 = [rng.getrandbits(64) for _ in range(256)]
    regions = 0
    words = {}
    for r in range(m.REGIONS):
        kind = rng.random()
        if kind < 0.5:
            sums = realistic_sums(rng)
        elif kind < 0.7:
            sums = steep_sums(rng)
        else:
            sums = wild_sums(rng)
        if rng.random() < 0.05:
            sums[0] = 0
        if rng.random() < 0.85:
            regions |= 1 << r
            words[r] = [m.mask(v, 64) for v in sums]
        n, sx, sy, sz, sxx, sxy, syy, sxz, syz = (m.mask(v, 64) for v in sums)
        mom0[5 * r:5 * r + 5] = [n, sx, sy, sz, sxx]
        mom1[5 * r:5 * r + 5] = [sxy, syy, sxz, syz, mom1[5 * r + 4]]
    planes = [m.plane_fit(words.get(r)) for r in range(m.REGIONS)]

    # PAD RECORDS
    pad0, pad1, records = [], [], []
    for _ in range(m.PADS):
        if rng.random() < 0.2:
            record = m.PadRecord()
        else:
            record = m.PadRecord(sz=m.signed(rng.getrandbits(40), 40) >> rng.randrange(0, 30),
                                 count=rng.getrandbits(16) >> rng.randrange(0, 14),
                                 region=rng.randrange(m.REGIONS), touched=True,
                                 sx=rng.getrandbits(32), sy=rng.getrandbits(32))
        records.append(record)
        pad0.append(m.mask(record.sz, 40) | record.count << 40 | record.region << 56 | record.touched << 63)
        pad1.append(record.sx | record.sy << 32)

    # REFERENCE AND JOB
    mode = rng.random()
    entries = []
    for _ in range(m.PADS):
        enable = rng.random() < (0.0 if mode < 0.1 else 0.7)
        vmin = rng.getrandbits(31) >> rng.randrange(0, 31)
        vmax = vmin + (rng.getrandbits(31) >> rng.randrange(0, 31))
        entries.append(min(vmin, 0x7FFFFFFF) | min(vmax, 0x7FFFFFFF) << 32 | enable << 63)
    vscale = rng.getrandbits(16)
    incomplete = rng.random() < 0.3
    dropped = rng.random() < 0.3

    verdicts = []
    for p, record in enumerate(records):
        if entries[p] >> 63:
            volume = m.pad_volume(record, planes[record.region], vscale)
            verdicts.append(m.verdict_word(p, record, volume, entries[p], incomplete, dropped))

    def write(name, values):
        with open(os.path.join(args.out, name), "w") as f:
            for v in values:
                f.write("%016x\n" % v)

    write("mom0.hex", mom0)
    write("mom1.hex", mom1)
    write("pad0.hex", pad0)
    write("pad1.hex", pad1)
    write("ref.hex", entries)
    write("planes.hex", [m.mask(b, 32) << 32 | m.mask(a, 32) if (regions >> r) & 1 else 0
                         for r, (a, b, c) in enumerate(planes)]
          + [m.mask(c, 64) for a, b, c in planes])
    write("verdicts.hex", verdicts + [0])
    write("job.hex", [regions, vscale, incomplete, dropped, len(verdicts)])


if __name__ == "__main__":
    main()
