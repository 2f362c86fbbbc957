# Track-seed tagger reference model

import bisect

FRAME_CYCLES = 2048
SLOTS = 1024
ANGLE_BINS = 1024
LIST_ENTRIES = 32
COMPARE = 4104
LATENCY = 4105
SWEEP_CYCLES = 1024
SCAN_READ = 2053
LIST_CLEAR = 2057
LIST_COMPLETE = 4103
WINDOW_END = 6153

# Outputs launched in the first cycles after a drop are left open, because
# the specification gives no exact edge at which a frame in flight stops.
DROP_OPEN_CYCLES = 12

ID = 0x0000
CONTROL = 0x0001
BIST_CONTROL = 0x0002
STATUS = 0x0003
BIST_RESULT = 0x0004
PEAK_MIN_COUNT = 0x0005
CORRIDOR_WIDTH = 0x0006
STRAY_MARKERS = 0x0007
TRACK_STATUS = 0x0008
GEOMETRY_A = 0x0100
GEOMETRY_B = 0x0140
TRACK_LIST_0 = 0x0200
TRACK_LIST_1 = 0x0220
ROWS = 64

WRITABLE = {
    CONTROL: (0x00000001, 0),
    PEAK_MIN_COUNT: (0x0000001F, 3),
    CORRIDOR_WIDTH: (0x0000003F, 4),
}
for _row in range(ROWS):
    WRITABLE[GEOMETRY_A + _row] = (0x0FFFFFFF, 0)
    WRITABLE[GEOMETRY_B + _row] = (0x001FFFFF, 0)


class AmbiguousCase(Exception):
    pass


# Sample words

def make_word(seed, row, pad, time, adc):
    if not (0 <= seed <= 1 and 0 <= row < 64 and 0 <= pad < 256 and 0 <= time < 256 and 0 <= adc < 512):
        raise ValueError("word field out of range")
    return (seed & 1) << 31 | (row & 0x3F) << 25 | (pad & 0xFF) << 17 | (time & 0xFF) << 9 | (adc & 0x1FF)


def word_fields(word):
    return {
        "seed": word >> 31 & 1,
        "row": word >> 25 & 0x3F,
        "pad": word >> 17 & 0xFF,
        "time": word >> 9 & 0xFF,
        "adc": word & 0x1FF,
    }


def word_cycles(word, marker=False):
    """Return the two receive cycles of a word as (rx_frame, rx_a, rx_b)."""
    first = (1 if marker else 0, word >> 24 & 0xFF, word >> 8 & 0xFF)
    second = (0, word >> 16 & 0xFF, word & 0xFF)
    return [first, second]


# Hough transform

def geometry_words(offset, pitch, step, threshold):
    """Return the GEOMETRY_A and GEOMETRY_B register values of one row."""
    return (pitch & 0xFFF) << 16 | (offset & 0xFFFF), (threshold & 0x1FF) << 12 | (step & 0xFFF)


def angle_bins(geometry_a, geometry_b, pad, curvature_bins):
    """Return bin(k) for every k, or None where v(k) is out of range."""
    offset = geometry_a & 0xFFFF
    pitch = geometry_a >> 16 & 0xFFF
    step = geometry_b & 0xFFF
    if step & 0x800:
        step -= 0x1000
    azimuth = offset + pad * pitch
    bins = []
    for k in range(curvature_bins):
        value = azimuth + (2 * k - (curvature_bins - 1)) * step
        bins.append(value >> 6 if 0 <= value < 65536 else None)
    return bins


def threshold_of(geometry_b):
    return geometry_b >> 12 & 0x1FF


# Peak finder

def find_peaks(page, min_count, curvature_bins):
    """Return every peak of one page as (angle bin, k, count) in scan order."""
    counts = [[bin(mask).count("1") for mask in page[k]] for k in range(curvature_bins)]
    limit = max(min_count, 1)
    peaks = []
    for a in range(ANGLE_BINS):
        for k in range(curvature_bins):
            count = counts[k][a]
            if count < limit:
                continue

            # Earlier neighbours win ties, later ones must be strictly higher
            if a > 0 and counts[k][a - 1] >= count:
                continue
            if k > 0 and counts[k - 1][a] >= count:
                continue
            if a < ANGLE_BINS - 1 and counts[k][a + 1] > count:
                continue
            if k < curvature_bins - 1 and counts[k + 1][a] > count:
                continue
            peaks.append((a, k, count))
    return peaks


