"""Cycle model of the Jerboa-CP tile at its ports."""

import math
from collections import deque

CORE_PERIOD_NS = 0.943
RING_PERIOD_NS = 8.0
RING_OFFSET_NS = 0.25

PARTITION_ID = 0x4A435001
TOP_ID = 0x4A435054
ENTRIES = 32
FIFO_BEATS = 12
RING_LATENCY = 12
TIME_MASK = (1 << 48) - 1
BYTE_COUNT_MAX = (1 << 20) - 1
COUNTER_MAX = 32767
WORD_MASK = 0xFFFFFFFF

H3 = (
    (0x9B8B425A, 0x16FB6803, 0x890F6F48, 0xF450609E, 0x1852180F,
     0x4A3D391C, 0xFFDDE052, 0x630C5B09, 0x8E7A84D2),
    (0x4B38A5A6, 0x39F5DC3A, 0x9048A33F, 0x5A8C9E96, 0x9B004654,
     0xE475825F, 0x03FA615B, 0x9A5FAE06, 0x29C96BAF),
    (0x8ACFAEEC, 0x0630377B, 0xBA566121, 0x4EF87C1D, 0xFF2E055E,
     0x3C2DF864, 0x2DFE7221, 0xF78B9D1D, 0xF932E395),
    (0xBDA356C3, 0x794D6908, 0x8C15160F, 0xCAC816EA, 0x41301459,
     0x3AA28A1E, 0x2B5BF36D, 0x7C540FDF, 0x12BD1DF1),
)

COUNTERS = (
    "DESCRIPTORS", "HEAVY_MARKS", "CONGESTED_MARKS", "SAMPLES",
    "SAMPLES_DROPPED", "HEADERS_LOST", "QUEUE_ERRORS", "NTF_GRANTED",
    "NTF_DROPPED",
)

# partition register map
ID = 0x000
CTRL = 0x001
WEIGHT = 0x002
FB_SHIFT = 0x003
HEAVY_THRESHOLD = 0x004
EPOCH_SHIFT = 0x005
EPOCH = 0x006
NUM_QUEUES = 0x007
EQ_DEPTH = 0x040
INTERVAL = 0x060
DEPTH = 0x080
SAMPLE_DEPTH = 0x0A0
RATE = 0x0C0
BYTE_COUNT = 0x0E0
COUNTER_BASE = 0x100

# top register map
HOLDOFF_INTERVAL = 0x001
FRAMES_GRANTED = 0x002
FRAMES_HELD = 0x003

_hash_cache = {}


def h3_hash(key, row):
    cached = _hash_cache.get((key, row))
    if cached is not None:
        return cached
    value = 0
    for bit, mask in enumerate(H3[row]):
        value |= (bin(key & mask).count("1") & 1) << bit
    _hash_cache[(key, row)] = value
    return value


def pack_descriptor(key, source, queue, depth, length, priority=0, header=0, tag=0):
    return ((key & WORD_MASK) << 64 | (source & 0x1FF) << 55 | (queue & 0x1F) << 50
            | (depth & 0xFFFF) << 34 | (length & 0x3FFF) << 20 | (priority & 7) << 17
            | (header & 1) << 16 | (tag & 0xFFFF))


def saturate16(value):
    return max(-32768, min(32767, value))


def core_time(edge, period=CORE_PERIOD_NS):
    return (edge + 1) * period


def ring_time(edge):
    return (edge + 1) * RING_PERIOD_NS + RING_OFFSET_NS


def core_edge_at(t, period=CORE_PERIOD_NS):
    """First core edge at or after time t."""
    return max(0, math.ceil(t / period - 1 - 1e-9))


def ring_edge_at(t):
    return max(0, math.ceil((t - RING_OFFSET_NS) / RING_PERIOD_NS - 1 - 1e-9))


class CoreLine:
    """Inputs sampled at one core edge."""

    __slots__ = ("rst_n", "ready", "desc", "hdr")

    def __init__(self, rst_n=1, ready=0):
        self.rst_n = rst_n
        self.ready = ready
        self.desc = [None] * 4
        self.hdr = [(0, 0, 0)] * 4


