#!/usr/bin/env python3
# Test case generator

import argparse
import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from htt_model import (  # noqa: E402
    CONTROL, CORRIDOR_WIDTH, FRAME_CYCLES, GEOMETRY_A, GEOMETRY_B, ID, LATENCY, LIST_ENTRIES,
    PEAK_MIN_COUNT, ROWS, SLOTS, STATUS, STRAY_MARKERS, WINDOW_END, AmbiguousCase,
    HttModel, geometry_words, make_word)

CURVATURE_BINS = 8
CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
EVENT_KINDS = {"write": 1, "read": 2, "reset": 3}
RESET_PULSE_NS = 20
EVENT_SPACING = 600

# The model is run once for each placement of the asynchronous actions.
# Outputs that differ between the runs are marked as open.
TIMINGS = [
    dict(write_landing=480, read_served=170, reset_release=4),
    dict(write_landing=400, read_served=120, reset_release=3),
    dict(write_landing=700, read_served=600, reset_release=8),
]


class Case:
    """Traffic of one case: lead frames before the lock, then data frames 0 to frames - 1."""

    def __init__(self, name, frames, min_count=3, width=4, lead=1):
        self.name = name
        self.frames = frames
        self.lead = lead
        self.cycles = FRAME_CYCLES * (frames + lead - 1) + WINDOW_END
        self.geometry = [(0, 0, 0, 0)] * ROWS
        self.min_count = min_count
        self.width = width
        self.words = {}
        self.markers = set(range(0, self.cycles, FRAME_CYCLES))
        self.events = []
        self.lists_alternate = True

    def start(self, frame):
        return FRAME_CYCLES * (frame + self.lead)

    def put_at(self, cycle, word):
        if cycle in self.words or cycle - 1 in self.words or cycle + 1 in self.words:
            raise ValueError("%s: cycle %d already holds a word" % (self.name, cycle))
        if cycle + 1 < self.cycles:
            self.words[cycle] = word

    def put(self, frame, slot, word):
        self.put_at(self.start(frame) + 2 * slot, word)

    def free(self, frame, slot):
        return self.start(frame) + 2 * slot not in self.words

    def config(self):
        # Skip the words that keep their reset value of 0
        writes = [(CONTROL, 1)]
        for row, (offset, pitch, step, threshold) in enumerate(self.geometry):
            geometry_a, geometry_b = geometry_words(offset, pitch, step, threshold)
            if geometry_a:
                writes.append((GEOMETRY_A + row, geometry_a))
            if geometry_b:
                writes.append((GEOMETRY_B + row, geometry_b))
        writes += [(PEAK_MIN_COUNT, self.min_count), (CORRIDOR_WIDTH, self.width), (CONTROL, 0)]
        return writes

    def stimulus(self):
        cycles = [[1 if cycle in self.markers else 0, 0, 0] for cycle in range(self.cycles)]
        for cycle, word in self.words.items():
            cycles[cycle][1:] = [word >> 24 & 0xFF, word >> 8 & 0xFF]
            cycles[cycle + 1][1:] = [word >> 16 & 0xFF, word & 0xFF]
        return [tuple(cycle) for cycle in cycles]


# Model runs and files

