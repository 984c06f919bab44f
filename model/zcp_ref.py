#!/usr/bin/env python3
import argparse
import os
import random
import sys

# PACKET FORMATS
FORMAT_LEADER = 1
FORMAT_TRAILER = 2
FORMAT_PAYLOAD = 3
FORMAT_REGISTER_WRITE = 15

# DROP REASONS
NO_CONTEXT = 1
BAD_ID = 2
DUPLICATE = 3
BAD_FLAG = 4
FAULT = 5
HOST_RESET = 6
FORMAT = 7

# EVENT TYPES
FRAME_START = 1
FRAME_DONE = 2
RESEND = 3
DROP = 4
LOST = 7

# REGISTER NUMBERS
REG_CTRL = 0x00
REG_RESEND_TIMEOUT = 0x01
REG_XLATE_INVALIDATE = 0x02
STREAM_REGISTER_BASE = (0x10, 0x20)
WIDTH = 0
HEIGHT = 1
BYTES_PER_PIXEL = 2
STRIDE = 3
PAYLOAD_SIZE = 4
PACKET_COUNT = 5
BUFFER_BASE = 6
CHUNK_BASE = 7
PT_BASE = 8
PT_LENGTH = 9

STREAM_FIELD_MASKS = {
    WIDTH: 0xFFFF,
    HEIGHT: 0xFFFF,
    BYTES_PER_PIXEL: 0x7,
    STRIDE: 0xFFFFFF,
    PAYLOAD_SIZE: 0x3FFF,
    PACKET_COUNT: 0x1FFF,
    BUFFER_BASE: 0x7FFFFFFF,
    CHUNK_BASE: 0x7FFFFFFF,
    PT_BASE: 0xFFFFFFFFFFFFFFF8,
    PT_LENGTH: 0xFFFFF,
}

# SIZES
NUM_LANES = 2
PAGE_BYTES = 4096
WORD_BYTES = 32
BEAT_BYTES = 16
MAX_BURST_BEATS = 16
CONTEXTS_PER_STREAM = 3
EVENT_QUEUE_WORDS = 16
MAX_RESEND_RUN = 4095

# BENCH OPERATIONS
OP_BEAT = 0
OP_IDLE = 1
OP_QUIET = 2
OP_RESET = 3
OP_WAIT_RESET = 4
OP_MARK = 5
OP_EVENT_STALL = 6
OP_PT_WRITE = 7
OP_B_ERROR = 8
OP_KNOB = 9

RESET_KINDS = {"por": 0, "mac": 1, "pcie": 2, "mgmt": 3}

# BENCH KNOBS
KNOB_AW_READY = 0
KNOB_W_READY = 1
KNOB_B_DELAY = 2
KNOB_AR_READY = 3
KNOB_R_VALID = 4
KNOB_READ_LATENCY = 5
KNOB_READ_JITTER = 6
KNOB_EVENT_READY = 7
KNOB_INGRESS_GAP = 8
KNOB_READ_REORDER = 9

DEFAULT_KNOBS = {
    KNOB_AW_READY: 100,
    KNOB_W_READY: 100,
    KNOB_B_DELAY: 2,
    KNOB_AR_READY: 100,
    KNOB_R_VALID: 100,
    KNOB_READ_LATENCY: 56,       # 1 us in clk_h cycles
    KNOB_READ_JITTER: 0,
    KNOB_EVENT_READY: 100,
    KNOB_INGRESS_GAP: 0,
    KNOB_READ_REORDER: 0,
}

# BENCH FLAGS
FLAG_DUPLICATE_READS = 1         # a page-table read may repeat one still in flight
FLAG_RATE_REQUIRED = 2
FLAG_EXACT_BURSTS = 4
FLAG_MISALIGNED_FIGURE = 8
FLAG_BURST_ORDER = 16

NO_KEY = 0xFF
NO_PREDECESSOR = 0xFFFF
ALL_BITS = 0xFFFFFFFF
CONTEXT_BITS = 0x3 << 25
STREAM_BIT = 1 << 27
PACKET_ID_BITS = 0x1FFF
UNBOUNDED = 255

# Events of each reset-free gap: beats give a lower bound on clk cycles, and a
# timer expiry is only trusted this many cycles after it could first happen.
RESEND_SLACK_CYCLES = 800

# Packets whose header reached the parser before a PCIe reset crossed its
# synchronizer are lost in the lanes and not counted as HOST_RESET drops.
HOST_RESET_COUNT_SLACK = 2


def event_frame_start(stream, context, block):
    return (FRAME_START << 28) | (stream << 27) | (context << 25) | (block & 0xFFFF)


def event_frame_done(stream, context, block, failed, incomplete):
    return ((FRAME_DONE << 28) | (stream << 27) | (context << 25) | (int(failed) << 24)
            | (int(incomplete) << 23) | (block & 0xFFFF))


def event_resend(stream, context, first, length):
    return (RESEND << 28) | (stream << 27) | (context << 25) | ((first & 0x1FFF) << 12) | (length & 0xFFF)


def event_drop(stream, context, reason, packet_id):
    return (DROP << 28) | (stream << 27) | (context << 25) | (reason << 21) | (packet_id & 0x1FFF)


def event_lost(count):
    return (LOST << 28) | (count & 0xFFFF)


# PACKETS

class Packet:
    """A GVSP packet as the offload delivers it, one AXI4-Stream packet."""

    def __init__(self, stream, fmt, block, packet_id, payload=b"", extended=False, bad=False, length=None):
        self.stream = stream
        self.fmt = fmt
        self.block = block
        self.packet_id = packet_id
        self.payload = bytes(payload)
        self.extended = extended
        self.bad = bad
        self.length = length           # bytes kept when the packet is cut short

    def cut_header(self):
        return self.extended and self.length is not None and self.length < 20

    def header(self):
        if self.extended:
            return (bytes([0x00, 0x00, 0x00, 0x00, 0x80 | self.fmt, 0, 0, 0])
                    + (self.block & 0xFFFFFFFFFFFFFFFF).to_bytes(8, "big")
                    + (self.packet_id & 0xFFFFFFFF).to_bytes(4, "big"))
        return (bytes([0x00, 0x00]) + (self.block & 0xFFFF).to_bytes(2, "big")
                + bytes([self.fmt]) + (self.packet_id & 0xFFFFFF).to_bytes(3, "big"))

    def beats(self):
        """(bytes, tlast, tuser, bytes beyond tkeep) per beat."""
        whole = self.header() + self.payload
        length = len(whole) if self.length is None else self.length
        beats = []
        for start in range(0, length, BEAT_BYTES):
            end = min(start + BEAT_BYTES, length)
            last = start + BEAT_BYTES >= length
            user = self.stream | ((1 << 1) if (last and self.bad) else 0)
            beats.append((whole[start:end], last, user, whole[end:start + BEAT_BYTES] if last else b""))
        return beats


class RegisterWritePacket:
    """Format 15: one register write a beat from beat 1 on."""

    def __init__(self, writes, stream=0, bad=False):
        self.writes = list(writes)
        self.stream = stream
        self.bad = bad

    def beats(self):
        header = bytes([0x00, 0x00, 0x00, 0x00, FORMAT_REGISTER_WRITE, 0, 0, 0]) + bytes(8)
        beats = [(header, not self.writes, self.stream | (2 if self.bad and not self.writes else 0))]
        for index, (number, value) in enumerate(self.writes):
            last = index == len(self.writes) - 1
            data = (number & 0xFFFF).to_bytes(2, "big") + bytes(6) + (value & 0xFFFFFFFFFFFFFFFF).to_bytes(8, "big")
            beats.append((data, last, self.stream | (2 if (last and self.bad) else 0)))
        return beats


def payload_bytes(stream, block, packet_id, length, version=0):
    seed = (stream * 0x9E3779B1 + block * 0x85EBCA77 + packet_id * 0xC2B2AE3D + version * 0x27D4EB2F) & 0xFFFFFFFF
    data = bytearray(length)
    for index in range(length):
        seed = (seed * 1103515245 + 12345) & 0xFFFFFFFF
        data[index] = (seed >> 16) & 0xFF
    return bytes(data)


# REGISTERS

class StreamRegisters:
    def __init__(self):
        self.values = {field: 0 for field in STREAM_FIELD_MASKS}

    def __getitem__(self, field):
        return self.values[field]

    def line_bytes(self):
        return self.values[WIDTH] * self.values[BYTES_PER_PIXEL]

    def image_bytes(self):
        return self.line_bytes() * self.values[HEIGHT]