class TrackList:
    def __init__(self, peaks=()):
        self.entries = list(peaks[:LIST_ENTRIES])
        self.overflow = min(max(len(peaks) - LIST_ENTRIES, 0), 255)

    def entry_word(self, index):
        if index >= len(self.entries):
            return 0
        a, k, count = self.entries[index]
        return 1 << 31 | (count & 0x1F) << 16 | (k & 0xF) << 10 | a

    def status_word(self, list_index):
        shift = 8 * list_index
        return (self.overflow << 16 | len(self.entries)) << shift

    def passes(self, bins, width):
        for a, k, _ in self.entries:
            if bins[k] is not None and abs(bins[k] - a) <= width:
                return True
        return False


# Registers over time

class Timeline:
    """Value of one register as a function of the rx_clk edge."""

    def __init__(self, value):
        self.edges = [float("-inf")]
        self.values = [value]

    def set(self, edge, value):
        index = bisect.bisect_right(self.edges, edge)
        self.edges.insert(index, edge)
        self.values.insert(index, value)

    def at(self, edge):
        """Value seen by a read registered at this edge (writes before it)."""
        return self.values[bisect.bisect_left(self.edges, edge) - 1]


class Frame:
    def __init__(self, start, number, processed):
        self.start = start
        self.number = number
        self.processed = processed
        self.drop = None
        self.track_list = None
        self.seed_rows = set()

    def alive(self, edge):
        return self.drop is None or edge < self.drop


class Trace:
    """Pins and registers seen over one run of traffic."""

    def __init__(self, cycles):
        self.tx_frame = [0] * cycles
        self.tx_data = [0] * cycles
        self.open = [False] * cycles
        self.frames = []
        self.reads = []
        self.blocks = []