def simulate(case):
    cycles = sorted(event[0] for event in case.events)
    for earlier, later in zip(cycles, cycles[1:]):
        if later - earlier < EVENT_SPACING:
            raise ValueError("%s: events at %d and %d overlap" % (case.name, earlier, later))
    config = case.config()
    stimulus = case.stimulus()
    traces = [HttModel(CURVATURE_BINS, **timing).run(config, stimulus, case.events) for timing in TIMINGS]
    nominal = traces[0]

    # Open every output that depends on where an asynchronous action lands
    open_edges = list(nominal.open)
    for trace in traces[1:]:
        for edge in range(case.cycles):
            if (trace.tx_frame[edge], trace.tx_data[edge]) != (nominal.tx_frame[edge], nominal.tx_data[edge]):
                open_edges[edge] = True
            open_edges[edge] = open_edges[edge] or trace.open[edge]
        if blocks_of(trace) != blocks_of(nominal):
            raise AmbiguousCase("%s: track lists depend on action timing" % case.name)
        if trace.reads != nominal.reads:
            raise AmbiguousCase("%s: register reads depend on action timing" % case.name)

    # Check that block j is list j mod 2, or that the lists carry nothing
    blocks = blocks_of(nominal)
    empty = all(not entries and not overflow for _, _, entries, overflow in blocks)
    for index, (_, list_index, _, _) in enumerate(blocks):
        if list_index != index % 2 and not empty and case.lists_alternate:
            raise AmbiguousCase("%s: block %d is list %d" % (case.name, index, list_index))
    return config, stimulus, nominal, open_edges


def blocks_of(trace):
    return [(frame.start, frame.number % 2, frame.track_list.entries, frame.track_list.overflow)
            for frame in trace.blocks]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(case, folder):
    config, stimulus, trace, open_edges = simulate(case)
    base = os.path.join(folder, case.name)
    write_lines(base + ".config.hex", ["%04x%08x" % write for write in config])
    write_lines(base + ".stim.hex", ["%05x" % (frame << 16 | a << 8 | b) for frame, a, b in stimulus])
    write_lines(base + ".expect.hex", [
        "%05x" % (int(open_edges[edge]) << 17 | trace.tx_frame[edge] << 16 | trace.tx_data[edge])
        for edge in range(case.cycles)])

    if case.events:
        reads = {(cycle, address): value for cycle, address, value in trace.reads}
        lines = []
        for cycle, kind, address, data in sorted(case.events):
            if kind == "read":
                data = reads[(cycle, address)]
            lines.append("%06x%02x%04x%08x" % (cycle, EVENT_KINDS[kind], address, data))
        write_lines(base + ".events.hex", lines)

    lines = []
    for frame in trace.blocks:
        index = frame.number % 2
        lines.append("%08x" % frame.track_list.status_word(index))
        lines += ["%08x" % frame.track_list.entry_word(entry) for entry in range(LIST_ENTRIES)]
    write_lines(base + ".tracks.hex", lines)

    kept = sum(1 for frame in trace.blocks for edge in range(frame.start + LATENCY, frame.start + WINDOW_END, 2)
               if edge + 1 < case.cycles and (trace.tx_data[edge] or trace.tx_data[edge + 1]))
    seeds = sum(1 for word in case.words.values() if word >> 31 and word & 0x1FF)
    return "%-9s %6d cycles %5d words %5d seeds %6d kept %4d open %2d events %2d lists" % (
        case.name, case.cycles, len(case.words), seeds, kept, sum(open_edges), len(case.events), len(trace.blocks))


# Realistic geometry and tracks

def realistic_geometry(rng, step_sign):
    rows = []
    for row in range(ROWS):
        pitch = rng.randint(150, 230)
        offset = (65536 - 255 * pitch) // 2 + rng.randint(-1500, 1500)
        step = int(step_sign(row) * (30 + 1.5 * row))
        rows.append((offset, pitch, step, rng.randint(60, 180)))
    return rows


def track_pad(geometry, angle, k):
    """Return the pad whose bin(k) is closest to an angle (in 1/64 bins)."""
    offset, pitch, step, _ = geometry
    if pitch == 0:
        return None
    azimuth = angle - (2 * k - (CURVATURE_BINS - 1)) * step
    return round((azimuth - offset) / pitch)


def free_slot(case, rng, frame):
    while True:
        slot = rng.randrange(SLOTS)
        if case.free(frame, slot):
            return slot