class Registers:
    """The register bank. Returns the streams whose translations a write invalidates."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.ctrl = 0
        self.resend_timeout = 0
        self.streams = [StreamRegisters(), StreamRegisters()]

    def write(self, number, value):
        if number == REG_CTRL:
            self.ctrl = value & 0x3
        elif number == REG_RESEND_TIMEOUT:
            self.resend_timeout = value & 0xFFFFFF
        elif number == REG_XLATE_INVALIDATE:
            return [stream for stream in (0, 1) if (value >> stream) & 1]
        else:
            for stream, base in enumerate(STREAM_REGISTER_BASE):
                field = number - base
                if field in STREAM_FIELD_MASKS:
                    self.streams[stream].values[field] = value & STREAM_FIELD_MASKS[field]
                    return [stream] if field in (PT_BASE, PT_LENGTH) else []
        return []

    def enabled(self, stream):
        return bool((self.ctrl >> stream) & 1)


# PLACEMENT

def virtual_address(offset, geometry, buffer_base, chunk_base):
    line = geometry.line_bytes()
    image = geometry.image_bytes()
    if offset < image:
        return buffer_base + (offset // line) * geometry[STRIDE] + offset % line
    return chunk_base + offset - image


def segment_starts_here(offset, index, geometry):
    line = geometry.line_bytes()
    image = geometry.image_bytes()
    if index == 0 or offset == image:
        return True
    return offset < image and offset % line == 0


# TRANSLATION

class HostPageTables:
    """Page-table words in host memory, with read errors and extra latency per word."""

    def __init__(self):
        self.words = {}
        self.read_errors = {}
        self.extra_delay = {}

    def write(self, address, value, errors=0, delay=0):
        self.words[address] = value & 0xFFFFFFFFFFFFFFFF
        if errors:
            self.read_errors[address] = errors
        if delay:
            self.extra_delay[address] = delay

    def lookup(self, geometry, virtual_page):
        """Physical page base, or None for a fault. Counts down injected read errors."""
        if virtual_page >= geometry[PT_LENGTH]:
            return None
        address = geometry[PT_BASE] + 8 * virtual_page
        if self.read_errors.get(address, 0) > 0:
            self.read_errors[address] -= 1
            return None
        entry = self.words.get(address, 0)
        if not entry & 1:
            return None
        return entry & ~(PAGE_BYTES - 1) & 0xFFFFFFFFFFFFFFFF


# PAGE-TABLE READS

class PageState:
    def __init__(self, read, prefetched, installed, clock):
        self.read = read                 # index of the read that brought the page
        self.prefetched = prefetched     # read ahead and not yet used
        self.installed = installed
        self.clock = clock


class ExpectedRead:
    def __init__(self, address, after, minimum, prefetch):
        self.address = address
        self.after = after
        self.minimum = minimum
        self.maximum = 1
        self.prefetch = prefetch


class TableReads:
    """Page-table reads predicted from the lookups in packet order, each read answered at once."""

    SETTLE_MARGIN_CYCLES = 200

    def __init__(self, model):
        self.model = model
        self.reads = []
        self.pages = {}                  # (stream, page) -> PageState
        self.sets = {}                   # set -> [(stream, page)], least recently used first
        self.errors = {}
        self.packet_first_read = 0

    def settle_cycles(self):
        knobs = self.model.knobs
        longest = max([delay for _, _, delay in self.model.page_table_preload.values()] + [0])
        return 2 * (knobs[KNOB_READ_LATENCY] + knobs[KNOB_READ_JITTER] + longest) + self.SETTLE_MARGIN_CYCLES

    def ordered(self):
        return self.model.knobs[KNOB_AR_READY] >= 100

    def begin_packet(self):
        self.packet_first_read = len(self.reads)

    def use(self, stream, page, geometry):
        if page >= geometry[PT_LENGTH]:
            return
        key = (stream, page)
        state = self.pages.get(key)
        if state is None or not state.installed:
            trigger = self.read(stream, page, geometry, None, False)
        elif state.prefetched:
            state.prefetched = False
            trigger = state.read
        elif self.in_flight(state):
            # A use that merges with the page's read runs the read-ahead again,
            # which reads a neighbour again if its read installed nothing.
            self.touch(key)
            self.read_ahead(stream, page, geometry, state.read, optional=True)
            return
        else:
            self.touch(key)
            return
        self.touch(key)
        self.read_ahead(stream, page, geometry, trigger)

    def in_flight(self, state):
        """Whether the page's read may still be out, so that a use can merge with it."""
        return self.model.clock - state.clock < self.settle_cycles()

    def read_ahead(self, stream, page, geometry, trigger, optional=False):
        after = trigger
        stride_pages = (geometry[STRIDE] >> 12) & 0xFFF
        targets = [page + 1]
        if stride_pages > 1:
            targets.append(page + stride_pages)
        for target in targets:
            if target >= 1 << 19 or target >= geometry[PT_LENGTH]:
                continue
            state = self.pages.get((stream, target))
            if state is not None and state.installed:
                continue
            if optional and state is None:
                continue
            after = self.read(stream, target, geometry, after, True, optional)

    def read(self, stream, page, geometry, after, prefetch, optional=False):
        """Adds the read of one entry and returns its index."""
        key = (stream, page)
        state = self.pages.get(key)
        minimum = 0 if optional else 1
        if state is not None and not state.installed and self.in_flight(state):
            minimum = 0
        address = geometry[PT_BASE] + 8 * page
        index = len(self.reads)
        self.reads.append(ExpectedRead(address, after if self.ordered() else None, minimum, prefetch))
        if address not in self.errors:
            self.errors[address] = self.model.page_table_preload.get(address, (0, 0, 0))[1]
        failed = self.errors[address] > 0
        if failed:
            self.errors[address] -= 1
        entry = self.model.page_tables.words.get(address, 0)
        installed = bool(entry & 1) and not failed
        self.pages[key] = PageState(index, prefetch, installed, self.model.clock)
        if installed:
            self.install(key)
        return index

    def install(self, key):
        ways = self.sets.setdefault(key[1] & 0xFF, [])
        if key in ways:
            ways.remove(key)
        if len(ways) == 2:
            evicted = ways.pop(0)
            self.pages.pop(evicted, None)
        ways.append(key)

    def touch(self, key):
        ways = self.sets.get(key[1] & 0xFF, [])
        if key in ways:
            ways.remove(key)
            ways.append(key)

    def invalidate(self, streams):
        for key in [key for key in self.pages if key[0] in streams]:
            self.pages.pop(key)
        for ways in self.sets.values():
            ways[:] = [key for key in ways if key[0] not in streams]

    def reset(self, kind):
        """A reset while the last packet is in a lane may cut its read-ahead short."""
        if kind == "mgmt":
            return
        for read in self.reads[self.packet_first_read:]:
            if read.prefetch:
                read.minimum = 0
        self.invalidate((0, 1))

    def lines(self):
        return [(read.maximum << 88) | (read.minimum << 80)
                | ((NO_PREDECESSOR if read.after is None else read.after) << 64) | read.address
                for read in self.reads]


# HOST MEMORY IMAGE

class ByteExpectation:
    def __init__(self):
        self.writes = []               # (value, certain) in the order they happen
        self.origins = []              # (stream, block, packet ID, payload byte)
        self.segment_start = False

    def allowed_values(self):
        values = []
        for value, _ in self.writes:
            if value not in values:
                values.append(value)
        return values

    def final_value(self):
        """The value that must be there at the end, or None when it is not fixed."""
        final = None
        for value, certain in self.writes:
            if certain:
                final = value
            elif value != final:
                final = None
        return final


class HostImage:
    """Every byte that may be written, its values, and the bursts the model expects."""

    def __init__(self):
        self.bytes = {}
        self.bursts = []

    def place(self, address, value, certain, segment_start, origin):
        expectation = self.bytes.setdefault(address, ByteExpectation())
        expectation.writes.append((value, certain))
        expectation.origins.append(origin)
        if segment_start:
            expectation.segment_start = True

    def make_uncertain(self):
        for expectation in self.bytes.values():
            expectation.writes = [(value, False) for value, _ in expectation.writes]

    def explain(self, address):
        """Which packets' bytes land in the 32-byte word of an address."""
        word = address & ~(WORD_BYTES - 1)
        lines = []
        for lane in range(WORD_BYTES):
            expectation = self.bytes.get(word + lane)
            if expectation is None:
                lines.append(f"{word + lane:016x}  never written")
                continue
            for (value, certain), (stream, block, packet_id, index) in zip(expectation.writes, expectation.origins):
                mark = " segment start" if expectation.segment_start else ""
                lines.append(f"{word + lane:016x}  {value:02x} {'certain' if certain else 'may be'}  "
                             f"stream {stream} block {block:x} packet {packet_id} byte {index}{mark}")
        return lines

    def word_entries(self):
        """Per 32-byte word: layers of (data, allow, final, segment) masks."""
        words = {}
        for address, expectation in self.bytes.items():
            words.setdefault(address & ~(WORD_BYTES - 1), {})[address % WORD_BYTES] = expectation
        entries = []
        for word in sorted(words):
            lanes = words[word]
            depth = max(len(expectation.allowed_values()) for expectation in lanes.values())
            for layer in range(depth):
                data = 0
                allow = 0
                final = 0
                segment = 0
                for lane, expectation in lanes.items():
                    values = expectation.allowed_values()
                    fixed = expectation.final_value()
                    if fixed is not None:
                        values = [fixed] + [value for value in values if value != fixed]
                    if layer >= len(values):
                        continue
                    data |= values[layer] << (8 * lane)
                    allow |= 1 << lane
                    if layer == 0 and fixed is not None:
                        final |= 1 << lane
                    if layer == 0 and expectation.segment_start:
                        segment |= 1 << lane
                entries.append((word, segment, final, allow, data))
        return entries


