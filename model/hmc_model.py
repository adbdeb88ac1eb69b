import dataclasses

# SIZES
LANES = 3
BEATS = 512
FRAMES = 12
REGIONS = 48
PADS = 512
OPEN_PADS = 8

# REGISTER MAP
ID_VALUE = 0x484D4301
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_IRQ_STATUS = 0x00C
ADDR_IRQ_ENABLE = 0x010
ADDR_RATIO1 = 0x014
ADDR_RATIO2 = 0x018
ADDR_VSCALE = 0x01C
ADDR_FIELDS = 0x020
ADDR_DROPS = 0x024
ADDR_FRAME_ERRORS = 0x028
REF_BASE = 0x1000

IRQ_FIELD_DONE = 1
IRQ_REF_FREE = 2
IRQ_DROPPED = 4
IRQ_FRAME_ERROR = 8

OKAY = 0
SLVERR = 2

# HOST OPERATION KINDS
KIND_WRITE = 0x01
KIND_READ = 0x02
KIND_FINAL_READ = 0x03
KIND_WAIT_VERDICTS = 0x04
KIND_CORE_RESET = 0x05
KIND_AXIL_RESET = 0x06
KIND_WRITE_ERROR = 0x07
KIND_READ_CORE_RESET = 0x08      # read held in flight across a core reset
KIND_WRITE_AXIL_RESET = 0x09     # write held in flight across an AXI4-Lite reset

IN_FLIGHT_MARGIN = 64            # cycles the access must still wait when its reset acts

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

NEVER = 1 << 62


class ModelError(Exception):
    pass


def mask(value, width):
    return value & ((1 << width) - 1)


def signed(value, width):
    value = mask(value, width)
    return value - (1 << width) if value >> (width - 1) else value