class Record:
    __slots__ = ("edge", "data", "key", "source", "queue", "depth", "length",
                 "priority", "header_bit", "tag", "carries", "first_beat",
                 "feedback", "offset", "delta", "entry", "mark")

    def __init__(self, edge, data):
        self.edge = edge
        self.data = data
        self.key = data >> 64 & WORD_MASK
        self.source = data >> 55 & 0x1FF
        self.queue = data >> 50 & 0x1F
        self.depth = data >> 34 & 0xFFFF
        self.length = data >> 20 & 0x3FFF
        self.priority = data >> 17 & 7
        self.header_bit = data >> 16 & 1
        self.tag = data & 0xFFFF
        self.carries = False
        self.first_beat = 0
        self.feedback = 0
        self.offset = 0
        self.delta = 0
        self.entry = None
        self.mark = 0


class Entry:
    __slots__ = ("record", "has_header", "lost", "beats")

    def __init__(self, record):
        self.record = record
        self.has_header = False
        self.lost = False
        self.beats = [0, 0]


class Partition:
    """One partition. edge(c, ...) turns the state held before core edge c into the
    state held after it, and the outputs are read from that state."""

    def __init__(self, index, num_queues=8, pop_on_push=False):
        self.index = index
        self.num_queues = num_queues
        self.pop_on_push = pop_on_push
        self.ambiguous = set()
        self.reset(-1)

    def reset(self, edge):
        queues = self.num_queues

        # settings
        self.ctrl = 1
        self.weight = 8
        self.fb_shift = 5
        self.heavy_threshold = 1024
        self.epoch_shift = 16
        self.eq_depth = [416] * queues
        self.interval = [150000] * queues

        # queue monitor
        self.depth = [0] * queues
        self.sample_depth = [0] * queues
        self.rate = [0] * queues
        self.byte_count = [0] * queues

        self.counters = dict.fromkeys(COUNTERS, 0)
        self.ambiguous = set()

        # sketch rows: word -> (counts, tag, written at edge)
        self.rows = [dict() for _ in range(4)]
        self.epoch = 0
        self.timer = 0
        self.clear_edge = edge

        # descriptor pipe
        self.inflight = {}
        self.east = None

        # entries and notification source
        self.free = [True] * ENTRIES
        self.entries = [None] * ENTRIES
        self.wait = deque()
        self.header_writes = set()
        self.read_starts = set()
        self.source = ("idle",)
        self.cn_req = 0
        self.cn_source = 0
        self.cn_beat = None

    def busy(self):
        return bool(self.inflight) or not all(self.free) or self.source[0] != "idle"

    def edge(self, c, reset, desc, header, grant, drop):
        if reset:
            self.reset(c)
            return
        old_free = list(self.free)
        releases = []

        # notification source, then the sketch stage that feeds its queue
        if self.pop_on_push:
            self.sketch_stage(c, releases)
            request, beat = self.notification_source(c, grant, drop, releases)
        else:
            request, beat = self.notification_source(c, grant, drop, releases)
            self.sketch_stage(c, releases)

        # stage 1 logic: queue monitor, sample decision, entry
        record = self.inflight.get(c - 1)
        if record is not None:
            self.queue_monitor(c, record, old_free, header[2])

        # epoch timer
        if self.timer >= (1 << self.epoch_shift) - 1:
            self.timer = 0
            self.epoch = (self.epoch + 1) & 15
            if self.epoch == 0:
                self.clear_edge = c
        else:
            self.timer += 1

        # east port register
        record = self.inflight.pop(c - 9, None)
        self.east = (record.data, record.mark) if record is not None else None

        # west port register
        if desc is not None:
            record = Record(c, desc)
            valid, first, data = header
            record.carries = bool(record.header_bit and valid and first)
            record.first_beat = data
            self.inflight[c] = record

        for entry in releases:
            self.free[entry] = True
            self.entries[entry] = None
        self.cn_req = request
        self.cn_beat = beat

        # keep the edge sets short
        if c % 256 == 0:
            self.header_writes = {e for e in self.header_writes if e >= c - 4}
            self.read_starts = {e for e in self.read_starts if e >= c - 4}

    def notification_source(self, c, grant, drop, releases):
        request = 0
        beat = None
        state = self.source
        kind = state[0]
        if kind == "answer":
            entry = state[1]
            if drop:
                self.counters["NTF_DROPPED"] += 1
                releases.append(entry)
                self.source = ("idle",)
            elif grant:
                self.counters["NTF_GRANTED"] += 1
                beat = (0, 0, self.first_beat(entry))
                self.source = ("send", entry, 1)
        elif kind == "send":
            entry, index = state[1], state[2]
            beat = (index, int(index == 2), self.entries[entry].beats[index - 1])
            if index == 2:
                releases.append(entry)
                self.source = ("idle",)
            else:
                self.source = ("send", entry, index + 1)
        elif kind == "read":
            if c == state[2] + 3:
                request = 1
                self.source = ("answer", state[1])
        else:
            # The wait queue is read as it was before this edge, so an entry pushed at
            # edge n+3 is popped at n+4 at the earliest.
            entry = None
            if kind == "hold":
                entry = state[1]
            elif self.wait:
                entry = self.wait.popleft()
            if entry is not None:
                if not self.entries[entry].has_header:
                    request = 1
                    self.source = ("answer", entry)
                elif (c - 1) in self.header_writes:
                    self.source = ("hold", entry)
                else:
                    self.read_starts.add(c)
                    self.source = ("read", entry, c)
        if request:
            self.cn_source = self.entries[self.source[1]].record.source

        return request, beat

    def sketch_stage(self, c, releases):
        record = self.inflight.get(c - 3)
        if record is not None:
            self.sketch(c, record)
            if record.entry is not None:
                if record.feedback == 0:
                    if self.entries[record.entry].lost:
                        self.ambiguous.add("HEADERS_LOST")
                    releases.append(record.entry)
                else:
                    self.wait.append(record.entry)

    def queue_monitor(self, c, record, old_free, second_beat):
        q = record.queue
        if q >= self.num_queues:
            return
        depth = record.depth
        offset = depth - self.eq_depth[q]
        delta = depth - self.sample_depth[q]
        value = offset + (self.weight * delta) // 4
        feedback = 0 if value <= 0 else min(63, value >> self.fb_shift)
        record.offset = offset
        record.delta = delta
        record.feedback = feedback
        sample = bool(self.ctrl & 1) and self.byte_count[q] >= self.interval[q]

        self.depth[q] = depth
        if sample:
            self.byte_count[q] = record.length
            self.sample_depth[q] = depth
            self.rate[q] = delta
        else:
            self.byte_count[q] = min(self.byte_count[q] + record.length, BYTE_COUNT_MAX)
        if not sample:
            return

        free = [i for i in range(ENTRIES) if old_free[i]]
        if not free:
            self.counters["SAMPLES_DROPPED"] += 1
            if record.carries:
                self.ambiguous.add("HEADERS_LOST")
            return
        index = free[0]
        entry = Entry(record)
        self.free[index] = False
        self.entries[index] = entry
        record.entry = index
        self.counters["SAMPLES"] += 1
        if record.carries:
            if (c - 1) in self.read_starts or c in self.read_starts:
                self.counters["HEADERS_LOST"] += 1
                entry.lost = True
            else:
                entry.has_header = True
                entry.beats = [record.first_beat, second_beat]
                self.header_writes.add(c)

    def sketch(self, c, record):
        counts = []
        for row in range(4):
            value = h3_hash(record.key, row)
            word, slot = value >> 2, value & 3
            stored = self.rows[row].get(word)
            if stored is None or stored[2] <= self.clear_edge or stored[1] != self.epoch:
                values = [0, 0, 0, 0]
            else:
                values = list(stored[0])
            values[slot] = min(values[slot] + 1, COUNTER_MAX)
            self.rows[row][word] = (values, self.epoch, c)
            counts.append(values[slot])
        heavy = int(min(counts) >= self.heavy_threshold)

        self.counters["DESCRIPTORS"] += 1
        if record.queue >= self.num_queues:
            record.mark = 0
            self.counters["QUEUE_ERRORS"] += 1
            return
        congested = int(record.feedback != 0)
        record.mark = heavy << 7 | congested << 6 | record.feedback
        self.counters["HEAVY_MARKS"] += heavy
        self.counters["CONGESTED_MARKS"] += congested

    def first_beat(self, index):
        entry = self.entries[index]
        record = entry.record
        header = int(entry.has_header)
        return (record.tag | record.length << 16 | record.key << 32 | record.source << 64
                | record.priority << 73 | record.queue << 76 | record.feedback << 81
                | header << 87 | (64 if header else 0) << 88
                | (saturate16(record.offset) & 0xFFFF) << 96
                | (saturate16(record.delta) & 0xFFFF) << 112)

    def read_register(self, address):
        queues = self.num_queues
        if address == ID:
            return PARTITION_ID
        if address == CTRL:
            return self.ctrl
        if address == WEIGHT:
            return self.weight
        if address == FB_SHIFT:
            return self.fb_shift
        if address == HEAVY_THRESHOLD:
            return self.heavy_threshold
        if address == EPOCH_SHIFT:
            return self.epoch_shift
        if address == EPOCH:
            return self.epoch
        if address == NUM_QUEUES:
            return queues
        block, q = address & ~0x1F, address & 0x1F
        if block in (EQ_DEPTH, INTERVAL, DEPTH, SAMPLE_DEPTH, RATE, BYTE_COUNT):
            if q >= queues:
                return 0
            if block == EQ_DEPTH:
                return self.eq_depth[q]
            if block == INTERVAL:
                return self.interval[q]
            if block == DEPTH:
                return self.depth[q]
            if block == SAMPLE_DEPTH:
                return self.sample_depth[q]
            if block == RATE:
                return self.rate[q] & WORD_MASK
            return self.byte_count[q]
        if COUNTER_BASE <= address < COUNTER_BASE + len(COUNTERS):
            name = COUNTERS[address - COUNTER_BASE]
            if name in self.ambiguous:
                return None
            return self.counters[name] & WORD_MASK
        return 0

    def write_register(self, address, value):
        queues = self.num_queues
        block, q = address & ~0x1F, address & 0x1F
        if address == CTRL:
            self.ctrl = value & 1
        elif address == WEIGHT:
            self.weight = value & 15
        elif address == FB_SHIFT:
            self.fb_shift = value & 15
        elif address == HEAVY_THRESHOLD:
            self.heavy_threshold = value & 0x7FFF
        elif address == EPOCH_SHIFT:
            self.epoch_shift = min(value & 31, 24)
        elif block == EQ_DEPTH and q < queues:
            self.eq_depth[q] = value & 0xFFFF
        elif block == INTERVAL and q < queues:
            self.interval[q] = value & BYTE_COUNT_MAX