def split_bursts(runs):
    """Bursts for contiguous physical runs (start, data) that the split rules already bound."""
    bursts = []
    for start, data in runs:
        end = start + len(data)
        first_word = start // WORD_BYTES
        last_word = (end - 1) // WORD_BYTES
        word = first_word
        while word <= last_word:
            count = min(MAX_BURST_BEATS, last_word - word + 1)
            burst_start = word * WORD_BYTES
            burst_end = burst_start + count * WORD_BYTES
            low = max(start, burst_start)
            high = min(end, burst_end)
            first_strobe = strobe_mask(burst_start, low, high)
            last_strobe = strobe_mask(burst_end - WORD_BYTES, low, high)
            bursts.append((burst_start, count - 1, first_strobe, last_strobe))
            word += count
    return bursts


def strobe_mask(word_address, low, high):
    mask = 0
    for lane in range(WORD_BYTES):
        if low <= word_address + lane < high:
            mask |= 1 << lane
    return mask


# EXPECTED EVENTS

class ExpectedEvent:
    def __init__(self, word, mask, key, predecessor, minimum, maximum, lossy, check_address, id_low=None):
        self.word = word
        self.id_low = id_low
        self.mask = mask
        self.key = key
        self.predecessor = predecessor
        self.minimum = minimum
        self.maximum = maximum
        self.lossy = lossy
        self.check_address = check_address


class EventLog:
    def __init__(self):
        self.entries = []
        self.lossy = False
        self.lossy_count = 0

    def raise_event(self, word, key=NO_KEY, predecessor=NO_PREDECESSOR, optional=False,
                    mask=ALL_BITS, maximum=1, check_address=0, id_low=None):
        minimum = 0 if optional else 1
        lossy = self.lossy
        if lossy:
            self.lossy_count += 1
            minimum = 0
        if id_low is not None:
            mask &= ~PACKET_ID_BITS
        self.entries.append(ExpectedEvent(word, mask, key, predecessor, minimum, maximum, lossy, check_address,
                                          id_low))
        return len(self.entries) - 1

    def make_optional(self):
        for entry in self.entries:
            entry.minimum = 0


# FRAME CONTEXTS

class FrameContext:
    def __init__(self, stream, number):
        self.stream = stream
        self.number = number
        self.state = "unused"            # unused, live, ended
        self.block = None
        self.bound_order = -1
        self.count = 0
        self.buffer_base = 0
        self.chunk_base = 0
        self.bits = set()
        self.failed = False
        self.key = NO_KEY
        self.start_event = NO_PREDECESSOR
        self.last_packet_clock = 0
        self.resend_entries = {}
        self.last_placed_word = 0

    def missing_runs(self):
        runs = []
        packet_id = 0
        while packet_id <= self.count + 1:
            if packet_id in self.bits:
                packet_id += 1
                continue
            first = packet_id
            while packet_id <= self.count + 1 and packet_id not in self.bits:
                packet_id += 1
            length = packet_id - first
            while length > MAX_RESEND_RUN:
                runs.append((first, MAX_RESEND_RUN))
                first += MAX_RESEND_RUN
                length -= MAX_RESEND_RUN
            runs.append((first, length))
        return runs

    def complete(self):
        return len(self.bits) == self.count + 2


# THE MODEL