def add_track(case, rng, frame):
    """Place the seeds of one track and the low words beside it."""
    k = rng.randrange(CURVATURE_BINS)
    angle = rng.randint(150 * 64, 870 * 64)
    first = rng.randint(0, 24)
    for row in range(first, min(ROWS, first + rng.randint(28, 64))):
        if rng.random() < 0.15:
            continue
        threshold = case.geometry[row][3]
        pad = track_pad(case.geometry[row], angle, k)
        if pad is None or not 0 <= pad <= 255:
            continue
        adc = threshold + rng.randint(0, 150) if rng.random() < 0.85 else max(1, threshold - rng.randint(1, 40))
        case.put(frame, free_slot(case, rng, frame), make_word(1, row, pad, rng.randrange(256), min(adc, 511)))

        # Place a low word near the track, kept only inside the corridor
        if rng.random() < 0.5:
            side = rng.randint(-8, 8)
            if 0 <= pad + side <= 255:
                low = max(1, threshold - rng.randint(1, 50))
                case.put(frame, free_slot(case, rng, frame), make_word(0, row, pad + side, rng.randrange(256), low))


def fill_random(case, rng, frame, seed_rate=0.10):
    """Fill the free slots of a frame (-1 for the marker frame) with noise."""
    for slot in range(SLOTS):
        if not case.free(frame, slot) or case.start(frame) + 2 * slot + 1 >= case.cycles:
            continue
        draw = rng.random()
        if draw < 0.05:
            continue
        row = rng.randrange(ROWS)
        pad = rng.randrange(256)
        time = rng.randrange(256)
        if draw < 0.08:
            case.put(frame, slot, make_word(rng.randrange(2), row, pad, time, 0))
            continue
        threshold = case.geometry[row][3]
        adc = min(511, max(1, threshold + round(rng.gauss(0, 40))))
        case.put(frame, slot, make_word(int(rng.random() < seed_rate), row, pad, time, adc))


# Cases