class HttModel:
    """Cycle timing at the pins, from the specification and the interface.

    write_landing, read_served and reset_release place the asynchronous
    actions on rx_clk edges, counted from the traffic cycle of the action.
    """

    def __init__(self, curvature_bins=8, write_landing=480, read_served=170, reset_release=4):
        self.curvature_bins = curvature_bins
        self.write_landing = write_landing
        self.read_served = read_served
        self.reset_release = reset_release
        self.registers = {address: Timeline(reset) for address, (_, reset) in WRITABLE.items()}

    # Register writes

    def write(self, edge, address, data):
        if address == BIST_CONTROL:
            raise ValueError("memory BIST is not modelled")
        if address in WRITABLE:
            mask, _ = WRITABLE[address]
            self.registers[address].set(edge, data & mask)

    def reset_registers(self, edge):
        for address, (_, reset) in WRITABLE.items():
            self.registers[address].set(edge, reset)

    def register(self, address, edge):
        return self.registers[address].at(edge)

    def geometry(self, row, edge):
        return self.register(GEOMETRY_A + row, edge), self.register(GEOMETRY_B + row, edge)

    # Traffic

    def run(self, config, stimulus, events=()):
        """Apply the configuration, then the traffic, and return the trace.

        config is a list of (address, data) written before the traffic, and
        must leave soft reset cleared. stimulus is one (rx_frame, rx_a, rx_b)
        per cycle. events are (cycle, kind, address, data) with kind
        "write", "read" or "reset".
        """
        for address, data in config:
            self.write(float("-inf"), address, data)
        if self.register(CONTROL, 0) & 1:
            raise AmbiguousCase("configuration leaves soft reset set")

        cycles = len(stimulus)
        trace = Trace(cycles)
        holds = self._schedule_holds(events)
        self._control(stimulus, holds, trace)
        self._datapath(stimulus, trace)
        self._check_geometry_writes(events, trace)
        self._serve_reads(events, trace)
        return trace

    def _schedule_holds(self, events):
        """Apply timed writes and return the datapath hold changes by edge."""
        changes = {}
        for cycle, kind, address, data in events:
            if kind == "write":
                edge = cycle + self.write_landing
                self.write(edge, address, data)
                if address == CONTROL:
                    changes.setdefault(edge, []).append(("soft", data & 1))
            elif kind == "reset":
                # rst_n falls in the input window before edge cycle, so the
                # outputs launched at the edge before it are cleared as well
                start = cycle - 1
                self.reset_registers(start)
                changes.setdefault(start, []).append(("chip", 1))
                changes.setdefault(start + self.reset_release, []).append(("chip", 0))
            elif kind != "read":
                raise ValueError("unknown event kind %s" % kind)
        return changes

    # Frame lock, sweep and holds

    def _control(self, stimulus, holds, trace):
        soft = False
        chip = False
        locked = False
        phase = None
        number = 0
        last_marker = None
        sweep_end = float("-inf")
        stray = 0
        self.sweeps = []
        self.status = []
        self.stray = []
        self.list_events = []
        frames = trace.frames

        def drop_all(edge):
            for frame in frames:
                if frame.drop is None and frame.start < edge:
                    frame.drop = edge

        for edge in range(len(stimulus)):
            held_before = soft or chip
            for source, value in holds.get(edge, ()):
                if source == "soft":
                    soft = bool(value)
                else:
                    chip = bool(value)
                    soft = soft and not chip
            held = soft or chip

            # Enter or leave the datapath hold
            if held and not held_before:
                drop_all(edge)
                locked = False
                last_marker = None
                stray = 0
                self.list_events.append((edge, "clear", None))
            if held_before and not held:
                sweep_end = edge + SWEEP_CYCLES
                self.sweeps.append(edge)
                last_marker = None

            # Start a frame every 2,048 cycles once locked
            if not held:
                if locked and edge != phase and (edge - phase) % FRAME_CYCLES == 0:
                    number += 1
                    frames.append(Frame(edge, number, edge >= sweep_end))

                # Lock, relock or count a stray marker
                if stimulus[edge][0]:
                    paired = last_marker is not None and edge - last_marker == FRAME_CYCLES
                    if not locked and paired:
                        locked = True
                        phase = edge
                        number = 0
                        frames.append(Frame(edge, 0, edge >= sweep_end))
                    elif locked and (edge - phase) % FRAME_CYCLES and paired:
                        drop_all(edge)
                        phase = edge
                        number = 0
                        sweep_end = edge + SWEEP_CYCLES
                        self.sweeps.append(edge)
                        frames.append(Frame(edge, 0, False))
                    elif locked and (edge - phase) % FRAME_CYCLES:
                        stray = min(stray + 1, 0xFFFF)
                    last_marker = edge

            sweep_busy = not held and edge < sweep_end
            self.status.append(int(locked) | int(sweep_busy) << 1 | int(held) << 6)
            self.stray.append(stray)

    # Votes, scan, track lists and readout

    def _datapath(self, stimulus, trace):
        cycles = len(stimulus)
        K = self.curvature_bins
        pages = [[[0] * ANGLE_BINS for _ in range(K)] for _ in range(2)]

        def byte(edge, lane):
            return stimulus[edge][lane] if edge < cycles else 0

        def word_at(start, slot):
            first = start + 2 * slot
            return (byte(first, 1) << 24 | byte(first + 1, 1) << 16
                    | byte(first, 2) << 8 | byte(first + 1, 2))

        # Order the bank operations in time
        actions = [(edge, 0, "sweep", None) for edge in self.sweeps]
        for frame in trace.frames:
            if frame.processed:
                actions.append((frame.start, 1, "vote", frame))
                actions.append((frame.start + SCAN_READ, 2, "scan", frame))
        actions.sort(key=lambda action: (action[0], action[1]))

        for _, _, kind, frame in actions:
            if kind == "sweep":
                for page in pages:
                    for bank in page:
                        bank[:] = [0] * ANGLE_BINS
                continue
            page = pages[frame.number % 2]

            if kind == "vote":
                for slot in range(SLOTS):
                    if not frame.alive(frame.start + 2 * slot + 6):
                        break
                    fields = word_fields(word_at(frame.start, slot))
                    if not fields["seed"] or not fields["adc"]:
                        continue
                    frame.seed_rows.add(fields["row"])
                    geometry_a, geometry_b = self.geometry(fields["row"], frame.start + 2 * slot + 1)
                    bins = angle_bins(geometry_a, geometry_b, fields["pad"], K)
                    for k, angle in enumerate(bins):
                        if angle is not None:
                            page[k][angle] |= 1 << (fields["row"] >> 2)
                continue

            # Scan the page, clearing it as it goes
            if not frame.alive(frame.start + LIST_CLEAR):
                continue
            index = frame.number % 2
            self.list_events.append((frame.start + LIST_CLEAR, "fill", index))
            if not frame.alive(frame.start + LIST_COMPLETE + 1):
                self.list_events.append((frame.drop, "lost", index))
                continue
            min_count = self.register(PEAK_MIN_COUNT, frame.start + SCAN_READ)
            frame.track_list = TrackList(find_peaks(page, min_count, K))
            for bank in page:
                bank[:] = [0] * ANGLE_BINS
            self.list_events.append((frame.start + LIST_COMPLETE, "done", (index, frame.track_list)))

        # Leave the words two frames later through the corridor filter
        for frame in trace.frames:
            if frame.track_list is None:
                continue
            launch = frame.start + LATENCY
            if launch < cycles and frame.alive(launch):
                trace.tx_frame[launch] = 1
                trace.blocks.append(frame)
            for slot in range(SLOTS):
                # The list compare decides at edge COMPARE and the word leaves one edge later
                compare = frame.start + COMPARE + 2 * slot
                edge = launch + 2 * slot
                if edge >= cycles or not frame.alive(edge):
                    break
                word = word_at(frame.start, slot)
                fields = word_fields(word)
                geometry_a, geometry_b = self.geometry(fields["row"], compare - 3)
                width = self.register(CORRIDOR_WIDTH, compare)
                kept = fields["adc"] != 0 and (
                    fields["adc"] >= threshold_of(geometry_b)
                    or frame.track_list.passes(angle_bins(geometry_a, geometry_b, fields["pad"], K), width))
                if not kept:
                    continue
                trace.tx_data[edge] = word >> 16
                if edge + 1 < cycles and frame.alive(edge + 1):
                    trace.tx_data[edge + 1] = word & 0xFFFF

        # Leave the first outputs after every drop open
        for edge in {frame.drop for frame in trace.frames if frame.drop is not None}:
            for open_edge in range(edge, min(edge + DROP_OPEN_CYCLES, cycles)):
                trace.open[open_edge] = True

    def _check_geometry_writes(self, events, trace):
        """Open the frames in flight across a running geometry write."""
        for cycle, kind, address, _ in events:
            if kind != "write" or not GEOMETRY_A <= address < GEOMETRY_B + ROWS:
                continue
            landing = cycle + self.write_landing
            row = address - GEOMETRY_A if address < GEOMETRY_B else address - GEOMETRY_B
            for frame in trace.frames:
                if not frame.processed or not frame.start <= landing < frame.start + WINDOW_END:
                    continue
                for edge in range(frame.start + LATENCY, min(frame.start + WINDOW_END, len(trace.open))):
                    trace.open[edge] = True
                if landing < frame.start + FRAME_CYCLES + 6 and row in frame.seed_rows:
                    raise AmbiguousCase("frame at %d votes on row %d across a geometry write" % (frame.start, row))

    # SPI reads

    def _list_state(self, edge):
        """Return both track lists at an edge, None where a list is changing."""
        lists = [TrackList(), TrackList()]
        for event_edge, kind, data in sorted(self.list_events, key=lambda event: event[0]):
            if event_edge > edge:
                break
            if kind == "clear":
                lists = [TrackList(), TrackList()]
            elif kind in ("fill", "lost"):
                lists[data] = None
            else:
                index, track_list = data
                lists[index] = track_list
        return lists

    def read(self, address, edge):
        edge = min(max(edge, 0), len(self.status) - 1)
        if address == ID:
            return 0x48540100 | self.curvature_bins
        if address == STATUS:
            return self.status[edge]
        if address == STRAY_MARKERS:
            return self.stray[edge]
        if address == TRACK_STATUS or TRACK_LIST_0 <= address < TRACK_LIST_1 + LIST_ENTRIES:
            lists = self._list_state(edge)
            if address == TRACK_STATUS:
                if None in lists:
                    return None
                return lists[0].status_word(0) | lists[1].status_word(1)
            index = 0 if address < TRACK_LIST_1 else 1
            if lists[index] is None:
                return None
            return lists[index].entry_word(address - (TRACK_LIST_1 if index else TRACK_LIST_0))
        if address in WRITABLE:
            return self.register(address, edge + 1)
        return 0

    def _serve_reads(self, events, trace):
        for cycle, kind, address, _ in events:
            if kind != "read":
                continue
            edge = cycle + self.read_served
            value = self.read(address, edge)
            if value is None:
                raise AmbiguousCase("read of 0x%04x at cycle %d meets a list fill" % (address, cycle))
            trace.reads.append((cycle, address, value))
