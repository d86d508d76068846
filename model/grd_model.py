#!/usr/bin/env python3
"""Reference model of the GRD front end: arithmetic, epochs, east-port beats and throughput."""

import argparse
import sys
from collections import namedtuple

GRID_CELLS = 3072
TILE_CELLS = 24
TILES_PER_AXIS = 128
PATCH_CELLS = 32
GRID_OFFSET = 1536 * 256
GRID_LIMIT = GRID_CELLS * 256
SCALE_ONE = 65536
MAX_BUCKETS = 16
MAX_CHUNKS = 32
CHUNK_ENTRIES = 16
VIS_CYCLES = 32
PATCH_BEATS = 256
# Merge loop latencies of the RTL in column 0, one cycle less for each column further east: from a bucket's last
# gridding cycle to its first east beat when the merger waits for it, and from the start of a buffer's next gridding
# to the east beat after the last one that its flush read
READY_LATENCY = 23
RESTART_LEAD = 5
ID_VALUE = 0x47524401

Record = namedtuple("Record", "marker u v real imag channel")
Location = namedtuple("Location", "tile ou ov pu pv")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Records

def record(u, v, real, imag, channel):
    word = u & 0xFFFFFF
    word |= (v & 0xFFFFFF) << 24
    word |= (real & 0xFFFF) << 48
    word |= (imag & 0xFFFF) << 64
    word |= (channel & 7) << 80
    return word


def marker():
    return 1 << 83


def decode(word):
    return Record(marker=bool(word >> 83 & 1), u=signed(word, 24), v=signed(word >> 24, 24),
                  real=signed(word >> 48, 16), imag=signed(word >> 64, 16), channel=word >> 80 & 7)


# Tiler

def grid_position(coordinate, scale):
    return ((coordinate * scale) >> 16) + GRID_OFFSET


def axis(position, phases):
    cell = position >> 8
    phase = ((position & 255) * phases) >> 8
    return cell // TILE_CELLS, cell % TILE_CELLS + 1, phase


def locate(u, v, scale, phases):
    """Tile, first-tap patch offsets and phases of a visibility, or None when it is off the grid."""
    gu = grid_position(u, scale)
    gv = grid_position(v, scale)
    if not (0 <= gu < GRID_LIMIT and 0 <= gv < GRID_LIMIT):
        return None
    tu, ou, pu = axis(gu, phases)
    tv, ov, pv = axis(gv, phases)
    return Location(tv * TILES_PER_AXIS + tu, ou, ov, pu, pv)


# Kernel taps

def taps(real, imag, location, u_row, v_row):
    """Yield (cell index, real, imaginary) for the 64 taps of one visibility."""
    for j in range(8):
        tr = (real * v_row[j]) >> 15
        ti = (imag * v_row[j]) >> 15
        row = (location.ov + j) * PATCH_CELLS
        for i in range(8):
            yield row + location.ou + i, (tr * u_row[i]) >> 15, (ti * u_row[i]) >> 15