def clamp(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def bitlen(value):
    return abs(value).bit_length()


def shift_right(value, amount):
    return value >> amount if amount >= 0 else value << -amount


# ARITHMETIC

def cordic_phase(c, s):
    if c < 0:
        x, y, z = -c << 4, -s << 4, 32768
    else:
        x, y, z = c << 4, s << 4, 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x, y, z = signed(x, 20), signed(y, 20), z & 0xFFFF
    return ((z + 2) >> 2) & 0x3FFF


def unwrap(phi0, phi1, phi2, ratio1, ratio2):
    t1 = (ratio1 * phi0 + 128) >> 8
    k1 = (t1 - phi1 + 8192) >> 14
    unwrapped1 = phi1 + 16384 * k1
    t2 = (ratio2 * unwrapped1 + 128) >> 8
    k2 = (t2 - phi2 + 8192) >> 14
    return signed(phi2 + 16384 * k2, 24)


def plane_fit(words):
    """Plane (a, b, c) of one region from its nine moment words, or zeros for None."""
    if words is None:
        return 0, 0, 0
    n, sx, sy, sz, sxx, sxy, syy, sxz, syz = (signed(word, 64) for word in words)
    if n == 0:
        return 0, 0, 0

    uxx = n * sxx - sx * sx
    uxy = n * sxy - sx * sy
    uyy = n * syy - sy * sy
    uxz = n * sxz - sx * sz
    uyz = n * syz - sy * sz
    s1 = max(0, max(bitlen(uxx), bitlen(uxy), bitlen(uyy)) - 30)
    s2 = max(0, max(bitlen(uxz), bitlen(uyz)) - 30)
    vxx, vxy, vyy = uxx >> s1, uxy >> s1, uyy >> s1
    vxz, vyz = uxz >> s2, uyz >> s2
    d = vxx * vyy - vxy * vxy
    numerator_a = vxz * vyy - vyz * vxy
    numerator_b = vyz * vxx - vxz * vxy

    if d <= 0:
        a = b = 0
    else:
        t = bitlen(d)
        r = (1 << (t + 31)) // d
        sh = t + 15 + s1 - s2
        a = clamp(shift_right(numerator_a * r, sh), 32)
        b = clamp(shift_right(numerator_b * r, sh), 32)

    q = (sz << 16) - a * sx - b * sy
    u = bitlen(n)
    rn = (1 << (u + 31)) // n
    c = clamp((q * rn) >> (u + 31), 48)
    return a, b, c


def pad_volume(record, plane, vscale):
    a, b, c = plane
    corr = a * record.sx + b * record.sy + c * record.count
    raw = record.sz - (corr >> 16)
    return clamp((raw * vscale) >> 12, 32)


def verdict_word(index, record, volume, entry, incomplete, dropped):
    vmin = entry & 0x7FFFFFFF
    vmax = (entry >> 32) & 0x7FFFFFFF
    below = volume < vmin
    above = volume > vmax
    passed = not below and not above
    return (index | passed << 9 | below << 10 | above << 11 | incomplete << 12
            | dropped << 13 | record.count << 16 | mask(volume, 32) << 32)


# PAD RECORDS

@dataclasses.dataclass
class PadRecord:
    sz: int = 0          # signed, 40 bits
    count: int = 0
    region: int = 0
    touched: bool = False
    sx: int = 0
    sy: int = 0

    def flush(self, region, count, sz, sx, sy):
        if not self.touched:
            self.region = region
            self.touched = True
        self.sz = signed(self.sz + sz, 40)
        self.count = mask(self.count + count, 16)
        self.sx = mask(self.sx + sx, 32)
        self.sy = mask(self.sy + sy, 32)


# TIMING

@dataclasses.dataclass(frozen=True)
class Timing:
    """Cycle estimates that place host operations against the stream and the solver."""
    host_latency: int = 12       # issue to the access in the core
    host_response: int = 12      # access to completion at the host
    reset_sync: int = 3
    reset_hold: int = 8
    sweep: int = 512
    solver_start: int = 60       # field's last beat to solver start
    fit: int = 3840              # plane fits of all regions
    record: int = 2              # cycles per pad record
    verdict: int = 6             # record read to verdict at the port
    cut: int = 32                # access taken to reset asserted, for accesses held in flight


NOMINAL = Timing()
FAST = Timing(host_latency=4, host_response=4, reset_sync=2, solver_start=30, fit=600, verdict=3)
SLOW = Timing(host_latency=40, host_response=40, reset_sync=6, solver_start=100, fit=3900, verdict=12)


@dataclasses.dataclass
class Verdict:
    word: int
    last: bool
    time: int
    optional: bool = False       # from a field whose solve a core reset cut short


class _Job:
    def __init__(self, hmc, close_time, records, planes, vscale, incomplete, dropped):
        timing = hmc.timing
        previous = hmc.jobs[-1].pad_end if hmc.jobs else 0
        self.start = max(close_time + timing.solver_start, previous)
        self.pad_start = self.start + timing.fit
        self.pad_end = self.pad_start + PADS * timing.record
        self.records = records
        self.planes = planes
        self.vscale = vscale
        self.incomplete = incomplete
        self.dropped = dropped
        self.next = 0
        self.first_verdict = None    # set when the pad phase starts, behind earlier fields
        self.finish = None
        self.freed = False
        self.field_done = False
        self.done = False


class _Tile:
    def __init__(self, tuser, lanes, ratio1, ratio2):
        self.origin_x = (tuser >> 1) & 0xFFF
        self.origin_y = (tuser >> 13) & 0xFFF
        self.region = (tuser >> 25) & 0x3F
        self.last = bool(tuser >> 31)
        self.ratio1 = ratio1
        self.ratio2 = ratio2
        self.frame = 0
        self.beat = 0
        size = BEATS * lanes
        self.cos = [0] * size
        self.sin = [0] * size
        self.phase0 = [0] * size
        self.phase1 = [0] * size
        self.moments = [0] * 9   # n, Sx, Sy, Sz, Sxx, Sxy, Syy, Sxz, Syz
        self.pads = {}           # pad ID to [count, Sz, Sx, Sy], in allocation order


# STREAM MODEL

class Hmc:
    """The block at stream level: beats, host accesses and resets in time order."""

    def __init__(self, lanes=LANES, timing=NOMINAL):
        if lanes not in (3, 4):
            raise ModelError("LANES must be 3 or 4")
        self.lanes = lanes
        self.timing = timing
        self.verdicts = []
        self.field_verdicts = []     # verdict count of every solved field
        self.jobs = []
        self.time = 0
        self.core_reset(0)

    # resets

    def core_reset(self, time):
        self.advance(time)
        for job in self.jobs:
            if not job.done:
                self._cut(job, time)
        self.time = time
        self.run = False
        self.irq_status = 0
        self.irq_enable = 0
        self.ratio1 = self.ratio2 = self.vscale = 0
        self.fields = self.drops = self.frame_errors = 0
        self.staging = None
        self.sweep_end = time + self.timing.reset_hold + self.timing.sweep
        self.ref = [0] * PADS
        self.records = [PadRecord() for _ in range(PADS)]
        self.moments = {}
        self.jobs = []
        self.ref_free = False
        self.discarding = True
        self.tile = None
        self.field_open = False
        self.field_error = False
        self.field_dropped = False
        self.copy_ratio1 = self.copy_ratio2 = self.copy_vscale = 0

    def axil_reset(self, time):
        self.advance(time)
        self.staging = None

    # time

    def advance(self, time):
        self.time = max(self.time, time)
        for job in self.jobs:
            self._solve(job, time)
        self.jobs = [job for job in self.jobs if not job.done]

    def _solve(self, job, time):
        if job.first_verdict is None and job.pad_start <= time:
            job.first_verdict = len(self.verdicts)
        while job.next < PADS:
            when = job.pad_start + job.next * self.timing.record
            if when > time:
                return
            entry = self.ref[job.next]
            if entry >> 63:
                record = job.records[job.next]
                plane = job.planes[record.region]
                volume = pad_volume(record, plane, job.vscale)
                word = verdict_word(job.next, record, volume, entry, job.incomplete, job.dropped)
                self.verdicts.append(Verdict(word, False, when + self.timing.verdict))
            job.next += 1
        if job.finish is None:
            emitted = self.verdicts[job.first_verdict:]
            if emitted:
                emitted[-1].last = True
                job.finish = emitted[-1].time
            else:
                job.finish = job.pad_end
            self.field_verdicts.append(len(emitted))
        if not job.freed and job.pad_end <= time:
            job.freed = True
            self.ref_free = True
            self.irq_status |= IRQ_REF_FREE
        if not job.field_done and job.finish <= time:
            job.field_done = True
            self.irq_status |= IRQ_FIELD_DONE
        job.done = job.freed and job.field_done

    def _cut(self, job, time):
        # List every verdict the field would have given and mark them all
        # optional, since how many reach the port before the reset depends on
        # back-pressure. None may follow the reset, so a wait passes over them.
        if job.first_verdict is None:
            job.first_verdict = len(self.verdicts)
        while job.next < PADS:
            entry = self.ref[job.next]
            if entry >> 63:
                record = job.records[job.next]
                volume = pad_volume(record, job.planes[record.region], job.vscale)
                word = verdict_word(job.next, record, volume, entry, job.incomplete, job.dropped)
                self.verdicts.append(Verdict(word, False, time))
            job.next += 1
        emitted = self.verdicts[job.first_verdict:]
        if job.finish is None:
            if emitted:
                emitted[-1].last = True
            self.field_verdicts.append(len(emitted))
        for verdict in emitted:
            verdict.optional = True
            verdict.time = min(verdict.time, time)

    def solver_busy(self, time):
        return any(job.start <= time < job.pad_end for job in self.jobs)

    def accept_time(self, time):
        """First cycle from time at which s_pix_tready is high, or NEVER."""
        if not self.run:
            return NEVER
        time = max(time, self.sweep_end)
        tile = self.tile
        if tile is not None and tile.frame == FRAMES - 1 and tile.beat == 0:
            for job in self.jobs:
                if job.start <= time < job.pad_end:
                    time = job.pad_end
        return time

    def ref_port_time(self, time):
        """Cycle at which a host access to the reference bank is served."""
        moved = True
        while moved:
            moved = False
            if time < self.sweep_end:
                time = self.sweep_end
            for job in self.jobs:
                if job.pad_start <= time < job.pad_end:
                    time = job.pad_end
                    moved = True
        return time

    def verdicts_by(self, time):
        self.advance(time)
        return sum(1 for verdict in self.verdicts if verdict.time <= time)

    def idle(self):
        return not self.jobs

    # pixel stream

    def beat(self, tdata, tuser, tlast, time):
        self.advance(time)
        first = tuser & 1
        if self.discarding or self.tile is None:
            if first:
                if not self._start_tile(tuser, time):
                    return
            elif self.discarding:
                return
            else:
                # A tile's first beat was due: treat it like a misplaced flag.
                self._frame_error(time)
                self.discarding = True
                return
        elif first:
            self._frame_error(time)
            self._abort(time)
            if not self._start_tile(tuser, time):
                return

        tile = self.tile
        if bool(tlast) != (tile.beat == BEATS - 1):
            self._frame_error(time)
            self._abort(time)
            self.discarding = True
            return

        self._lanes(tile, tdata, time)
        tile.beat += 1
        if tile.beat == BEATS:
            tile.beat = 0
            tile.frame += 1
            if tile.frame == FRAMES:
                self.tile = None
                self._tile_end(tile, True, time)

    def _start_tile(self, tuser, time):
        if (tuser >> 25) & 0x3F >= REGIONS:
            self._frame_error(time)
            self.tile = None
            self.discarding = True
            return False
        if not self.field_open:
            self.copy_ratio1, self.copy_ratio2 = self.ratio1, self.ratio2
            self.copy_vscale = self.vscale
            self.field_open = True
        self.tile = _Tile(tuser, self.lanes, self.copy_ratio1, self.copy_ratio2)
        self.discarding = False
        return True

    def _abort(self, time):
        tile, self.tile = self.tile, None
        self._tile_end(tile, False, time)

    def _frame_error(self, time):
        self.frame_errors = min(self.frame_errors + 1, 0xFFFF)
        self.irq_status |= IRQ_FRAME_ERROR
        self.field_error = True

    def _lanes(self, tile, tdata, time):
        frame = tile.frame
        step = frame & 3
        base = tile.beat * self.lanes
        for lane in range(self.lanes):
            word = (tdata >> (24 * lane)) & 0xFFFFFF
            intensity = word & 0xFFF
            index = base + lane
            if step == 0:
                tile.cos[index] = intensity
                tile.sin[index] = 0
            elif step == 1:
                tile.sin[index] = signed(tile.sin[index] + intensity, 16)
            elif step == 2:
                tile.cos[index] = signed(tile.cos[index] - intensity, 16)
            else:
                phase = cordic_phase(tile.cos[index], signed(tile.sin[index] - intensity, 16))
                if frame == 3:
                    tile.phase0[index] = phase
                elif frame == 7:
                    tile.phase1[index] = phase
                else:
                    height = unwrap(tile.phase0[index], tile.phase1[index], phase,
                                    tile.ratio1, tile.ratio2)
                    self._pixel(tile, lane, word, height, time)

    def _pixel(self, tile, lane, word, height, time):
        column = self.lanes * (tile.beat % 16) + lane
        x = tile.origin_x + column
        y = tile.origin_y + tile.beat // 16
        if word >> 23:
            sums = tile.moments
            sums[0] += 1
            sums[1] += x
            sums[2] += y
            sums[3] += height
            sums[4] += x * x
            sums[5] += x * y
            sums[6] += y * y
            sums[7] += x * height
            sums[8] += y * height

        pad = (word >> 12) & 0x7FF
        if pad & 0x600:
            return
        sums = tile.pads.get(pad)
        if sums is None:
            if len(tile.pads) == OPEN_PADS:
                self.drops = min(self.drops + 1, 0xFFFF)
                self.irq_status |= IRQ_DROPPED
                self.field_dropped = True
                return
            sums = tile.pads[pad] = [0, 0, 0, 0]
        sums[0] += 1
        sums[1] += height
        sums[2] += x
        sums[3] += y

    def _tile_end(self, tile, ok, time):
        if ok:
            stored = self.moments.get(tile.region)
            if stored is None:
                self.moments[tile.region] = [mask(value, 64) for value in tile.moments]
            else:
                self.moments[tile.region] = [mask(old + new, 64)
                                             for old, new in zip(stored, tile.moments)]
            for pad, (count, sz, sx, sy) in tile.pads.items():
                self.records[pad].flush(tile.region, count, sz, sx, sy)
        if tile.last:
            self._close_field(time)

    def _close_field(self, time):
        self.fields = mask(self.fields + 1, 16)
        planes = [plane_fit(self.moments.get(region)) for region in range(REGIONS)]
        job = _Job(self, time, self.records, planes, self.copy_vscale,
                   self.field_error, self.field_dropped)
        self.jobs.append(job)
        self.records = [PadRecord() for _ in range(PADS)]
        self.moments = {}
        self.ref_free = False
        self.field_open = False
        self.field_error = False
        self.field_dropped = False

    # registers

    def status(self, time):
        self.advance(time)
        return (self.ref_free | self.solver_busy(time) << 1 | (time < self.sweep_end) << 2
                | self.discarding << 3)

    def read(self, address, time):
        self.advance(time)
        address &= 0x1FFC
        if address & REF_BASE:
            entry = self.ref[(address >> 3) & 0x1FF]
            return entry >> 32 if address & 4 else entry & 0xFFFFFFFF
        values = {
            ADDR_ID: ID_VALUE,
            ADDR_CTRL: int(self.run),
            ADDR_STATUS: self.status(time),
            ADDR_IRQ_STATUS: self.irq_status,
            ADDR_IRQ_ENABLE: self.irq_enable,
            ADDR_RATIO1: self.ratio1,
            ADDR_RATIO2: self.ratio2,
            ADDR_VSCALE: self.vscale,
            ADDR_FIELDS: self.fields,
            ADDR_DROPS: self.drops,
            ADDR_FRAME_ERRORS: self.frame_errors,
        }
        return values.get(address & 0xFFF, 0)

    def write(self, address, data, strobe, time):
        self.advance(time)
        address &= 0x1FFC
        if address & REF_BASE:
            return self._write_ref(address, data, strobe)

        byte_mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)

        def merge(old, width):
            return mask((old & ~byte_mask) | (data & byte_mask), width)

        address &= 0xFFF
        if address == ADDR_CTRL:
            self.run = bool(merge(self.run, 1))
        elif address == ADDR_IRQ_STATUS:
            self.irq_status &= ~(data & byte_mask) & 0xF
        elif address == ADDR_IRQ_ENABLE:
            self.irq_enable = merge(self.irq_enable, 4)
        elif address == ADDR_RATIO1:
            self.ratio1 = merge(self.ratio1, 12)
        elif address == ADDR_RATIO2:
            self.ratio2 = merge(self.ratio2, 12)
        elif address == ADDR_VSCALE:
            self.vscale = merge(self.vscale, 16)
        return OKAY

    def _write_ref(self, address, data, strobe):
        if strobe != 0xF:
            return SLVERR
        index = (address >> 3) & 0x1FF
        if not address & 4:
            self.staging = (index, data & 0xFFFFFFFF)
            return OKAY
        if self.staging is None or self.staging[0] != index:
            return SLVERR
        self.ref[index] = (data & 0xFFFFFFFF) << 32 | self.staging[1]
        self.staging = None
        return OKAY

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)