class Top:
    def __init__(self, pipelined_lookup=True, sweep_words=256):
        self.pipelined_lookup = pipelined_lookup
        self.sweep_words = sweep_words
        self.reset()

    def reset(self):
        self.holdoff_interval = 10600
        self.frames_granted = 0
        self.frames_held = 0
        self.flags = [0] * 4
        self.last_served = 3
        self.lookup = ("idle",)
        self.sweep_left = self.sweep_words
        self.time = 0
        self.table = {}
        self.grant = [0] * 4
        self.drop = [0] * 4
        self.chain = [None] * 4
        self.fifo = deque()
        self.port = None
        self.count = 0
        self.grant_history = deque([[0] * 4 for _ in range(4)], maxlen=4)
        self.decisions = []

    def busy(self):
        return (any(self.flags) or self.lookup[0] != "idle" or any(self.chain)
                or bool(self.fifo) or self.port is not None or self.count != 0)

    def edge(self, c, reset, ready, requests, sources, beats):
        """Returns the notification beat that moved at this edge, if any."""
        # The port register is cleared at the reset edge, so the beat it held until then
        # still moves at that edge.
        moved = None
        if self.port is not None and ready:
            moved = self.port
            self.port = None
        if reset:
            self.reset()
            return moved
        old_count = self.count

        # port register and frame FIFO
        if self.port is None and self.fifo:
            self.port = self.fifo.popleft()
            self.count -= 1

        # frame chain
        written = self.chain[3]
        chain = [None] * 4
        for p in range(4):
            upstream = self.chain[p - 1] if p > 0 else None
            own = beats[p]
            if own is not None:
                if upstream is not None:
                    raise AssertionError(f"frame chain collision at stage {p}, edge {c}")
                index, last, data = own
                if index == 0:
                    data = data & ~(3 << 30) | p << 30
                chain[p] = (last, data)
            else:
                chain[p] = upstream
        self.chain = chain
        if written is not None:
            self.fifo.append(written)
            if len(self.fifo) > FIFO_BEATS:
                raise AssertionError(f"frame FIFO overflow at edge {c}")

        # arbiter
        # A new lookup may start at the edge of the hold-off write after a grant, and one
        # edge after a drop.
        grant = [0] * 4
        drop = [0] * 4
        start = False
        if self.sweep_left > 0:
            self.sweep_left -= 1
        else:
            state = self.lookup
            kind = state[0]
            if kind == "idle":
                start = True
            elif kind == "read":
                e, p, source = state[1:]
                if c == e + 1:
                    self.lookup = ("compare", e, p, source, self.table.get(source))
            elif kind == "compare":
                e, p, source, word = state[1:]
                if c == e + 2:
                    lookup_time = self.time
                    held = False
                    if word is not None:
                        elapsed = (lookup_time - word) & TIME_MASK
                        held = elapsed < self.holdoff_interval
                        self.decisions.append((c, p, source, elapsed, self.holdoff_interval))
                    if held:
                        drop[p] = 1
                        self.flags[p] = 0
                        self.frames_held += 1
                        self.lookup = ("idle",)
                    else:
                        self.lookup = ("wait", p, source)
            elif kind == "write":
                granted_at, source, grant_time = state[1:]
                if c == granted_at + 1:
                    self.table[source] = grant_time
                    self.lookup = ("idle",)
                    start = self.pipelined_lookup
            # A grant keeps the time count of the cycle before its decision edge, which
            # is the lookup time only when the FIFO had room at the compare.
            if self.lookup[0] == "wait":
                p, source = self.lookup[1:]
                if old_count + 3 <= FIFO_BEATS:
                    grant[p] = 1
                    self.flags[p] = 0
                    self.count += 3
                    self.frames_granted += 1
                    self.lookup = ("write", c, source, self.time)
            if start:
                for step in range(1, 5):
                    p = (self.last_served + step) % 4
                    if self.flags[p]:
                        self.lookup = ("read", c, p, sources[p])
                        self.last_served = p
                        break

        for p in range(4):
            if requests[p]:
                self.flags[p] = 1
        # the grant to partition p leaves p edges after the decision
        self.grant_history.appendleft(grant)
        self.grant = [self.grant_history[p][p] for p in range(4)]
        self.drop = drop
        self.time = (self.time + 1) & TIME_MASK
        return moved

    def read_register(self, address):
        if address == ID:
            return TOP_ID
        if address == HOLDOFF_INTERVAL:
            return self.holdoff_interval
        if address == FRAMES_GRANTED:
            return self.frames_granted & WORD_MASK
        if address == FRAMES_HELD:
            return self.frames_held & WORD_MASK
        return 0

    def write_register(self, address, value):
        if address == HOLDOFF_INTERVAL:
            self.holdoff_interval = value & WORD_MASK