class ZcpModel:
    """Follows the specification packet by packet, without timing."""

    def __init__(self, name, seed=1):
        self.name = name
        self.random = random.Random(seed)
        self.registers = Registers()
        self.page_tables = HostPageTables()
        self.page_table_preload = {}
        self.image = HostImage()
        self.events = EventLog()
        self.contexts = [[FrameContext(stream, number) for number in range(CONTEXTS_PER_STREAM)]
                         for stream in (0, 1)]
        self.newest_block = [None, None]
        self.stimulus = []
        self.knobs = dict(DEFAULT_KNOBS)
        self.flags = 0
        self.watchdog_cycles = 200000
        self.end_quiet_cycles = 1500
        self.table_regions = set()
        self.b_error_pages = {}
        self.frames = []
        self.bind_counter = 0
        self.clock = 0
        self.host_in_reset = False
        self.host_reset_drops = 0
        self.events_in_reset = False
        self.lossy_kept = 0
        self.placed_packets = 0
        self.table_reads = TableReads(self)

    # STIMULUS

    def emit(self, op, argument=0, data=0):
        self.stimulus.append((op << 156) | ((argument & 0xFFFFFFF) << 128) | (data & ((1 << 128) - 1)))

    def emit_beats(self, beats):
        for chunk, last, user, *beyond in beats:
            keep = (1 << len(chunk)) - 1
            padded = (chunk + b"".join(beyond) + bytes([0xEE] * BEAT_BYTES))[:BEAT_BYTES]
            data = int.from_bytes(padded, "little")
            self.emit(OP_BEAT, (int(last) << 18) | (user << 16) | keep, data)
            self.clock += 1

    # OPERATIONS

    def idle(self, cycles):
        self.emit(OP_IDLE, cycles)
        self.clock += cycles
        self.check_resend_timers()

    def quiet(self, cycles=600):
        self.emit(OP_QUIET, cycles)
        self.clock += cycles
        self.check_resend_timers()

    def reset(self, kind, cycles=12, wait_for_miss=True):
        self.emit(OP_RESET, (cycles << 8) | (int(wait_for_miss) << 4) | RESET_KINDS[kind])
        self.apply_reset(kind)

    def wait_reset(self, settle=48):
        self.emit(OP_WAIT_RESET, settle)
        if self.host_in_reset and self.host_reset_drops:
            count = self.host_reset_drops
            low = max(1, count - HOST_RESET_COUNT_SLACK)
            self.events.raise_event(event_drop(0, 3, HOST_RESET, count), mask=ALL_BITS & ~STREAM_BIT,
                                    optional=self.events_in_reset, id_low=low)
        self.host_in_reset = False
        self.host_reset_drops = 0
        self.events_in_reset = False

    def mark(self, end):
        self.emit(OP_MARK, int(end))

    def event_stall(self, on):
        self.emit(OP_EVENT_STALL, int(on))
        if on:
            self.events.lossy = True
        else:
            self.events.lossy = False
            kept = min(self.events.lossy_count, EVENT_QUEUE_WORDS)
            self.lossy_kept = kept
            if self.events.lossy_count > kept:
                self.events.raise_event(event_lost(0), mask=0xF << 28)

    def pt_write(self, address, value, errors=0, delay=0):
        self.emit(OP_PT_WRITE, (delay << 8) | errors, (address << 64) | value)
        self.page_tables.write(address, value, errors, delay)

    def b_error(self, page_address, count=1):
        self.emit(OP_B_ERROR, count, page_address)
        self.b_error_pages[page_address & ~(PAGE_BYTES - 1)] = count

    def knob(self, knob, value):
        self.emit(OP_KNOB, (knob << 24) | value)

    # HOST SETUP

    def preload_page_table(self, address, value, errors=0, delay=0):
        self.page_table_preload[address] = (value, errors, delay)
        self.page_tables.write(address, value, errors, delay)

    def map_pages(self, pt_base, first_page, count, physical_pages):
        for index in range(count):
            self.preload_page_table(pt_base + 8 * (first_page + index), (physical_pages[index] << 12) | 1)

    # REGISTER WRITES

    def write_registers(self, writes, stream=0, bad=False):
        self.check_resend_timers()
        packet = RegisterWritePacket(writes, stream, bad)
        self.emit_beats(packet.beats())
        for number, value in packet.writes:
            self.table_reads.invalidate(self.registers.write(number, value))
        for geometry in self.registers.streams:
            if geometry[PT_LENGTH]:
                self.table_regions.add((geometry[PT_BASE], geometry[PT_BASE] + 8 * geometry[PT_LENGTH]))

    def configure_stream(self, stream, width, height, bytes_per_pixel, stride, payload_size, packet_count,
                         buffer_base, chunk_base, pt_base=None, pt_length=None):
        base = STREAM_REGISTER_BASE[stream]
        writes = [(base + WIDTH, width), (base + HEIGHT, height), (base + BYTES_PER_PIXEL, bytes_per_pixel),
                  (base + STRIDE, stride), (base + PAYLOAD_SIZE, payload_size),
                  (base + PACKET_COUNT, packet_count), (base + BUFFER_BASE, buffer_base),
                  (base + CHUNK_BASE, chunk_base)]
        if pt_base is not None:
            writes.append((base + PT_BASE, pt_base))
        if pt_length is not None:
            writes.append((base + PT_LENGTH, pt_length))
        return writes

    # PACKETS

    def send(self, packet):
        self.check_resend_timers()
        self.emit_beats(packet.beats())
        self.receive(packet)

    def receive(self, packet):
        stream = packet.stream
        if self.host_in_reset:
            self.host_reset_drops += 1
            return
        if not self.registers.enabled(stream):
            self.drop(stream, None, NO_CONTEXT, packet.packet_id)
            return
        if packet.cut_header():
            self.drop(stream, None, FORMAT, packet.packet_id, mask=ALL_BITS & ~PACKET_ID_BITS)
            return
        if packet.fmt not in (FORMAT_LEADER, FORMAT_TRAILER, FORMAT_PAYLOAD):
            self.drop(stream, self.live_context(stream, packet.block), FORMAT, packet.packet_id,
                      mask=ALL_BITS & ~CONTEXT_BITS)
            return
        context = self.find_context(stream, packet)
        if context is None:
            self.drop(stream, None, NO_CONTEXT, packet.packet_id)
            return
        context.last_packet_clock = self.clock
        if packet.fmt == FORMAT_LEADER:
            self.leader_or_trailer(context, packet, 0)
        elif packet.fmt == FORMAT_TRAILER:
            self.leader_or_trailer(context, packet, context.count + 1)
        else:
            self.payload(context, packet)

    def live_context(self, stream, block):
        for context in self.contexts[stream]:
            if context.state == "live" and context.block == block:
                return context
        return None

    def find_context(self, stream, packet):
        """The live context of the block, a new binding for a newer block, else None."""
        live = self.live_context(stream, packet.block)
        if live is not None:
            return live
        if not self.newer(stream, packet):
            return None
        return self.bind(stream, packet.block)

    def newer(self, stream, packet):
        newest = self.newest_block[stream]
        if newest is None:
            return True
        if packet.extended:
            return packet.block > newest
        return 1 <= ((packet.block - newest) & 0xFFFF) <= 0x7FFF

    def bind(self, stream, block):
        contexts = self.contexts[stream]
        live = sorted((context for context in contexts if context.state == "live"),
                      key=lambda context: context.bound_order)
        if len(live) == 2:
            self.retire(live[0])
        candidates = [context for context in contexts if context.state != "live"]
        context = min(candidates, key=lambda context: context.bound_order)
        geometry = self.registers.streams[stream]
        context.state = "live"
        context.block = block
        self.newest_block[stream] = block
        context.bound_order = self.bind_counter
        self.bind_counter += 1
        context.count = geometry[PACKET_COUNT]
        context.buffer_base = geometry[BUFFER_BASE]
        context.chunk_base = geometry[CHUNK_BASE]
        context.bits = set()
        context.failed = False
        context.key = len(self.frames)
        context.resend_entries = {}
        context.last_packet_clock = self.clock
        context.last_placed_word = 0
        self.frames.append((stream, block))
        context.start_event = self.events.raise_event(event_frame_start(stream, context.number, block),
                                                      key=context.key, optional=self.events_in_reset)
        return context

    def retire(self, context):
        self.end(context, incomplete=True)

    def end(self, context, incomplete):
        word = event_frame_done(context.stream, context.number, context.block, context.failed, incomplete)
        check = 0 if incomplete else context.last_placed_word
        self.events.raise_event(word, key=context.key, predecessor=context.start_event,
                                optional=self.events_in_reset, check_address=check)
        context.state = "ended"

    def drop(self, stream, context, reason, packet_id, mask=ALL_BITS, optional=False):
        if context is None:
            self.events.raise_event(event_drop(stream, 3, reason, packet_id), mask=mask,
                                    optional=optional or self.events_in_reset)
        else:
            self.events.raise_event(event_drop(stream, context.number, reason, packet_id), key=context.key,
                                    predecessor=context.start_event, mask=mask,
                                    optional=optional or self.events_in_reset)

    def leader_or_trailer(self, context, packet, expected_id):
        if packet.bad:
            self.drop(context.stream, context, BAD_FLAG, packet.packet_id)
            return
        if packet.packet_id != expected_id:
            self.drop(context.stream, context, BAD_ID, packet.packet_id)
            return
        context.bits.add(expected_id)
        self.check_complete(context)

    def payload(self, context, packet):
        stream = context.stream
        geometry = self.registers.streams[stream]
        if packet.packet_id == 0 or packet.packet_id > context.count:
            self.drop(stream, context, BAD_FLAG if packet.bad else BAD_ID, packet.packet_id)
            return
        if packet.packet_id in context.bits:
            self.drop(stream, context, DUPLICATE, packet.packet_id)
            return
        too_long = len(packet.payload) > geometry[PAYLOAD_SIZE]
        placed_length = min(len(packet.payload), geometry[PAYLOAD_SIZE])
        placement, faulted = self.translate_packet(context, packet, placed_length, geometry)
        good = not faulted and not packet.bad and not too_long
        for index, (address, value, segment_start) in enumerate(placement):
            origin = (stream, packet.block, packet.packet_id, index)
            self.image.place(address, value, good, segment_start, origin)
        if faulted:
            self.drop(stream, context, FAULT, packet.packet_id)
            return
        if packet.bad:
            self.drop(stream, context, BAD_FLAG, packet.packet_id)
            return
        if too_long:
            self.drop(stream, context, BAD_ID, packet.packet_id)
            return
        runs = physical_runs(placement)
        bursts = split_bursts(runs)
        instance = self.placed_packets & 0xFFFF
        self.placed_packets += 1
        self.image.bursts.extend((address, instance, index, length, first, last)
                                 for index, (address, length, first, last) in enumerate(bursts))
        for burst in bursts:
            page = burst[0] & ~(PAGE_BYTES - 1)
            if self.b_error_pages.get(page, 0) > 0:
                self.b_error_pages[page] -= 1
                context.failed = True
        if placement:
            context.last_placed_word = placement[-1][0] & ~(WORD_BYTES - 1)
        context.bits.add(packet.packet_id)
        self.check_complete(context)

    def translate_packet(self, context, packet, length, geometry):
        """Per payload byte: (physical address, value, segment start). Stops at a fault."""
        placement = []
        pages = {}
        self.table_reads.begin_packet()
        first_offset = (packet.packet_id - 1) * geometry[PAYLOAD_SIZE]
        for index in range(length):
            offset = first_offset + index
            virtual = virtual_address(offset, geometry, context.buffer_base, context.chunk_base)
            virtual_page = virtual // PAGE_BYTES
            if virtual_page not in pages:
                self.table_reads.use(context.stream, virtual_page, geometry)
                pages[virtual_page] = self.page_tables.lookup(geometry, virtual_page)
            physical_page = pages[virtual_page]
            if physical_page is None:
                return placement, True
            address = physical_page | (virtual % PAGE_BYTES)
            placement.append((address, packet.payload[index], segment_starts_here(offset, index, geometry)))
        return placement, False

    def check_complete(self, context):
        if context.complete():
            self.end(context, incomplete=False)

    # RESEND TIMERS

    def check_resend_timers(self):
        period = self.registers.resend_timeout * 4
        if period == 0:
            return
        for stream in (0, 1):
            for context in self.contexts[stream]:
                if context.state != "live":
                    continue
                silence = self.clock - context.last_packet_clock
                if silence + RESEND_SLACK_CYCLES < period:
                    continue
                certain = silence >= period + RESEND_SLACK_CYCLES
                for first, length in context.missing_runs():
                    index = context.resend_entries.get((first, length))
                    if index is None:
                        word = event_resend(stream, context.number, first, length)
                        index = self.events.raise_event(word, key=context.key, predecessor=context.start_event,
                                                        optional=True, maximum=UNBOUNDED)
                        context.resend_entries[(first, length)] = index
                    if certain and not self.events.lossy:
                        self.events.entries[index].minimum = 1

    # RESETS

    def apply_reset(self, kind):
        self.table_reads.reset(kind)
        if kind in ("por", "mac"):
            self.registers.clear()
        if kind == "por":
            self.events.make_optional()
            self.forget_contexts()
            self.image.make_uncertain()
            self.events_in_reset = True
            self.host_in_reset = False
        elif kind == "mac":
            for stream in (0, 1):
                for context in self.contexts[stream]:
                    if context.state == "live":
                        self.retire(context)
            self.forget_contexts()
            self.image.make_uncertain()
        elif kind == "pcie":
            self.forget_contexts()
            self.image.make_uncertain()
            self.host_in_reset = True
            self.host_reset_drops = 0
        elif kind == "mgmt":
            self.events.make_optional()
            self.events_in_reset = True

    def forget_contexts(self):
        self.newest_block = [None, None]
        for stream in (0, 1):
            self.contexts[stream] = [FrameContext(stream, number) for number in range(CONTEXTS_PER_STREAM)]

    # OUTPUT

    def write_case(self, directory):
        os.makedirs(directory, exist_ok=True)
        entries = self.image.word_entries()
        preload = sorted(self.page_table_preload.items())
        bursts = self.image.bursts if self.flags & (FLAG_EXACT_BURSTS | FLAG_BURST_ORDER) else []
        regions = sorted(self.table_regions)
        config = [0] * 64
        config[0] = len(self.stimulus)
        config[1] = len(entries)
        config[2] = len(self.events.entries)
        config[3] = len(preload)
        config[4] = len(bursts)
        config[5] = self.watchdog_cycles
        config[6] = self.end_quiet_cycles
        config[7] = self.flags
        config[8] = self.events.lossy_count
        config[9] = self.lossy_kept
        config[10] = len(regions)
        config[11] = len(self.table_reads.reads)
        for knob, value in self.knobs.items():
            config[16 + knob] = value
        for index, (low, high) in enumerate(regions[:16]):
            config[32 + 2 * index] = low
            config[33 + 2 * index] = high
        write_hex(os.path.join(directory, "cfg.hex"), config, 16)
        write_hex(os.path.join(directory, "stim.hex"), self.stimulus, 40)
        write_hex(os.path.join(directory, "mem.hex"),
                  [(word << 352) | (segment << 320) | (final << 288) | (allow << 256) | data
                   for word, segment, final, allow, data in entries], 104)
        write_hex(os.path.join(directory, "evt.hex"),
                  [(entry.check_address << 128) | (int(entry.lossy) << 120) | (entry.predecessor << 104)
                   | (entry.key << 96) | (entry.minimum << 88) | (entry.maximum << 80) | event_range(entry)
                   | (entry.mask << 32) | entry.word for entry in self.events.entries], 48)
        write_hex(os.path.join(directory, "pt.hex"),
                  [(errors << 152) | (delay << 128) | (address << 64) | value
                   for address, (value, errors, delay) in preload], 40)
        write_hex(os.path.join(directory, "burst.hex"),
                  [(address << 96) | (instance << 80) | (index << 72) | (length << 64) | (first << 32) | last
                   for address, instance, index, length, first, last in bursts], 40)
        write_hex(os.path.join(directory, "ar.hex"), self.table_reads.lines(), 24)