# RUNNER

@dataclasses.dataclass
class Op:
    kind: int
    at_beat: int = 0
    address: int = 0
    data: int = 0
    strobe: int = 0xF


@dataclasses.dataclass
class Outcome:
    verdicts: list        # (word, last) in order
    optional: list        # per verdict: may be missing, since a core reset cut its field
    field_verdicts: list
    reads: dict           # op index to the value read
    responses: dict       # op index to OKAY or SLVERR
    beats: int
    cycles: int
    model: Hmc


class _Feed:
    def __init__(self, hmc, beats):
        self.hmc = hmc
        self.beats = beats
        self.next = 0
        self.time = 0
        self.reached = 0         # cycle at which the last accepted beat was seen

    def step(self, limit=NEVER):
        if self.next == len(self.beats):
            return False
        when = self.hmc.accept_time(self.time)
        if when >= limit:
            return False
        tdata, tuser, tlast = self.beats[self.next]
        self.hmc.beat(tdata, tuser, tlast, when)
        self.next += 1
        self.time = when + 1
        self.reached = when + 1
        return True

    def count(self, beats):
        while self.next < beats:
            if not self.step():
                raise ModelError("stream stalled at beat %d, waiting for beat %d"
                                 % (self.next, beats))
        return self.reached if beats else 0

    def until(self, time):
        while self.step(time):
            pass

    def drain(self):
        self.count(len(self.beats))