class Access:
    """One register access made by a ring frame."""

    __slots__ = ("frame", "start", "write", "unit", "address", "data", "low", "high",
                 "values", "result")

    def __init__(self, frame, start, write, unit, address, data):
        self.frame = frame
        self.start = start
        self.write = write
        self.unit = unit
        self.address = address
        self.data = data
        self.low = 0
        self.high = 0
        self.values = set()
        self.result = None


class Frame:
    __slots__ = ("start", "data", "status", "access")

    def __init__(self, start, data):
        self.start = start
        self.data = data
        self.status = None
        self.access = None

    @property
    def mine(self):
        return self.data[0] == 0

    @property
    def short(self):
        return len(self.data) < 8


class Result:
    def __init__(self):
        self.core_exp = []
        self.ntf = []
        self.ntf_edges = []
        self.ring_exp = []
        self.frames = []
        self.accesses = []
        self.decisions = []
        self.notes = []
        self.last_activity = 0


def reset_intervals(levels):
    """[first low edge, first high edge) of every reset pulse."""
    intervals = []
    start = None
    for edge, level in enumerate(levels):
        if not level and start is None:
            start = edge
        elif level and start is not None:
            intervals.append((start, edge))
            start = None
    if start is not None:
        intervals.append((start, len(levels)))
    return intervals