def workload():
    case = Case("workload", 12)
    for row in range(ROWS):
        case.geometry[row] = (448 + 80 * row, 232, 64, 20 + row % 8)

    # Make every slot a unique seed kept by its threshold
    for index in range(case.cycles // 2):
        row = index % ROWS
        threshold = case.geometry[row][3]
        adc = threshold + index * 37 % (512 - threshold)
        case.put_at(2 * index, make_word(1, row, index // ROWS % 256, index * 7 % 256, adc))
    if len(set(case.words.values())) != len(case.words):
        raise ValueError("workload words repeat")
    return case


def random_case(name, seed, step_sign, min_count, width):
    rng = random.Random(seed)
    case = Case(name, 8, min_count, width)
    case.geometry = realistic_geometry(rng, step_sign)
    for frame in range(-1, case.frames + 2):
        if 0 <= frame < case.frames:
            for _ in range(rng.randint(3, 5)):
                add_track(case, rng, frame)
        fill_random(case, rng, frame)
    return case


def edges():
    case = Case("edges", 5, min_count=2, width=1)

    def set_rows(rows, offset, pitch, step):
        for number in rows:
            case.geometry[number] = (offset, pitch, step, 100)

    # Rows 0 to 7 reach bin 0 in bank k, rows 8 to 15 bin 1023, and the
    # banks beyond leave the range
    for k in range(CURVATURE_BINS):
        set_rows([k], 16, 64, 64 if k < 4 else -64)
        top = 64 * (775 - 2 * k) + 16 if k >= 4 else 64 * (761 + 2 * k) + 16
        set_rows([8 + k], top, 64, 64 if k >= 4 else -64)
    set_rows([16, 20], 16, 64, 0)
    set_rows([24, 28], 64 * 768 + 16, 64, 0)
    set_rows([32, 33, 36, 40, 53, 57, 60], 64 * 500 + 16, 64, 0)
    set_rows([44, 48], 0, 0, -2048)
    set_rows([52, 56], 65000, 4095, 0)

    def low_pad(k):
        return 7 - 2 * k if k < 4 else 2 * k - 7

    def seed(frame, slot, row, pad):
        case.put(frame, slot, make_word(1, row, pad, slot & 0xFF, 200))

    for frame in range(case.frames):
        # Pair seeds on bins 0 and 1023 in every bank, or on 1 and 1022
        low, high = (0, 255) if frame % 2 == 0 else (1, 254)
        seed(frame, 5, 16, low)
        seed(frame, 6, 20, low)
        seed(frame, 7, 24, high)
        seed(frame, SLOTS - 1, 28, high)
        if frame + 1 < case.frames:
            seed(frame + 1, 0, 24, high)

        # Raise one bank in two or four of them, with the banks beyond out of range
        if frame < 4:
            banks = range(frame // 2 % 2, CURVATURE_BINS, 2)
            for k in banks:
                seed(frame, 10 + k, k, low_pad(k) + low)
                seed(frame, 20 + k, 8 + k, high)

        # Two or three seeds on one bin in consecutive slots, and two in one group
        seed(frame, 300, 32, 40)
        seed(frame, 301, 36, 40)
        seed(frame, 400, 32, 60)
        seed(frame, 401, 33, 60)
        for slot, row in zip(range(600, 603), (32, 36, 40)):
            seed(frame, slot, row, 80)

        # Add seeds with bins out of range below and above
        for slot, row in zip(range(700, 704), (44, 48, 52, 56)):
            seed(frame, slot, row, 200)

    # Slot 1023 of the marker frame is never processed
    seed(-1, SLOTS - 1, 53, 10)
    seed(0, 1, 57, 10)
    seed(0, 2, 60, 10)

    # Place low words over the edge bins and just outside the range
    rng = random.Random(11)
    for frame in range(case.frames):
        for row in list(range(16)) + [16, 24]:
            if row < 8:
                center = low_pad(row)
            elif row < 16:
                center = 254
            else:
                center = 1 if row == 16 else 254
            for side in range(-2, 4):
                if 0 <= center + side <= 255:
                    case.put(frame, free_slot(case, rng, frame),
                             make_word(0, row, center + side, 6, rng.randint(20, 90)))
    return case


def peaks():
    case = Case("peaks", 5, min_count=2, width=3)
    threshold = 200
    seed_adc = 250
    low_adc = 50

    def row(number, offset_bins, pitch, step):
        case.geometry[number] = (64 * offset_bins + 16, pitch, step, threshold)

    slots = {}

    def seed(frame, row_number, pad):
        slot = slots.setdefault(frame, iter(range(SLOTS)))
        case.put(frame, next(slot), make_word(1, row_number, pad, frame, seed_adc))

    def low(frame, row_number, pad):
        slot = slots.setdefault(frame, iter(range(SLOTS)))
        case.put(frame, next(slot), make_word(0, row_number, pad, frame, low_adc))

    # Frame 0: four peaks in angle bin 512, at every even k
    for number in (0, 1, 4, 8):
        row(number, 512 - 128, 64, 0)
    row(12, 402, 64, 20 * 64)
    for number in (0, 4, 8):
        seed(0, number, 128)
    for pad in (250, 170, 90, 10):
        seed(0, 12, pad)
    for side in range(-5, 6):
        low(0, 1, 128 + side)

    # Frame 1: peaks at bin 1022 for even k and at bin 1023 for odd k
    for number in (16, 20, 24):
        row(number, 822, 64, 0)
    row(28, 898, 64, 15 * 64)
    for number in (16, 20, 24):
        seed(1, number, 200)
        seed(1, number, 201)
    for k in range(CURVATURE_BINS):
        target = 1022 if k % 2 == 0 else 1023
        seed(1, 28, target - 898 - (2 * k - 7) * 15)

    # Frame 2: 40 peaks, 8 of them counted as overflow
    for number in (32, 33, 36, 37, 41):
        row(number, 100, 64, 0)
    for index in range(40):
        seed(2, 32, 3 * index)
        seed(2, 36, 3 * index)

    # Frame 3: 306 peaks, so the overflow count saturates
    for number in (40, 44):
        row(number, 0, 128, 0)
    for number in (48, 52):
        row(number, 600, 128, 0)
    for pad in range(256):
        seed(3, 40, pad)
        seed(3, 44, pad)
    for pad in range(50):
        seed(3, 48, pad)
        seed(3, 52, pad)

    # Frame 4: ties in angle and in curvature
    seed(4, 32, 200)
    seed(4, 36, 200)
    seed(4, 33, 201)
    seed(4, 37, 201)
    seed(4, 32, 250)
    seed(4, 36, 250)
    for number in (33, 37, 41):
        seed(4, number, 251)
    row(56, 600, 64, 20 * 64)
    row(57, 600, 64, 20 * 64)
    row(60, 600, 64, -20 * 64)
    for pad56, pad60 in ((120, 80), (80, 120), (210, 90), (171, 131)):
        seed(4, 56, pad56)
        seed(4, 60, pad60)
    for side in range(-5, 6):
        low(4, 57, 120 + side)
    return case


def tables():
    rng = random.Random(7)
    case = Case("tables", 7, min_count=2, width=5)

    # Load full-range entries on even rows and realistic ones on odd rows
    realistic = realistic_geometry(rng, lambda row: 1 if row % 4 == 1 else -1)
    for number in range(ROWS):
        if number % 2:
            case.geometry[number] = realistic[number]
        else:
            case.geometry[number] = (rng.randrange(65536), rng.randrange(4096),
                                     rng.randrange(-2048, 2048), rng.randrange(512))
    case.geometry[0] = (0xFFFF, 0xFFF, -2048, 0)
    case.geometry[2] = (0, 0, 2047, 511)
    case.geometry[4] = (0, 0, 0, 1)

    for frame in range(-1, case.frames + 2):
        if frame in range(case.frames) and frame != 4:
            for _ in range(2):
                add_track(case, rng, frame)
        fill_random(case, rng, frame, seed_rate=0.2 if frame != 4 else 0.0)

    # Rewrite rows 5 and 6 while frame 4 runs, and read registers back
    running = case.start(4)
    moved_a, moved_b = geometry_words(realistic[5][0] + 3000, realistic[5][1], -realistic[5][2], 120)
    case.events.append((running + 100, "write", GEOMETRY_A + 5, moved_a))
    case.events.append((running + 700, "write", GEOMETRY_B + 5, moved_b))
    case.events.append((running + 1300, "write", GEOMETRY_B + 6, geometry_words(0, 0, 100, 0)[1]))
    case.events.append((case.start(0) + 500, "read", ID, 0))
    case.events.append((case.start(0) + 1200, "read", 0x0050, 0))
    case.events.append((case.start(5) + 100, "read", GEOMETRY_A + 5, 0))
    case.events.append((case.start(5) + 800, "read", GEOMETRY_B + 6, 0))
    case.events.append((case.start(6) + 100, "read", PEAK_MIN_COUNT, 0))
    return case


def markers():
    rng = random.Random(5)
    case = Case("markers", 5, lead=3)
    restart = case.start(4) + 1501
    relock = restart + FRAME_CYCLES
    case.cycles = relock + 2 * FRAME_CYCLES + WINDOW_END
    for number in range(ROWS):
        case.geometry[number] = (16384, 128, 32, 100)

    # Leave out the marker between the first two, so that the lock comes from
    # the second and third. Send non-seed words at that phase, then from a new
    # phase.
    case.markers = {case.start(-3), case.start(-1), case.start(0), case.start(1), case.start(1) + 700,
                    case.start(2), case.start(4), restart}
    case.markers |= set(range(restart + FRAME_CYCLES, case.cycles, FRAME_CYCLES))
    for cycle in list(range(0, restart - 1, 2)) + list(range(restart, case.cycles - 1, 2)):
        if rng.random() < 0.06:
            continue
        row = rng.randrange(ROWS)
        adc = max(0, min(511, 100 + round(rng.gauss(0, 60))))
        case.put_at(cycle, make_word(0, row, rng.randrange(256), rng.randrange(256), adc))

    case.events += [
        (100, "read", STATUS, 0),
        (case.start(-1) + 300, "read", STATUS, 0),
        (case.start(1) + 1200, "read", STRAY_MARKERS, 0),
        (case.start(2) + 300, "read", STATUS, 0),
        (relock + 50, "read", STATUS, 0),
    ]
    return case


def conflict():
    rng = random.Random(3)
    case = Case("conflict", 6, min_count=2, width=2)
    for number in range(0, 8):
        case.geometry[number] = (16, 64, 0, 150)
    for number in range(8, 16):
        case.geometry[number] = (64 * 768 + 16, 64, 0, 150)
    for number in (16, 17, 20, 21):
        case.geometry[number] = (64 * 400 + 16, 64, -64 if number % 2 else 64, 150)
    for number in range(24, ROWS):
        case.geometry[number] = (16384 + 200 * number, 96, 40, 150)

    def seed(frame, slot, row, pad):
        case.put(frame, slot, make_word(1, row, pad, slot & 0xFF, 300))

    # Bin 0 or bin 1023 in every bank, with a second group beside slot 0
    for frame, pad in ((0, 0), (1, 255), (2, 255), (3, 0)):
        base = 0 if pad == 0 else 8
        seed(frame, SLOTS - 1, base, pad)
        seed(frame, SLOTS - 2, base + 4, pad)
        seed(frame + 1, 0, base + 1, pad)
        seed(frame + 1, 1, base + 5, pad)
        seed(frame + 1, 3, base + 2, pad)

    # Bin 499 in bank 3 only, from rows stepping opposite ways
    seed(4, SLOTS - 4, 21, 98)
    seed(4, SLOTS - 1, 16, 100)
    seed(5, 0, 17, 98)
    seed(5, 2, 20, 100)

    # Add single seeds, which stay below the minimum count
    for frame in range(-1, case.frames + 2):
        for _ in range(6 if 0 <= frame < case.frames else 0):
            slot = rng.randrange(10, SLOTS - 10)
            if case.free(frame, slot):
                seed(frame, slot, rng.randrange(24, ROWS), rng.randrange(256))
        fill_random(case, rng, frame, seed_rate=0.0)
    return case


def resets():
    rng = random.Random(9)
    case = Case("resets", 8)
    case.geometry = realistic_geometry(rng, lambda row: 1)
    for frame in range(-1, case.frames + 2):
        fill_random(case, rng, frame, seed_rate=0.1)

    # Pulse rst_n, which also clears the tables, then set and clear soft reset
    pulse = 5000
    soft_set = case.start(3) + 200
    soft_clear = case.start(4) + 100
    case.events += [
        (pulse, "reset", 0, RESET_PULSE_NS),
        (pulse + 600, "read", GEOMETRY_A + 3, 0),
        (pulse + 1200, "read", PEAK_MIN_COUNT, 0),
        (soft_set, "write", CONTROL, 1),
        (soft_set + 1000, "read", STATUS, 0),
        (soft_clear, "write", CONTROL, 0),
        (soft_clear + 800, "read", STATUS, 0),
    ]
    return case


def lists():
    rng = random.Random(13)
    case = Case("lists", 20, min_count=0, width=2)

    # Pin four sets of rows to one azimuth each, with a curvature step of 20
    # bins, so that a set votes bins center + 20 (2k - 7) and gives one peak
    # in every bank. The sets differ in their count of row groups.
    seeds = []
    for index, (center, groups) in enumerate(((141, 5), (402, 16), (665, 9), (882, 12))):
        for group in range(groups):
            row = 4 * group + index
            case.geometry[row] = (64 * center + 16, 0, 20 * 64, 200)
            seeds.append(row)

    # Repeat the same seeds in every frame, so that both lists hold the same
    # 32 entries in every window
    for frame in range(-1, case.frames + 2):
        if 0 <= frame < case.frames:
            for index, row in enumerate(seeds):
                case.put(frame, 10 + 7 * index, make_word(1, row, rng.randrange(256), frame & 0xFF, 300))
        fill_random(case, rng, frame, seed_rate=0.0)
    return case


def relock(name="relock", offset_b=4):
    rng = random.Random(17)
    case = Case(name, 4, min_count=1, width=0)
    for number in range(ROWS):
        case.geometry[number] = (16384 * (number % 4), 64, 0, 511)

    # Relock A lands in the scan of frame 4 and relock B offset_b cycles into
    # frame 5 of the next phase: at 4 just ahead of the clear of list 0, at 9
    # at the clear's own edge. The relocks after B come before any scan
    # starts, so both lists stay for the reads.
    relock_a = case.start(5) + 1000
    relock_b = relock_a + 5 * FRAME_CYCLES + offset_b
    relocks = [relock_a, relock_b] + [relock_b + 4000 * step for step in range(1, 4)]
    case.cycles = relocks[-1] + 2600

    # Keep the phase markers up to the stray, then pair the stray with the relock
    phases = [0] + relocks + [case.cycles]
    case.markers = set()
    for start, end in zip(phases, phases[1:]):
        stray = end - FRAME_CYCLES if end in relocks else end
        case.markers |= set(range(start, stray, FRAME_CYCLES))
        if end in relocks:
            case.markers |= {stray, end}
    case.lists_alternate = False

    # Lay 20 isolated seeds a frame on bins near 36 j, with bins 360 to 612
    # left empty, so that the list of relock A stands still around the relock
    centers = [24 + 36 * j for j in range(10)] + [616 + 36 * j for j in range(10)]
    for start, end in zip(phases, phases[1:]):
        for frame_start in range(start, end, FRAME_CYCLES):
            slots = rng.sample(range(SLOTS), 2 * len(centers))
            for center, slot in zip(centers, slots):
                angle = center + rng.randint(-8, 8)
                word = make_word(1, 4 * rng.randrange(16) + angle // 256, angle % 256, rng.randrange(256),
                                 rng.randint(1, 500))
                if frame_start + 2 * slot + 1 < end:
                    case.put_at(frame_start + 2 * slot, word)

            # Add low words, kept only on a peak's bin
            for slot in slots[len(centers):]:
                word = make_word(0, rng.randrange(ROWS), rng.randrange(256), rng.randrange(256),
                                 rng.randint(1, 500))
                if frame_start + 2 * slot + 1 < end:
                    case.put_at(frame_start + 2 * slot, word)
    return case


def all_cases():
    return [
        workload(),
        random_case("random1", 101, lambda row: 1, 3, 4),
        random_case("random2", 102, lambda row: -1, 2, 2),
        random_case("random3", 103, lambda row: 1 if row % 8 < 5 else -1, 4, 8),
        edges(),
        peaks(),
        tables(),
        markers(),
        conflict(),
        resets(),
        lists(),
        relock(),
        relock("relock_edge", 9),
    ]


def generate(folder):
    os.makedirs(folder, exist_ok=True)
    for case in all_cases():
        print(write_case(case, folder), flush=True)


def check():
    with tempfile.TemporaryDirectory() as folder:
        generate(folder)
        fresh = sorted(name for name in os.listdir(folder) if name.endswith(".hex"))
        committed = sorted(name for name in os.listdir(CASES_DIR) if name.endswith(".hex"))
        failures = ["missing %s" % name for name in fresh if name not in committed]
        failures += ["extra %s" % name for name in committed if name not in fresh]
        failures += ["differs %s" % name for name in fresh if name in committed and not filecmp.cmp(
            os.path.join(folder, name), os.path.join(CASES_DIR, name), shallow=False)]
    for failure in failures:
        print("FAIL %s" % failure)
    print("case check %s: %d files" % ("failed" if failures else "passed", len(fresh)))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model")
    parser.add_argument("--check", action="store_true", help="fail if the committed cases differ")
    parser.add_argument("--out", default=CASES_DIR, help="output folder")
    arguments = parser.parse_args()
    if arguments.check:
        return check()
    generate(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