class Patch:
    def __init__(self):
        self.real = [0] * (PATCH_CELLS * PATCH_CELLS)
        self.imag = [0] * (PATCH_CELLS * PATCH_CELLS)
        self.count = 0
        self.row_pairs = 0

    def add(self, real, imag, location, u_row, v_row):
        for cell, cr, ci in taps(real, imag, location, u_row, v_row):
            self.real[cell] = (self.real[cell] + cr) & 0xFFFFFFFF
            self.imag[cell] = (self.imag[cell] + ci) & 0xFFFFFFFF
        self.count += 1
        self.row_pairs = max(self.row_pairs, (location.ov + 7) // 2 + 1)

    def beats(self):
        """The 256 beats of the flush, each a 256-bit integer."""
        for beat in range(PATCH_BEATS):
            data = 0
            for bank in range(4):
                u = 2 * (beat & 15) + (bank & 1)
                v = 2 * (beat >> 4) + (bank >> 1)
                cell = v * PATCH_CELLS + u
                data |= (self.imag[cell] << 32 | self.real[cell]) << (64 * bank)
            yield data


def kernel_row(phase, phases, width, extreme=False):
    """A smooth Q1.15 row with negative tails; the bench loads the same shape."""
    row = []
    for tap in range(8):
        distance = (tap - 3) * phases - phase
        value = 32767 - (distance * distance * 32767) // (width * phases * phases)
        row.append(max(-32768, min(32767, value)))
    if extreme:
        row[0] = -32768
    return row


# Block

Beat = namedtuple("Beat", "data tile last epoch_end")


class Block:
    """Functional model of the whole block.

    Records are taken one at a time. An overflow report reaches the distributor after report_lag further visibilities
    have left it, or before the next marker, whichever comes first; report_lag=0 is the outcome of paced traffic.
    """

    def __init__(self, phases=8, report_lag=0):
        self.phases = phases
        self.report_lag = report_lag
        self.scale = [0] * 8
        self.stage = [[0] * 4 for _ in range(8)]
        self.ku = [[[0] * 8 for _ in range(phases)] for _ in range(8)]
        self.kv = [[[0] * 8 for _ in range(phases)] for _ in range(8)]
        self.run = 0
        self.distributor_epoch = 0
        self.slice_epoch = [0] * 8
        self.buckets = {}
        self.closed = {}
        self.reports = []
        self.epochs = []
        self.counters = dict(records=0, markers=0, epochs=0, overflows=0, patches=0)
        self.dropped = [0] * 8
        self.gridded = [0] * 8

    # registers

    def write(self, address, data):
        if address == 0x001:
            self.run = data & 1
        if address < 0x100 or address >= 0x900:
            return
        index = (address >> 8) - 1
        offset = address & 0xFF
        if offset == 0x00:
            self.scale[index] = data & 0x3FFFF
        elif 0x04 <= offset <= 0x07:
            self.stage[index][offset - 4] = data & 0xFFFFFFFF
        elif offset == 0x08:
            row = data & 15
            if row < self.phases:
                table = self.kv if data >> 4 & 1 else self.ku
                table[index][row] = [signed(self.stage[index][tap // 2] >> (16 * (tap % 2)), 16) for tap in range(8)]

    def read(self, address):
        top = {0x000: ID_VALUE, 0x001: self.run, 0x003: self.phases, 0x004: self.counters["records"],
               0x005: self.counters["markers"], 0x006: self.counters["epochs"], 0x007: self.counters["overflows"],
               0x008: self.counters["patches"]}
        if address < 0x100:
            return top.get(address, 0) & 0xFFFFFFFF
        if address >= 0x900:
            return 0
        index = (address >> 8) - 1
        offset = address & 0xFF
        if offset == 0x00:
            return self.scale[index]
        if offset == 0x01:
            return self.dropped[index]
        if offset == 0x02:
            return self.gridded[index]
        if 0x04 <= offset <= 0x07:
            return self.stage[index][offset - 4]
        for base, table in ((0x40, self.ku), (0x80, self.kv)):
            if base <= offset < base + 4 * self.phases:
                row = table[index][(offset - base) // 4]
                word = (offset - base) % 4
                return (row[2 * word] & 0xFFFF) | (row[2 * word + 1] & 0xFFFF) << 16
        return 0

    # epochs

    def _directory(self, index, epoch):
        return self.buckets.setdefault((index, epoch), {})

    def _close_slice(self, index, epoch):
        if self.slice_epoch[index] == epoch:
            self.slice_epoch[index] = epoch + 1

    def _close_distributor(self, overflow):
        epoch = self.distributor_epoch
        for index in range(8):
            self._close_slice(index, epoch)
        self.distributor_epoch += 1
        if overflow:
            self.counters["overflows"] += 1
        self._finish(epoch)

    def _handle_reports(self, upto_lag):
        while self.reports and (not upto_lag or self.reports[0][1] <= 0):
            epoch, _ = self.reports.pop(0)
            if epoch == self.distributor_epoch:
                self._close_distributor(overflow=True)

    def _finish(self, epoch):
        patches = []
        for index in range(8):
            for tile, patch in self._directory(index, epoch).items():
                patches.append((tile, index, patch))
        patches.sort(key=lambda item: (item[0], item[1]))
        self.epochs.append(patches)
        self.counters["epochs"] += 1
        self.counters["patches"] += len(patches)

    def send(self, word):
        item = decode(word)
        if item.marker:
            self.counters["markers"] += 1
            self._handle_reports(upto_lag=False)
            self._close_distributor(overflow=False)
            return
        self.counters["records"] += 1
        self.reports = [(epoch, lag - 1) for epoch, lag in self.reports]
        self._handle_reports(upto_lag=True)
        index = item.channel
        location = locate(item.u, item.v, self.scale[index], self.phases)
        if location is None:
            self.dropped[index] += 1
            return
        epoch = self.slice_epoch[index]
        directory = self._directory(index, epoch)
        chunks = sum((patch.count + CHUNK_ENTRIES - 1) // CHUNK_ENTRIES for patch in directory.values())
        patch = directory.get(location.tile)
        needs_bucket = patch is None and len(directory) == MAX_BUCKETS
        needs_chunk = (patch is None or patch.count % CHUNK_ENTRIES == 0) and chunks == MAX_CHUNKS
        if needs_bucket or needs_chunk:
            self.slice_epoch[index] = epoch + 1
            self.reports.append((epoch, self.report_lag))
            self._handle_reports(upto_lag=True)
            directory = self._directory(index, epoch + 1)
            patch = None
        if patch is None:
            patch = directory.setdefault(location.tile, Patch())
        patch.add(item.real, item.imag, location, self.ku[index][location.pu], self.kv[index][location.pv])
        self.gridded[index] += 1

    def beats(self):
        for patches in self.epochs:
            if not patches:
                yield Beat(0, 0, 0, 1)
                continue
            for number, (tile, _, patch) in enumerate(patches):
                for beat, data in enumerate(patch.beats()):
                    last = beat == PATCH_BEATS - 1
                    yield Beat(data, tile, int(last), int(last and number == len(patches) - 1))


# Throughput

def throughput(epochs, west_cycles=None, first=1, last=None, ready_latency=READY_LATENCY, restart_lead=RESTART_LEAD):
    """Cycle-level schedule of gridding and east flushes.

    epochs is a list of epochs, each a list of (tile, slice, visibilities, row pairs) in east order, where the row pairs
    that the patch writes (counted from its first row) may be left out for all 16. A slice grids its patches in that
    order at 32 cycles per visibility into one of its two buffers, and a buffer is free again once its flush has read
    those row pairs, 16 beats each. The east port takes one patch per 256 cycles in the merge order, or one cycle for an
    empty epoch. The records of epoch e take west_cycles[e] and start once epoch e - 3 has finished (records wait while
    two closed epochs are unfinished); its marker leaves once epoch e - 2 has finished. A patch can start on the east
    port ready_latency cycles after its gridding ends, and its buffer takes the next bucket restart_lead cycles before
    the east beat after its last read, both less the slice's column. Figures are taken over epochs first..last.
    """
    count = len(epochs)
    last = count - 1 if last is None else last
    west_cycles = west_cycles or [0] * count
    close = [0] * count
    finish = [0] * count
    gridder_free = [0] * 8
    buffer_free = [[0, 0] for _ in range(8)]
    east_spans = []
    east_free = 0
    for epoch, patches in enumerate(epochs):
        start = max(close[epoch - 1] if epoch >= 1 else 0, finish[epoch - 3] if epoch >= 3 else 0)
        close[epoch] = max(start + west_cycles[epoch], finish[epoch - 2] if epoch >= 2 else 0)
        pending = {index: [item for item in patches if item[1] == index] for index in range(8)}
        ready = {}
        granted = 0
        progress = True
        while progress:
            progress = False

            # gridding, while a buffer is free
            for index in range(8):
                while pending[index]:
                    free = [number for number in range(2) if buffer_free[index][number] is not None]
                    if not free:
                        break
                    buffer = min(free, key=lambda number: buffer_free[index][number])
                    tile, _, visibilities, *row_pairs = pending[index].pop(0)
                    begin = max(gridder_free[index], close[epoch], buffer_free[index][buffer])
                    gridder_free[index] = begin + VIS_CYCLES * visibilities
                    buffer_free[index][buffer] = None
                    reads = PATCH_BEATS * row_pairs[0] // 16 if row_pairs else PATCH_BEATS
                    ready[(tile, index)] = (gridder_free[index] + ready_latency - index % 4, buffer, reads)
                    progress = True

            # merge, in tile order
            while granted < len(patches):
                tile, index = patches[granted][:2]
                if (tile, index) not in ready:
                    break
                done, buffer, reads = ready[(tile, index)]
                begin = max(east_free, done)
                east_free = begin + PATCH_BEATS
                buffer_free[index][buffer] = begin + reads - restart_lead + index % 4
                east_spans.append((epoch, begin, east_free))
                granted += 1
                progress = True
        if granted < len(patches):
            raise RuntimeError(f"schedule stuck in epoch {epoch}")
        if not patches:
            east_spans.append((epoch, east_free, east_free + 1))
            east_free += 1
        finish[epoch] = east_free

    # Steady state: epoch finishes over the window, per visibility of the busiest slice.
    visibilities = max(sum(item[2] for patches in epochs[first:last + 1] for item in patches if item[1] == index)
                       for index in range(8))
    before = finish[first - 1] if first >= 1 else 0
    vis_cycles = (finish[last] - before) / visibilities if visibilities else 0.0
    window = [span for span in east_spans if first <= span[0] <= last]
    patch_cycles = (window[-1][2] - window[0][1]) / len(window) if window else 0.0
    return vis_cycles, patch_cycles, finish


def bucket_epochs(block):
    return [[(tile, index, patch.count, patch.row_pairs) for tile, index, patch in patches] for patches in block.epochs]


# Workloads shared with the bench

class Random:
    """32-bit linear congruential generator, the same in the bench."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF

    def next(self):
        self.state = (self.state * 1664525 + 1013904223) & 0xFFFFFFFF
        return self.state

    def below(self, limit):
        return (self.next() >> 8) % limit


def bench_scale(index):
    return 65280 + 64 * index


def bench_kernel_writes(phases, slices=range(8)):
    """Register writes that load slices: the scale, then u row p and v row P-1-p from one staging row."""
    writes = []
    for index in slices:
        base = 0x100 * (index + 1)
        writes.append((base, bench_scale(index)))
        for phase in range(phases):
            row = kernel_row(phase, phases, 9, extreme=(phase == phases - 1))
            for word in range(4):
                writes.append((base + 4 + word, (row[2 * word] & 0xFFFF) | (row[2 * word + 1] & 0xFFFF) << 16))
            writes.append((base + 8, phase))
            writes.append((base + 8, 1 << 4 | (phases - 1 - phase)))
    return writes


def workload_records(epochs=5, baselines=2, steps=160, speed=12, seed=1):
    """Baseline-major uv tracks, eight channels per time step, one marker per block of time steps."""
    generator = Random(seed)
    tracks = []
    for _ in range(baselines):
        u0 = (generator.below(2401) - 1200) * 256
        v0 = (generator.below(2401) - 1200) * 256
        du = generator.below(2 * speed + 1) - speed
        dv = generator.below(2 * speed + 1) - speed
        tracks.append((u0, v0, du, dv))
    words = []
    for epoch in range(epochs):
        for u0, v0, du, dv in tracks:
            for step in range(epoch * steps, (epoch + 1) * steps):
                for channel in range(8):
                    sample = generator.next()
                    words.append(record(u0 + du * step, v0 + dv * step, signed(sample, 16), signed(sample >> 16, 16),
                                        channel))
        words.append(marker())
    return words


def coordinate(position, scale):
    """A record coordinate that the tiler maps to grid position (cells with 8 fraction bits) or just above it."""
    return -((-(position - GRID_OFFSET) * SCALE_ONE) // scale)


def small_bucket_records(epochs=2, buckets=2, visibilities=3, seed=7):
    """Buckets of a few visibilities, in tiles that pairs of slices share."""
    generator = Random(seed)
    words = []
    for _ in range(epochs):
        for index in range(8):
            for bucket in range(buckets):
                cell_u = (40 + 2 * bucket + (index & 1)) * TILE_CELLS + 8
                cell_v = (60 + (index >> 2)) * TILE_CELLS + 8
                for _ in range(visibilities):
                    sample = generator.next()
                    u = coordinate((cell_u + generator.below(8)) * 256 + generator.below(256), bench_scale(index))
                    v = coordinate((cell_v + generator.below(8)) * 256 + generator.below(256), bench_scale(index))
                    words.append(record(u, v, signed(sample, 16), signed(sample >> 16, 16), index))
        words.append(marker())
    return words


def run_block(writes, words, phases=8, report_lag=0):
    block = Block(phases, report_lag)
    for address, data in writes:
        block.write(address, data)
    for word in words:
        block.send(word)
    return block


# Golden case

def golden_case(phases=8):
    """Register writes and records of the golden case, free of overflows so that its beats are exact."""
    active = (0, 3, 5, 7)
    scales = [65536, 0x3FFFF, 16384, 65535, 32769, 98304, 40000, 65728]
    writes = bench_kernel_writes(phases, active) + [(0x100 * (index + 1), scales[index]) for index in active]
    generator = Random(2024)
    words = []

    def visibility(index, cell_u, cell_v, fraction_u, fraction_v, real, imag):
        scale = scales[index]
        u = coordinate(cell_u * 256 + fraction_u, scale)
        v = coordinate(cell_v * 256 + fraction_v, scale)
        words.append(record(u, v, real, imag, index))

    # two tiles that slices share
    for index in active:
        for _ in range(10):
            sample = generator.next()
            visibility(index, (60 + generator.below(2)) * 24 + generator.below(24), 70 * 24 + generator.below(24),
                       generator.below(256), generator.below(256), signed(sample, 16), signed(sample >> 16, 16))
    words.append(marker())

    # an empty epoch, then the grid edges, extreme samples and records off the grid
    words.append(marker())
    for index in (0, 5):
        visibility(index, 0, 0, 0, 0, -32768, -32768)
        visibility(index, 3070, 3070, 0, 0, 32767, -32768)
        visibility(index, 3071, 0, 128, 3, -32768, 32767)
    words.append(record(-(1 << 23), 0, 100, 100, 3))
    words.append(record(0, (1 << 23) - 1, 100, 100, 7))
    words.append(marker())

    # all channels interleaved in one tile
    for step in range(40):
        for index in active:
            sample = generator.next()
            visibility(index, 1500 + step % 5, 1490 + step % 7, generator.below(256), generator.below(256),
                       signed(sample, 16), signed(sample >> 16, 16))
    words.append(marker())
    return phases, writes, words


def write_golden(path, command, phases):
    """One 288-bit word a line: a header, then register writes, records and east beats."""
    phases, writes, words = golden_case(phases)
    block = run_block(writes, words, phases)
    beats = list(block.beats())
    lines = [f"// {command}",
             f"// header: phases, writes, records, beats; write: address << 32 | data; record: rec_data;",
             f"// beat: patch_epoch_end << 271 | patch_last << 270 | patch_tile << 256 | patch_data",
             f"{phases:x}", f"{len(writes):x}", f"{len(words):x}", f"{len(beats):x}"]
    lines += [f"{address << 32 | data & 0xFFFFFFFF:x}" for address, data in writes]
    lines += [f"{word:x}" for word in words]
    lines += [f"{beat.epoch_end << 271 | beat.last << 270 | beat.tile << 256 | beat.data:x}" for beat in beats]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(beats)


# Figures

def figures():
    phases = 8
    writes = bench_kernel_writes(phases)
    block = run_block(writes, workload_records(), phases)
    epochs = bucket_epochs(block)
    sizes = [item[2] for patches in epochs for item in patches]
    west = [8 * 2 * 160 + 1] * len(epochs)
    vis_cycles, _, _ = throughput(epochs, west, first=2, last=len(epochs) - 1)
    print(f"workload: {len(epochs)} epochs, {len(sizes)} patches, {sum(sizes) / len(sizes):.1f} visibilities a bucket")
    print(f"FIGURE vis_cycles {vis_cycles:.2f}")
    block = run_block(writes, workload_records(epochs=40), phases)
    epochs = bucket_epochs(block)
    vis_cycles, _, _ = throughput(epochs, [west[0]] * len(epochs), first=2, last=len(epochs) - 1)
    ideal, _, _ = throughput(epochs, [west[0]] * len(epochs), first=2, last=len(epochs) - 1, ready_latency=0,
                             restart_lead=0)
    print(f"workload tracks over 40 epochs: vis_cycles {vis_cycles:.2f} ({ideal:.2f} without latencies)")
    block = run_block(writes, workload_records(epochs=3, steps=72), phases)
    epochs = bucket_epochs(block)
    vis_cycles, _, _ = throughput(epochs, [8 * 2 * 72 + 1] * 3, first=1, last=2)
    ideal, _, _ = throughput(epochs, [8 * 2 * 72 + 1] * 3, first=1, last=2, ready_latency=0, restart_lead=0)
    print(f"bench's workload, 3 epochs of 72 steps: vis_cycles {vis_cycles:.2f} ({ideal:.2f} without latencies)")

    block = run_block(writes, small_bucket_records(), phases)
    epochs = bucket_epochs(block)
    _, patch_cycles, _ = throughput(epochs, first=0)
    print(f"small buckets: {sum(len(patches) for patches in epochs)} patches")
    print(f"FIGURE patch_cycles {patch_cycles:.2f}")

    print("short-bucket condition, 12 epochs, figures over epochs 2 to 9:")
    cases = [("200 and 8, same tiles in every slice", [200, 8], False),
             ("200 and 8, staggered tiles", [200, 8], True),
             ("300 and four of 8, same tiles", [300, 8, 8, 8, 8], False),
             ("300 and four of 8, staggered tiles", [300, 8, 8, 8, 8], True),
             ("100, 100 and four of 8, staggered", [100, 100, 8, 8, 8, 8], True),
             ("eight of 13 (east port limits)", [13] * 8, False)]
    for name, sizes, staggered in cases:
        patches = []
        for index in range(8):
            shift = index % len(sizes) if staggered else 0
            for bucket, size in enumerate(sizes[shift:] + sizes[:shift]):
                patches.append((16 * bucket + index, index, size))
        patches.sort()
        vis_cycles, patch_cycles, _ = throughput([patches] * 12, first=2, last=9)
        print(f"  {name:40s} vis_cycles {vis_cycles:6.2f}  patch_cycles {patch_cycles:6.1f}")


# Self-test

def selftest():
    failures = []

    def check(condition, what):
        if not condition:
            failures.append(what)

    # record fields
    word = record(-5, 77, -32768, 32767, 6)
    check(decode(word) == Record(False, -5, 77, -32768, 32767, 6), "record round trip")
    check(decode(marker()).marker, "marker kind bit")

    # tiler at scale 1.0
    check(locate(0, 0, SCALE_ONE, 8) == Location(64 * 128 + 64, 1, 1, 0, 0), "grid centre")
    check(locate(-GRID_OFFSET, -GRID_OFFSET, SCALE_ONE, 8) == Location(0, 1, 1, 0, 0), "grid origin")
    check(locate(-GRID_OFFSET - 1, 0, SCALE_ONE, 8) is None, "below the grid")
    check(locate(GRID_OFFSET, 0, SCALE_ONE, 8) is None, "above the grid")
    check(locate(GRID_OFFSET - 1, 0, SCALE_ONE, 8) == Location(64 * 128 + 127, 24, 1, 7, 0), "last cell")
    check(locate(100, -100, SCALE_ONE, 16).pu == (100 * 16) >> 8, "phase")
    check(locate(-1, 0, 32768, 8) == locate(-1, 0, 32768, 8) and grid_position(-1, 32768) == GRID_OFFSET - 1,
          "floor of a negative product")
    check(grid_position(-(1 << 23), 0x3FFFF) == ((-(1 << 23) * 0x3FFFF) >> 16) + GRID_OFFSET, "largest product")

    # taps and the 17-bit intermediate
    patch = Patch()
    row = [-32768] * 8
    patch.add(-32768, -32768, Location(0, 1, 1, 0, 0), row, row)
    check(patch.real[1 * 32 + 1] == (-32768) & 0xFFFFFFFF, "extreme taps")
    patch = Patch()
    patch.add(1000, -1000, Location(0, 2, 3, 0, 0), [16384] * 8, [32767] * 8)
    tr = (1000 * 32767) >> 15
    check(patch.real[3 * 32 + 2] == (tr * 16384) >> 15, "tap value")
    check(patch.imag[3 * 32 + 2] == ((((-1000 * 32767) >> 15) * 16384) >> 15) & 0xFFFFFFFF, "negative tap")
    check(patch.real[10 * 32 + 9] == (tr * 16384) >> 15 and patch.real[11 * 32 + 2] == 0, "tap extent")

    # beat format
    patch = Patch()
    patch.real[5 * 32 + 3] = 0x11
    patch.imag[5 * 32 + 3] = 0x22
    beats = list(patch.beats())
    check(beats[2 * 16 + 1] >> 192 == (0x22 << 32 | 0x11), "beat bank and address")
    check(sum(1 for data in beats if data) == 1, "other beats zero")

    # register file
    block = Block(8)
    for word in range(4):
        block.write(0x104 + word, (2 * word + 1) << 16 | (2 * word))
    block.write(0x108, 0x13)
    check(block.kv[0][3] == list(range(8)), "commit to v row")
    check(block.read(0x18C + 1) == (3 << 16 | 2), "v table readback")
    block.write(0x108, 0x08)
    check(block.read(0x140 + 4 * 8) == 0, "row beyond the phases")
    check(block.read(0x900) == 0 and block.read(0x009) == 0 and block.read(0x000) == ID_VALUE, "unmapped addresses")

    # epochs: 17th bucket, 33rd chunk, marker, empty epoch, order
    block = Block(8)
    block.write(0x100, SCALE_ONE)
    block.write(0x200, SCALE_ONE)
    for tile in range(17):
        block.send(record((tile * 24 + 5) * 256 - GRID_OFFSET, 0, 1000, 0, 0))
    check(block.counters["overflows"] == 1 and len(block.epochs) == 1 and len(block.epochs[0]) == 16, "17th bucket")
    block.send(marker())
    check(len(block.epochs) == 2 and len(block.epochs[1]) == 1, "marker after an overflow")
    block.send(marker())
    check(block.epochs[2] == [], "empty epoch")
    for tile in range(16):
        for _ in range(17 if tile < 15 else 32):
            block.send(record((tile * 24 + 5) * 256 - GRID_OFFSET, 0, 1000, 0, 1))
    check(block.counters["overflows"] == 1, "32 chunks fit")
    block.send(record((15 * 24 + 5) * 256 - GRID_OFFSET, 0, 1000, 0, 1))
    check(block.counters["overflows"] == 2, "33rd chunk")
    block.send(record(0, 0, 5, 5, 1))
    block.send(record(0, 0, 5, 5, 0))
    block.send(marker())
    check([(tile, index) for tile, index, _ in block.epochs[-1]] == [(8207, 1), (8256, 0), (8256, 1)], "tile order")
    beats = list(block.beats())
    check(beats[16 * 256 - 1].epoch_end and not beats[255].epoch_end and beats[17 * 256 - 1].epoch_end, "epoch ends")
    check(beats[17 * 256] == Beat(0, 0, 0, 1), "empty epoch beat")

    # a late overflow report is dropped after a marker
    block = Block(8, report_lag=3)
    block.write(0x100, SCALE_ONE)
    block.write(0x200, SCALE_ONE)
    for tile in range(17):
        block.send(record((tile * 24 + 5) * 256 - GRID_OFFSET, 0, 1000, 0, 0))
    block.send(record(0, 0, 5, 5, 1))
    check(len(block.epochs) == 0, "report still on its way")
    block.send(marker())
    check(len(block.epochs) == 2 and block.counters["overflows"] == 1, "marker waits for the report")
    check([index for _, index, _ in block.epochs[0]] == [0] * 16 + [1] and len(block.epochs[1]) == 1,
          "records behind a late report")

    # throughput
    vis_cycles, _, _ = throughput([[(0, 0, 100)]] * 6, first=1, last=4)
    check(abs(vis_cycles - 32) < 1e-9, "long buckets grid back to back")
    _, patch_cycles, _ = throughput([[(tile, index, 1) for tile in range(4) for index in range(8)]] * 4, first=1,
                                    last=2)
    check(abs(patch_cycles - 256) < 1e-9, "east port limit")

    # golden case has no overflow
    for phases in (4, 8, 16):
        phases, writes, words = golden_case(phases)
        block = run_block(writes, words, phases)
        check(block.counters["overflows"] == 0, f"golden case free of overflows at {phases} phases")
        check(block.counters["epochs"] == 4 and block.epochs[1] == [], f"golden case epochs at {phases} phases")

    for failure in failures:
        print(f"selftest: FAIL {failure}")
    print(f"selftest: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--golden", metavar="FILE", help="write the golden case for the bench")
    parser.add_argument("--phases", type=int, default=8, help="KERNEL_PHASES of the golden case (4 to 16)")
    parser.add_argument("--figures", action="store_true", help="print throughput figures of the bench workloads")
    options = parser.parse_args()
    status = 0
    if options.selftest:
        status |= 0 if selftest() else 1
    if options.golden:
        command = f"python3 model/grd_model.py --golden {options.golden} --phases {options.phases}"
        count = write_golden(options.golden, command, options.phases)
        print(f"wrote {options.golden}: {count} beats")
    if options.figures:
        figures()
    if not (options.selftest or options.golden or options.figures):
        parser.print_help()
    return status


if __name__ == "__main__":
    sys.exit(main())