def run(beats, ops, lanes=LANES, timing=NOMINAL, strict=True):
    """Plays beats (tdata, tuser, tlast) and host operations as the bench does.

    With strict false, an access meant to be in flight at its reset may be
    served before it, which a first pass without verdict waits needs.
    """
    hmc = Hmc(lanes, timing)
    feed = _Feed(hmc, beats)
    reads = {}
    responses = {}
    done = 0

    for number, op in enumerate(ops):
        if op.kind == KIND_FINAL_READ:
            feed.drain()
            hmc.advance(NEVER - 1)
            last = hmc.verdicts[-1].time if hmc.verdicts else 0
            issue = max(done, feed.time, last)
        else:
            issue = max(done, feed.count(op.at_beat))

        if op.kind == KIND_WAIT_VERDICTS:
            while hmc.verdicts_by(max(issue, feed.time)) < op.data:
                if not feed.step():
                    hmc.advance(NEVER - 1)
                    if len(hmc.verdicts) < op.data:
                        raise ModelError("op %d waits for %d verdicts, the run gives %d"
                                         % (number, op.data, len(hmc.verdicts)))
                    break
            done = max(issue, hmc.verdicts[op.data - 1].time) if op.data else issue
            continue

        if op.kind == KIND_CORE_RESET:
            effect = issue + timing.reset_sync
            feed.until(effect)
            hmc.advance(effect)
            hmc.core_reset(effect)
            done = issue + timing.reset_hold + timing.reset_sync
            continue
        if op.kind == KIND_AXIL_RESET:
            effect = issue + timing.reset_sync
            feed.until(effect)
            hmc.axil_reset(effect)
            done = issue + timing.reset_hold + timing.reset_sync
            continue

        if op.kind in (KIND_READ_CORE_RESET, KIND_WRITE_AXIL_RESET):
            taken = issue + timing.host_latency
            feed.until(taken)
            hmc.advance(taken)
            served = hmc.ref_port_time(taken) if op.address & REF_BASE else taken
            effect = taken + timing.cut + timing.reset_sync
            if strict and served < effect + IN_FLIGHT_MARGIN:
                raise ModelError("op %d: the access is served at %d, before its reset at %d"
                                 % (number, served, effect))
            if op.kind == KIND_READ_CORE_RESET:
                if not op.address & REF_BASE:
                    raise ModelError("op %d: only a reference read waits across a core reset" % number)
                feed.until(effect)
                hmc.advance(effect)
                hmc.core_reset(effect)
                served = hmc.ref_port_time(effect + timing.reset_hold)
                feed.until(served)
                reads[number] = hmc.read(op.address, served)
                done = served + timing.host_response
            else:
                if not op.address & REF_BASE or not op.address & 4:
                    raise ModelError("op %d: only a high-half write waits across an AXI4-Lite reset"
                                     % number)
                # The core completes the write and drops its response.
                feed.until(served)
                responses[number] = hmc.write(op.address, op.data, op.strobe, served)
                hmc.axil_reset(served)
                done = effect + timing.reset_hold
            continue

        effect = issue + timing.host_latency
        feed.until(effect)
        # A full-strobe low-half write only fills the staging register, so it
        # does not wait for the bank.
        staging = (op.kind == KIND_WRITE and op.address & REF_BASE and not op.address & 4
                   and op.strobe == 0xF)
        if op.address & REF_BASE and not staging:
            hmc.advance(effect)
            effect = hmc.ref_port_time(effect)
            feed.until(effect)
        if op.kind in (KIND_READ, KIND_FINAL_READ):
            reads[number] = hmc.read(op.address, effect)
        elif op.kind in (KIND_WRITE, KIND_WRITE_ERROR):
            responses[number] = hmc.write(op.address, op.data, op.strobe, effect)
        else:
            raise ModelError("unknown host operation kind %d" % op.kind)
        done = effect + timing.host_response

    feed.drain()
    hmc.advance(NEVER - 1)
    verdicts = [(verdict.word, verdict.last) for verdict in hmc.verdicts]
    optional = [verdict.optional for verdict in hmc.verdicts]
    return Outcome(verdicts, optional, list(hmc.field_verdicts), reads, responses, feed.next, feed.time,
                   hmc)