def parse_frames(ring):
    frames = []
    current = None
    previous = 0
    for edge, (_, valid, data) in enumerate(ring):
        if valid and not previous:
            current = Frame(edge, [data])
            frames.append(current)
        elif valid:
            current.data.append(data)
        previous = valid
    return frames


def simulate(core, ring, num_queues=8, write_at="high", pipelined_lookup=True,
             pop_on_push=False, request_delay=0, sweep_words=256,
             period=CORE_PERIOD_NS, access_guard=9):
    """Predicts every compared value of one bench run.

    core holds one CoreLine per core edge and ring one (rst_n, valid, data) per
    ring edge. write_at places each register write at the low or high end of its
    window, so a caller can show that the window does not matter. The other
    options change readings of the specification where it is open, for
    comparison only.
    """
    result = Result()
    core_resets = reset_intervals([line.rst_n for line in core])
    ring_resets = reset_intervals([line[0] for line in ring])
    if not core_resets or core_resets[0][0] != 0:
        raise ValueError("core reset must be low at edge 0")
    if not ring_resets or ring_resets[0][0] != 0:
        raise ValueError("ring reset must be low at edge 0")

    def ring_in_reset(edge):
        return edge < 2 or not ring[edge - 2][0]

    # frames and the accesses they make
    frames = parse_frames(ring)
    result.frames = frames
    last_start = None
    for frame in frames:
        edges = range(frame.start, frame.start + len(frame.data))
        reset_edges = [e for e in edges if ring_in_reset(e)]
        if ring_in_reset(frame.start):
            if len(reset_edges) != len(frame.data):
                raise AssertionError(f"ring frame at {frame.start} straddles the end of a reset")
            continue
        if not frame.mine:
            continue
        if last_start is not None and frame.start < last_start + access_guard:
            raise AssertionError(f"frame at {frame.start} may find the node busy")

        # A ring reset that cuts the frame keeps the access only when its last needed
        # byte came at least three edges before the node's reset edge. The request and
        # its toggle then hold through the reset, so the core side does the access once
        # and the answer is lost with the frame. An access whose byte came in the two
        # edges before the reset edge may or may not have started, so it is refused.
        cut = next((e for e in range(frame.start, edges[-1] + RING_LATENCY)
                    if ring_in_reset(e)), None)
        seen = len(frame.data) if cut is None else min(len(frame.data), cut - frame.start)
        if not all(ring_in_reset(e) for e in edges[seen:]):
            raise AssertionError(f"ring frame at {frame.start} spans a whole ring reset")
        if seen < 8:
            if cut is None:
                last_start = frame.start + 2
            elif 2 <= seen < len(frame.data):
                needed = 7 if frame.data[1] >> 7 & 1 else 2
                if needed >= seen - 2 and needed < seen:
                    raise AssertionError(f"frame for this node at {frame.start} is cut "
                                         f"too close to its access")
                if needed < seen:
                    raise AssertionError(f"read at {frame.start} is started and then cut by "
                                         f"a ring reset, which the cases do not cover")
            continue
        control = frame.data[1]
        write = control >> 7 & 1
        unit = control >> 4 & 7
        address = (control & 3) << 8 | frame.data[2]
        data = int.from_bytes(bytes(frame.data[3:7]), "little")
        start = frame.start + (7 if write else 2)
        last_start = start
        if cut is not None and start > cut - 3:
            raise AssertionError(f"frame for this node at {frame.start} is cut too close to "
                                 f"its access")
        if unit > 4:
            frame.status = 3
            continue
        when = ring_time(start)
        error = None
        for low, high in core_resets:
            certain = core_time(low + 2, period) + 3 * RING_PERIOD_NS <= when <= \
                core_time(high + 1, period) + 8 * RING_PERIOD_NS
            possible = core_time(low, period) - 60 <= when <= \
                core_time(high + 2, period) + 12 * RING_PERIOD_NS
            if certain:
                error = True
            elif possible and not error:
                raise AssertionError(f"access at ring edge {start} is too close to a core reset")
        if error:
            frame.status = 2
            continue
        frame.status = 1
        access = Access(frame, start, write, unit, address, data)
        access.low = core_edge_at(ring_time(start), period)
        access.high = core_edge_at(ring_time(start + 4), period) + 12
        for low, high in core_resets:
            if access.low <= high + 4 and access.high >= low:
                raise AssertionError(f"access at ring edge {start} overlaps a core reset")
        frame.access = access
        result.accesses.append(access)

    # core domain
    parts = [Partition(p, num_queues, pop_on_push) for p in range(4)]
    top = Top(pipelined_lookup, sweep_words)
    delayed = deque([([0] * 4, [0] * 4)] * request_delay)
    writes = {}
    reads = {}
    for access in result.accesses:
        if access.write:
            edge = access.low if write_at == "low" else access.high
            writes.setdefault(edge, []).append(access)
        else:
            for edge in range(access.low - 1, access.high + 1):
                reads.setdefault(edge, []).append(access)
    levels = [line.rst_n for line in core]
    first_check = 5
    for c, line in enumerate(core):
        top_reset = c < 2 or not levels[c - 2]
        part_reset = c < 4 or not levels[c - 4]
        requests = [part.cn_req for part in parts]
        sources = [part.cn_source for part in parts]
        if request_delay:
            delayed.append((requests, sources))
            requests, sources = delayed.popleft()
        beats = [part.cn_beat for part in parts]
        grants = list(top.grant)
        drops = list(top.drop)
        moved = top.edge(c, top_reset, line.ready, requests, sources, beats)
        if moved is not None:
            if c < 3:
                raise AssertionError("ntf_ready must stay low until the top is reset")
            result.ntf.append(moved)
            result.ntf_edges.append(c)
        for p, part in enumerate(parts):
            part.edge(c, part_reset, line.desc[p], line.hdr[p], grants[p], drops[p])
        for access in writes.get(c, ()):
            target = top if access.unit == 4 else parts[access.unit]
            target.write_register(access.address, access.data)
        for access in reads.get(c, ()):
            target = top if access.unit == 4 else parts[access.unit]
            access.values.add(target.read_register(access.address))

        # expected line c+1
        valid = 0
        marks = 0
        datas = 0
        for p, part in enumerate(parts):
            if part.east is not None:
                valid |= 1 << p
                datas |= part.east[0] << (96 * p)
                marks |= part.east[1] << (8 * p)
        if c + 1 < len(core):
            result.core_exp.append((int(c + 1 >= first_check), valid, marks, datas))
        if top.busy() or any(part.busy() for part in parts):
            result.last_activity = c
    result.core_exp.insert(0, (0, 0, 0, 0))
    result.decisions = top.decisions
    result.parts = parts
    result.top = top

    for access in result.accesses:
        if not access.write:
            if len(access.values) == 1 and None not in access.values:
                access.result = access.values.pop()
            else:
                result.notes.append(f"read of unit {access.unit} address {access.address:#05x} "
                                    f"at ring edge {access.start} is not checked")

    # ring output
    position = {}
    for frame in frames:
        for k in range(len(frame.data)):
            position[frame.start + k] = (frame, k)
    # The node is reset two edges after rst_ring_n is sampled low, and the
    # interfaces do not say whether the next node sees that edge's byte or idle.
    open_lines = {low + 2 for low, _ in ring_resets[1:]}
    for line in range(len(ring)):
        if line < 3 or line in open_lines:
            result.ring_exp.append((0, 0, 0))
            continue
        source = line - RING_LATENCY
        lost = any(ring_in_reset(e) for e in range(max(0, source), line))
        if source < 0 or lost or not ring[source][1]:
            result.ring_exp.append((1, 0, 0))
            continue
        frame, k = position[source]
        byte = frame.data[k]
        check = 1
        if k == 0:
            byte = (byte - 1) & 0xFF
            if frame.mine and frame.short:
                check = 0
        elif frame.mine and not frame.short:
            access = frame.access
            if k == 7:
                byte = frame.status
            elif 3 <= k <= 6 and access is not None and not access.write:
                if access.result is None:
                    check = 0
                else:
                    byte = access.result >> (8 * (k - 3)) & 0xFF
        result.ring_exp.append((check, 1, byte))
    return result