def event_range(entry):
    """Bits 79:64 of an event line: a lower bound for the packet-ID field, enabled by bit 77."""
    if entry.id_low is None:
        return 0
    return ((1 << 13) | (entry.id_low & PACKET_ID_BITS)) << 64


def physical_runs(placement):
    """Contiguous runs of placed bytes, cut at segment starts and physical pages."""
    runs = []
    for address, value, segment_start in placement:
        if (runs and not segment_start and address == runs[-1][0] + len(runs[-1][1])
                and address % PAGE_BYTES != 0):
            runs[-1][1].append(value)
        else:
            runs.append((address, bytearray([value])))
    return runs


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write("// generated by python3 model/zcp_ref.py --write-cases tests/cases\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


# TEST CASES

class PhysicalPages:
    """Unique, scattered physical pages, some above 4 GiB and some near the top of the space."""

    REGIONS = (0x0000_0000_1000_0, 0x0000_0012_3400_0, 0x0000_7FFF_0000_0, 0xFFFF_FF00_0000_0)

    def __init__(self, rng):
        self.random = rng
        self.used = set()

    def take(self, count):
        pages = []
        while len(pages) < count:
            page = self.random.choice(self.REGIONS) + self.random.randrange(0x8000)
            if page not in self.used:
                self.used.add(page)
                pages.append(page)
        return pages


class CaseBuilder(ZcpModel):
    """Scenario helpers on top of the model."""

    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.physical = PhysicalPages(self.random)

    def map_region(self, stream, virtual_start, length, pt_base):
        first_page = virtual_start // PAGE_BYTES
        last_page = (virtual_start + length - 1) // PAGE_BYTES
        pages = self.physical.take(last_page - first_page + 1)
        self.map_pages(pt_base, first_page, len(pages), pages)
        return pages

    def map_frame(self, stream, pt_base, width, height, bytes_per_pixel, stride, payload_size, packet_count,
                  buffer_base, chunk_base, spare_pages=2):
        line = width * bytes_per_pixel
        image = line * height
        total = payload_size * packet_count
        span = (height - 1) * stride + line
        self.map_region(stream, buffer_base, span + spare_pages * PAGE_BYTES, pt_base)
        if total > image:
            self.map_region(stream, chunk_base, total - image + spare_pages * PAGE_BYTES, pt_base)

    def frame_packets(self, stream, block, count, payload_size, extended=False, last_size=None, version=0):
        packets = [Packet(stream, FORMAT_LEADER, block, 0, extended=extended)]
        for packet_id in range(1, count + 1):
            size = payload_size if packet_id < count or last_size is None else last_size
            packets.append(Packet(stream, FORMAT_PAYLOAD, block, packet_id,
                                  payload_bytes(stream, block, packet_id, size, version), extended))
        packets.append(Packet(stream, FORMAT_TRAILER, block, count + 1, extended=extended))
        return packets

    def payload_packet(self, stream, block, packet_id, size, extended=False, version=0, bad=False):
        return Packet(stream, FORMAT_PAYLOAD, block, packet_id, payload_bytes(stream, block, packet_id, size, version),
                      extended, bad)

    def send_all(self, packets):
        for packet in packets:
            self.send(packet)


def round_up(value, unit):
    return -(-value // unit) * unit


def interleave(first, second):
    merged = []
    for index in range(max(len(first), len(second))):
        if index < len(first):
            merged.append(first[index])
        if index < len(second):
            merged.append(second[index])
    return merged


PT_BASE_0 = 0x0000_00A0_0000_0000
PT_BASE_1 = 0xF000_0000_1234_5000
PT_LENGTH_DEFAULT = 0x20000


def standard_setup(case, stream_writes, enable=0x3, resend_timeout=0):
    writes = [(REG_RESEND_TIMEOUT, resend_timeout)]
    for stream_list in stream_writes:
        writes.extend(stream_list)
    writes.append((REG_CTRL, enable))
    case.write_registers(writes)


def case_workload():
    case = CaseBuilder("workload", 11)
    case.flags = FLAG_RATE_REQUIRED | FLAG_EXACT_BURSTS
    case.watchdog_cycles = 120000

    # FULL-RATE GEOMETRY
    # The payload is the smallest multiple of 32 at or above 1,024 / NUM_LANES.
    # Stream 0 ends its image in the middle of a page and its chunk region
    # starts there. Stream 1 has one 4 KB line on every second page, so only
    # the STRIDE read-ahead reaches the next line, and its chunk region takes
    # the padding page after the last line.
    payload = round_up(round_up(1024, NUM_LANES) // NUM_LANES, WORD_BYTES)
    geometry_0 = dict(width=1024, height=70, bytes_per_pixel=1, stride=1024, payload_size=payload,
                      packet_count=146, buffer_base=0x0010_0000, chunk_base=0x0011_1800)
    geometry_1 = dict(width=1024, height=36, bytes_per_pixel=4, stride=8192, payload_size=payload,
                      packet_count=290, buffer_base=0x0100_0000, chunk_base=0x0104_7000)
    case.map_frame(0, PT_BASE_0, **geometry_0)
    case.map_frame(1, PT_BASE_1, **geometry_1)
    standard_setup(case, [
        case.configure_stream(0, pt_base=PT_BASE_0, pt_length=PT_LENGTH_DEFAULT, **geometry_0),
        case.configure_stream(1, pt_base=PT_BASE_1, pt_length=PT_LENGTH_DEFAULT, **geometry_1)])

    # SUSTAINED TRAFFIC
    stream_0 = []
    for frame in range(2):
        stream_0 += case.frame_packets(0, 0x0100 + frame, geometry_0["packet_count"], payload)
    stream_1 = case.frame_packets(1, 0x0123_4567_0000_2000, geometry_1["packet_count"], payload, extended=True)
    traffic = interleave(stream_0, stream_1)
    window_start = 120
    window_end = len(traffic) - 40
    for index, packet in enumerate(traffic):
        if index == window_start:
            case.mark(False)
        if index == window_end:
            case.mark(True)
        case.send(packet)

    # SHORT TAIL
    case.write_registers([(STREAM_REGISTER_BASE[0] + PACKET_COUNT, 16),
                          (STREAM_REGISTER_BASE[1] + PACKET_COUNT, 12)])
    tail_0 = case.frame_packets(0, 0x0102, 16, payload, last_size=200)
    tail_1 = case.frame_packets(1, 0x0123_4567_0000_2001, 12, payload, extended=True)
    case.send_all(interleave(tail_0, tail_1))
    return case


def case_misaligned():
    case = CaseBuilder("misaligned", 12)
    case.flags = FLAG_MISALIGNED_FIGURE | FLAG_BURST_ORDER
    case.watchdog_cycles = 80000
    geometry_0 = dict(width=1000, height=64, bytes_per_pixel=1, stride=1024, payload_size=256,
                      packet_count=260, buffer_base=0x0020_0000, chunk_base=0x0060_0000)
    geometry_1 = dict(width=333, height=60, bytes_per_pixel=3, stride=1056, payload_size=250,
                      packet_count=250, buffer_base=0x0200_0005, chunk_base=0x0280_000D)
    case.map_frame(0, PT_BASE_0, **geometry_0)
    case.map_frame(1, PT_BASE_1, **geometry_1)
    standard_setup(case, [
        case.configure_stream(0, pt_base=PT_BASE_0, pt_length=PT_LENGTH_DEFAULT, **geometry_0),
        case.configure_stream(1, pt_base=PT_BASE_1, pt_length=PT_LENGTH_DEFAULT, **geometry_1)])
    stream_0 = case.frame_packets(0, 0x0200, 260, 256, last_size=77)
    stream_1 = case.frame_packets(1, 0x0000_0001_0000_0300, 250, 250, extended=True, last_size=131)
    traffic = interleave(stream_0, stream_1)
    for index, packet in enumerate(traffic):
        if index == 60:
            case.mark(False)
        if index == len(traffic) - 20:
            case.mark(True)
        case.send(packet)
    return case


def case_backpressure():
    case = CaseBuilder("backpressure", 13)
    case.flags = FLAG_BURST_ORDER
    case.watchdog_cycles = 150000
    for knob, value in ((KNOB_AW_READY, 45), (KNOB_W_READY, 55), (KNOB_B_DELAY, 24), (KNOB_AR_READY, 40),
                        (KNOB_R_VALID, 50), (KNOB_READ_LATENCY, 20), (KNOB_READ_JITTER, 120),
                        (KNOB_EVENT_READY, 25), (KNOB_INGRESS_GAP, 30), (KNOB_READ_REORDER, 1)):
        case.knobs[knob] = value
    geometry_0 = dict(width=512, height=24, bytes_per_pixel=2, stride=1280, payload_size=512,
                      packet_count=50, buffer_base=0x0030_0000, chunk_base=0x0070_0000)
    geometry_1 = dict(width=96, height=40, bytes_per_pixel=4, stride=4096, payload_size=384,
                      packet_count=44, buffer_base=0x0400_0000, chunk_base=0x0500_0000)
    case.map_frame(0, PT_BASE_0, **geometry_0)
    case.map_frame(1, PT_BASE_1, **geometry_1)
    standard_setup(case, [
        case.configure_stream(0, pt_base=PT_BASE_0, pt_length=PT_LENGTH_DEFAULT, **geometry_0),
        case.configure_stream(1, pt_base=PT_BASE_1, pt_length=PT_LENGTH_DEFAULT, **geometry_1)])
    for frame in range(2):
        stream_0 = case.frame_packets(0, 0x0300 + frame, 50, 512, version=frame)
        stream_1 = case.frame_packets(1, 0x7700_0000_0000_0040 + frame, 44, 384, extended=True,
                                      last_size=96, version=frame)
        case.send_all(interleave(stream_0, stream_1))

        # The second frames see a nearly stalled write channel and an event
        # port that takes one word in ten.
        if frame == 0:
            case.knob(KNOB_AW_READY, 10)
            case.knob(KNOB_W_READY, 20)
            case.knob(KNOB_EVENT_READY, 10)
    return case


def reset_case(kind):
    """Frame A of both streams cut by one reset with a miss outstanding, then frame B."""
    case = CaseBuilder("reset_" + kind, 20 + RESET_KINDS[kind])
    case.watchdog_cycles = 60000
    case.flags = FLAG_DUPLICATE_READS if kind == "mac" else 0
    geometry_0 = dict(width=256, height=30, bytes_per_pixel=4, stride=1024, payload_size=256,
                      packet_count=128, buffer_base=0x0050_0000, chunk_base=0x0058_0000)
    geometry_1 = dict(width=512, height=16, bytes_per_pixel=2, stride=8192, payload_size=256,
                      packet_count=64, buffer_base=0x0600_0000, chunk_base=0x0680_0000)
    after_0 = dict(geometry_0, buffer_base=0x0090_0000, chunk_base=0x0098_0000)
    after_1 = dict(geometry_1, buffer_base=0x0700_0000, chunk_base=0x0780_0000)
    for geometry in (geometry_0, after_0):
        case.map_frame(0, PT_BASE_0, **geometry)
    for geometry in (geometry_1, after_1):
        case.map_frame(1, PT_BASE_1, **geometry)
    setup = [case.configure_stream(0, pt_base=PT_BASE_0, pt_length=PT_LENGTH_DEFAULT, **geometry_0),
             case.configure_stream(1, pt_base=PT_BASE_1, pt_length=PT_LENGTH_DEFAULT, **geometry_1)]
    standard_setup(case, setup)
    frame_a = interleave(case.frame_packets(0, 0x0A00, 128, 256),
                         case.frame_packets(1, 0x0000_00AA_0000_0A01, 64, 256, extended=True))

    # Packet 125 lies in the chunk region, on a page nothing has touched, so its
    # miss is still out when the reset comes.
    lonely = [packet for packet in frame_a if packet.stream == 0 and packet.packet_id == 125][0]
    frame_a.remove(lonely)
    case.send_all(frame_a[:50])
    case.send(lonely)
    if kind == "pcie":
        case.reset(kind, cycles=320)
        case.send_all([packet for packet in frame_a[50:62] if packet.fmt == FORMAT_PAYLOAD])
    else:
        case.reset(kind, cycles=16)
    if kind in ("por", "mac"):
        after = [case.configure_stream(0, pt_base=PT_BASE_0, pt_length=PT_LENGTH_DEFAULT, **after_0),
                 case.configure_stream(1, pt_base=PT_BASE_1, pt_length=PT_LENGTH_DEFAULT, **after_1)]
        standard_setup(case, after)
        case.wait_reset()
    elif kind == "pcie":
        case.wait_reset()
        case.write_registers([(STREAM_REGISTER_BASE[0] + BUFFER_BASE, after_0["buffer_base"]),
                              (STREAM_REGISTER_BASE[0] + CHUNK_BASE, after_0["chunk_base"]),
                              (STREAM_REGISTER_BASE[1] + BUFFER_BASE, after_1["buffer_base"]),
                              (STREAM_REGISTER_BASE[1] + CHUNK_BASE, after_1["chunk_base"])])
    if kind == "mgmt":
        case.send_all(frame_a[50:60])
        case.wait_reset()
        case.send_all(frame_a[60:])
    frame_b = interleave(case.frame_packets(0, 0x0B00, 128, 256),
                         case.frame_packets(1, 0x0000_00BB_0000_0B01, 64, 256, extended=True))
    case.send_all(frame_b)
    return case


def case_directed_placement():
    """Image end into the chunk, late resend into the older frame, barriers, duplicates."""
    case = CaseBuilder("placement", 31)
    case.flags = FLAG_BURST_ORDER
    case.watchdog_cycles = 120000
    pt_length = PT_LENGTH_DEFAULT

    # IMAGE END INTO CHUNK
    # 128 x 100 Mono8 with stride 256 and 1,024-byte payloads: packet 13 carries
    # lines 96 to 99 and chunk bytes 0 to 511.
    straddle = dict(width=128, height=100, bytes_per_pixel=1, stride=256, payload_size=1024,
                    packet_count=13, buffer_base=0x0100_0000, chunk_base=0x0100_6440)
    case.map_frame(0, PT_BASE_0, **straddle)
    standard_setup(case, [case.configure_stream(0, pt_base=PT_BASE_0, pt_length=pt_length, **straddle)], enable=1)
    case.send_all(case.frame_packets(0, 0x1000, 13, 1024, last_size=1024))
    case.quiet()

    # RESEND INTO THE OLDER FRAME
    older = dict(width=256, height=8, bytes_per_pixel=2, stride=512, payload_size=256,
                 packet_count=16, buffer_base=0x0200_0000, chunk_base=0x0210_0000)
    newer = dict(older, buffer_base=0x0220_0000, chunk_base=0x0230_0000)
    case.map_frame(0, PT_BASE_0, **older)
    case.map_frame(0, PT_BASE_0, **newer)
    case.write_registers(case.configure_stream(0, **older))
    frame_n = case.frame_packets(0, 0x1100, 16, 256)
    case.send_all([packet for packet in frame_n if packet.packet_id not in (5, 11)])
    case.write_registers(case.configure_stream(0, **newer))
    frame_next = case.frame_packets(0, 0x1101, 16, 256)
    case.send_all(frame_next[:6])
    case.send(frame_n[5])
    case.send_all(frame_next[6:])
    case.quiet()

    # COMPLETED BY A RESEND AS THE NEXT LEADER ARRIVES
    case.send(frame_n[11])
    case.send_all(case.frame_packets(0, 0x1102, 16, 256, version=1))
    case.quiet()

    # DUPLICATES
    third = dict(older, buffer_base=0x0240_0000, chunk_base=0x0250_0000)
    case.map_frame(0, PT_BASE_0, **third)
    case.write_registers(case.configure_stream(0, **third))
    frame_dup = case.frame_packets(0, 0x1200, 16, 256)
    case.send_all(frame_dup[:9])
    case.quiet()
    case.send(frame_dup[3])
    case.send(frame_dup[8])
    case.send_all(frame_dup[9:])
    case.quiet()
    case.send(frame_dup[7])
    case.send(frame_dup[0])

    # BARRIER BEHIND PACKETS
    # The register write follows the packets at once and changes the geometry
    # and the page table of the frame still in the lanes.
    barrier = dict(width=512, height=16, bytes_per_pixel=2, stride=1024, payload_size=256,
                   packet_count=64, buffer_base=0x0300_0000, chunk_base=0x0310_0000)
    case.map_frame(0, PT_BASE_0, **barrier)
    case.map_region(0, 0x0300_6000, 6 * PAGE_BYTES, PT_BASE_0)
    case.write_registers(case.configure_stream(0, **barrier))
    frame_barrier = case.frame_packets(0, 0x1300, 64, 256)
    case.send_all(frame_barrier[:20])
    case.write_registers([(STREAM_REGISTER_BASE[0] + STRIDE, 4096)])
    case.send_all(frame_barrier[20:40])
    case.write_registers([(STREAM_REGISTER_BASE[0] + STRIDE, 1024)])
    case.send_all(frame_barrier[40:])
    case.quiet()

    # LAST PACKET MISSES BEFORE THE TRAILER
    # Packet 17 is the only one in the chunk region, a page that nothing reads
    # ahead, so it misses and its trailer follows at once.
    lonely = dict(width=4096, height=1, bytes_per_pixel=1, stride=4096, payload_size=256,
                  packet_count=17, buffer_base=0x0400_0000, chunk_base=0x0500_0000)
    case.map_region(0, 0x0400_0000, 2 * PAGE_BYTES, PT_BASE_0)
    case.map_region(0, 0x0500_0000, PAGE_BYTES, PT_BASE_0)
    case.write_registers(case.configure_stream(0, **lonely))
    case.send_all(case.frame_packets(0, 0x1400, 17, 256))

    # BOTH STREAMS, EXTENDED IDS
    stream_1 = dict(width=640, height=4, bytes_per_pixel=1, stride=640, payload_size=320,
                    packet_count=9, buffer_base=0x0010_0000, chunk_base=0x0011_0000)
    case.map_frame(1, PT_BASE_1, **stream_1)
    standard_setup(case, [case.configure_stream(1, pt_base=PT_BASE_1, pt_length=pt_length, **stream_1)])
    case.send_all(case.frame_packets(1, 0x5555_0000_0000_1500, 9, 320, extended=True, last_size=64))
    return case


def case_directed_errors():
    """Out-of-range IDs, bad flags, faults, B errors, too long, unknown format, disabled stream."""
    case = CaseBuilder("errors", 41)
    case.watchdog_cycles = 150000
    geometry = dict(width=256, height=8, bytes_per_pixel=4, stride=1024, payload_size=256,
                    packet_count=32, buffer_base=0x0010_0000, chunk_base=0x0020_0000)
    case.map_frame(0, PT_BASE_0, **geometry)
    standard_setup(case, [case.configure_stream(0, pt_base=PT_BASE_0, pt_length=PT_LENGTH_DEFAULT, **geometry)],
                   enable=1)

    # REGISTER WRITES
    # High bits and unlisted numbers are ignored, and neither the bad flag nor
    # the stream index stops a register-write packet.
    base = STREAM_REGISTER_BASE[0]
    case.write_registers([(0x0F, 0xFFFF_FFFF_FFFF_FFFF), (base + 0xA, 0x1234), (0x2F, 0x55),
                          (base + BYTES_PER_PIXEL, 0xFFFF_FFF8 | 4), (base + WIDTH, 0xABCD_0000 | 256),
                          (base + PACKET_COUNT, 0xE000 | 32), (base + BUFFER_BASE, 0x8000_0000 | 0x0010_0000),
                          (REG_CTRL, 0xFFFF_FFFC | 1)], stream=1, bad=True)

    # OUT-OF-RANGE IDS, STANDARD
    frame = case.frame_packets(0, 0x2000, 32, 256)
    case.send_all(frame[:9])
    case.send(case.payload_packet(0, 0x2000, 0, 256))
    case.send(case.payload_packet(0, 0x2000, 33, 256))
    case.send(case.payload_packet(0, 0x2000, 5000, 256))
    case.send(case.payload_packet(0, 0x2000, 8192 + 9, 256))
    case.send(case.payload_packet(0, 0x2000, 0x123456, 256))
    case.send(Packet(0, FORMAT_LEADER, 0x2000, 3))
    case.send(Packet(0, FORMAT_TRAILER, 0x2000, 32))
    case.send(Packet(0, 5, 0x2000, 9))

    # TOO LONG
    long_packet = Packet(0, FORMAT_PAYLOAD, 0x2000, 9, payload_bytes(0, 0x2000, 9, 256) + bytes(range(40)))
    case.send(long_packet)
    case.quiet()

    # BAD FLAG WITH A CORRUPTED ID THAT NAMES A PRESENT PACKET
    case.send(case.payload_packet(0, 0x2000, 5, 256, version=7, bad=True))
    case.send_all(frame[9:20])

    # BAD FLAG, LATER RESEND
    case.send(case.payload_packet(0, 0x2000, 20, 256, version=3, bad=True))
    case.send_all(frame[21:])
    case.quiet()
    case.send(frame[20])
    case.quiet()

    # DISABLED STREAM
    case.send(case.payload_packet(1, 0x2001, 4, 64, extended=True))

    # OUT-OF-RANGE IDS, EXTENDED
    extended = dict(width=1024, height=2, bytes_per_pixel=1, stride=1024, payload_size=512,
                    packet_count=4, buffer_base=0x0030_0000, chunk_base=0x0031_0000)
    case.map_frame(1, PT_BASE_1, **extended)
    case.write_registers(case.configure_stream(1, pt_base=PT_BASE_1, pt_length=PT_LENGTH_DEFAULT, **extended)
                         + [(REG_CTRL, 3)])
    block = 0xDEAD_BEEF_0000_2100
    frame_x = case.frame_packets(1, block, 4, 512, extended=True)
    case.send_all(frame_x[:3])
    case.send(case.payload_packet(1, block, 0, 512, extended=True))
    case.send(case.payload_packet(1, block, 0x0001_0002, 512, extended=True))
    case.send(case.payload_packet(1, block, 0xFFFF_FFFF, 512, extended=True))
    case.send(case.payload_packet(1, block, 8191, 512, extended=True))
    case.send_all(frame_x[3:])
    case.quiet()

    # LATE PACKET OF A COMPLETED FRAME
    case.send(frame_x[2])

    # NOT-PRESENT ENTRY, THEN REPAIR
    # Packet 2 is alone in virtual page 0x800 and its entry is not present until
    # the host writes it, after the fault.
    faulty = dict(width=256, height=4, bytes_per_pixel=4, stride=4096, payload_size=1024,
                  packet_count=4, buffer_base=0x007F_F000, chunk_base=0x0090_0000)
    pages = case.physical.take(6)
    case.map_pages(PT_BASE_0, 0x7FF, 1, pages[0:1])
    case.map_pages(PT_BASE_0, 0x801, 2, pages[2:4])
    case.write_registers(case.configure_stream(0, **faulty))
    frame_fault = case.frame_packets(0, 0x2200, 4, 1024)
    case.send_all(frame_fault)
    case.quiet()
    case.pt_write(PT_BASE_0 + 8 * 0x800, (pages[1] << 12) | 1)
    case.send(frame_fault[2])
    case.quiet()

    # READ ERROR, THEN REPAIR
    # The first read of page 0x1000's entry is answered with SLVERR.
    answered = dict(width=1024, height=1, bytes_per_pixel=1, stride=1024, payload_size=1024,
                    packet_count=1, buffer_base=0x0100_0000, chunk_base=0x0110_0000)
    pages = case.physical.take(3)
    case.preload_page_table(PT_BASE_0 + 8 * 0x1000, (pages[0] << 12) | 1, errors=1)
    case.map_pages(PT_BASE_0, 0x1001, 1, pages[1:2])
    case.write_registers(case.configure_stream(0, **answered))
    frame_error = case.frame_packets(0, 0x2300, 1, 1024)
    case.send_all(frame_error)
    case.quiet()
    case.send(frame_error[1])
    case.quiet()

    # BEYOND PT_LENGTH, THEN LONGER TABLE
    short = dict(width=1024, height=4, bytes_per_pixel=1, stride=4096, payload_size=1024,
                 packet_count=4, buffer_base=0x0001_0000, chunk_base=0x0002_0000)
    case.map_frame(1, PT_BASE_1, **short)
    case.write_registers(case.configure_stream(1, pt_base=PT_BASE_1, pt_length=0x13, **short))
    # The high word is that of the frame before, so that the block is newer.
    frame_short = case.frame_packets(1, 0xDEAD_BEEF_0000_2400, 4, 1024, extended=True)
    case.send_all(frame_short)
    case.quiet()
    case.write_registers([(STREAM_REGISTER_BASE[1] + PT_LENGTH, PT_LENGTH_DEFAULT)])
    case.send(frame_short[4])
    case.quiet()

    # B ERROR
    failing = dict(width=512, height=4, bytes_per_pixel=2, stride=1024, payload_size=512,
                   packet_count=8, buffer_base=0x0600_0000, chunk_base=0x0610_0000)
    case.map_frame(0, PT_BASE_0, **failing)
    case.write_registers(case.configure_stream(0, **failing))
    page = case.page_tables.words[PT_BASE_0 + 8 * (0x0600_0000 // PAGE_BYTES)] & ~0xFFF
    case.b_error(page, 1)
    case.send_all(case.frame_packets(0, 0x2500, 8, 512))
    return case


def case_directed_translation():
    """XLATE_INVALIDATE and PT_BASE changes, and a read in flight at an invalidation."""
    case = CaseBuilder("translation", 51)
    case.watchdog_cycles = 120000
    case.flags = FLAG_DUPLICATE_READS
    geometry = dict(width=512, height=16, bytes_per_pixel=1, stride=1024, payload_size=512,
                    packet_count=32, buffer_base=0x0020_0000, chunk_base=0x0030_0000)
    table_b = 0x0000_00B0_0000_0000
    case.map_frame(0, PT_BASE_0, **geometry)
    standard_setup(case, [case.configure_stream(0, pt_base=PT_BASE_0, pt_length=PT_LENGTH_DEFAULT, **geometry)],
                   enable=1)
    case.send_all(case.frame_packets(0, 0x3000, 32, 512, version=0))
    case.quiet()

    # NEW MAPPING AFTER XLATE_INVALIDATE
    first_page = 0x0020_0000 // PAGE_BYTES
    pages = case.physical.take(4)
    for index in range(4):
        case.pt_write(PT_BASE_0 + 8 * (first_page + index), (pages[index] << 12) | 1)
    case.write_registers([(REG_XLATE_INVALIDATE, 1)])
    case.send_all(case.frame_packets(0, 0x3001, 32, 512, version=1))
    case.quiet()

    # NEW TABLE AFTER PT_BASE
    case.map_frame(0, table_b, **geometry)
    case.write_registers([(STREAM_REGISTER_BASE[0] + PT_BASE, table_b)])
    case.send_all(case.frame_packets(0, 0x3002, 32, 512, version=2))
    case.quiet()

    # READ IN FLIGHT AT AN INVALIDATION
    # The read-ahead of page 0x5001 is held 4 us by the host, the invalidation
    # passes while it is out, and the page is then moved.
    lone = dict(width=4096, height=2, bytes_per_pixel=1, stride=4096, payload_size=2048,
                packet_count=4, buffer_base=0x0500_0000, chunk_base=0x0600_0000)
    pages = case.physical.take(4)
    case.preload_page_table(table_b + 8 * 0x5000, (pages[0] << 12) | 1)
    case.preload_page_table(table_b + 8 * 0x5001, (pages[1] << 12) | 1, delay=224)
    case.map_region(0, 0x0600_0000, PAGE_BYTES, table_b)
    case.write_registers(case.configure_stream(0, **lone))
    frame_lone = case.frame_packets(0, 0x3003, 4, 2048)
    case.send_all(frame_lone[:2])
    case.write_registers([(REG_XLATE_INVALIDATE, 1)])
    case.pt_write(table_b + 8 * 0x5001, (pages[2] << 12) | 1)
    case.send_all(frame_lone[2:])
    case.quiet()

    # STREAM 1 KEEPS ITS TRANSLATIONS
    other = dict(width=256, height=8, bytes_per_pixel=2, stride=512, payload_size=256,
                 packet_count=16, buffer_base=0x0010_0000, chunk_base=0x0020_0000)
    case.map_frame(1, PT_BASE_1, **other)
    standard_setup(case, [case.configure_stream(1, pt_base=PT_BASE_1, pt_length=PT_LENGTH_DEFAULT, **other)])
    case.send_all(case.frame_packets(1, 0x3100, 16, 256))
    case.write_registers([(REG_XLATE_INVALIDATE, 1)])
    case.send_all(case.frame_packets(1, 0x3101, 16, 256, version=1))
    return case


def case_directed_frames():
    """Lost leader and trailer with resend requests and retirement, long runs, overflow."""
    case = CaseBuilder("frames", 61)
    case.watchdog_cycles = 150000
    timeout = 400
    geometry = dict(width=256, height=8, bytes_per_pixel=2, stride=512, payload_size=256,
                    packet_count=16, buffer_base=0x0010_0000, chunk_base=0x0020_0000)
    case.map_frame(0, PT_BASE_0, **geometry)
    standard_setup(case, [case.configure_stream(0, pt_base=PT_BASE_0, pt_length=PT_LENGTH_DEFAULT, **geometry)],
                   enable=1, resend_timeout=timeout)

    # LOST LEADER, LOST TRAILER
    # Frame 2 retires frame 0. Frame 3 misses packet 7, so that frame 4 finds two
    # live frames and retires frame 1.
    frames = [case.frame_packets(0, 0x4000 + index, 16, 256, version=index) for index in range(5)]
    case.send_all(frames[0][1:])
    case.send_all(frames[1][:-1])
    case.idle(4 * timeout + 1600)
    case.send_all(frames[2])
    case.quiet()
    case.send_all([packet for packet in frames[3] if packet.packet_id != 7])
    case.send_all(frames[4])
    case.quiet()

    # A RUN LONGER THAN 4,095
    long_frame = dict(geometry, packet_count=5000)
    case.write_registers(case.configure_stream(0, **long_frame))
    case.send(Packet(0, FORMAT_LEADER, 0x4100, 0))
    case.send(case.payload_packet(0, 0x4100, 2, 256))
    case.idle(4 * timeout + 1600)
    case.write_registers([(REG_RESEND_TIMEOUT, 0)])
    case.quiet()

    # EVENT QUEUE OVERFLOW
    case.write_registers(case.configure_stream(0, **geometry))
    overflow = case.frame_packets(0, 0x4200, 16, 256)
    case.send_all(overflow[:4])
    case.quiet()
    case.event_stall(True)
    for packet_id in range(30):
        case.send(case.payload_packet(0, 0x4200, 17 + packet_id, 32))
    case.quiet()
    case.event_stall(False)
    case.quiet()
    case.send_all(overflow[4:])
    return case


CASES = {
    "workload": case_workload,
    "reset_por": lambda: reset_case("por"),
    "reset_mac": lambda: reset_case("mac"),
    "reset_pcie": lambda: reset_case("pcie"),
    "reset_mgmt": lambda: reset_case("mgmt"),
    "backpressure": case_backpressure,
    "misaligned": case_misaligned,
    "placement": case_directed_placement,
    "errors": case_directed_errors,
    "translation": case_directed_translation,
    "frames": case_directed_frames,
}


def write_cases(directory, names):
    os.makedirs(directory, exist_ok=True)
    for name in names:
        case = CASES[name]()
        case.write_case(os.path.join(directory, name))
        summary = (f"{name}: {len(case.stimulus)} stimulus lines, {len(case.image.bytes)} bytes, "
                   f"{len(case.events.entries)} events")
        print(summary)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write-cases", metavar="DIRECTORY")
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    parser.add_argument("--explain", metavar="ADDRESS", help="print the packets that write this host word")
    arguments = parser.parse_args()
    if arguments.explain:
        for name in arguments.case or list(CASES):
            for line in CASES[name]().image.explain(int(arguments.explain, 16)):
                print(f"{name}: {line}")
        return 0
    if not arguments.write_cases:
        parser.print_help()
        return 1
    write_cases(arguments.write_cases, arguments.case or list(CASES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
