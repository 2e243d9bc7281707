#!/usr/bin/env python3
import argparse
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from sfr_model import (  # noqa: E402
    ACK, ALIGN, BREAK, CHUNK_DWORDS, CHUNKS_PER_MAP, CLOSE, CONTROL_DEFAULT, COUNTERS, CRC_ERROR,
    DROPPED_FRAME, EOF, FRAMES, INVALID_STREAM, INVALID_TYPE, NAK, NAK_COUNT, OPEN_ACCEPT,
    POOL_EMPTY, PORTS, RRDY, SOF, SSP_MIN_DWORDS, STRAY, TIMEOUT_COUNT, TIMEOUT_DEFAULT, TRUNCATED,
    TYPE_CONTROL, TYPE_DATA, TYPE_IDLE, TYPE_RESERVED, UNACKED_AT_CLOSE, UNEXPECTED_ACK_NAK,
    WRITER_OVERFLOW, Packet, SfrModel, frame_crc_dword, primitive,
)

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "cases")
COMMAND = "python3 tests/gen_cases.py"

LANES = 4

# REGISTERS
REG_ID = 0x000
REG_CONTROL = 0x004
REG_TIMEOUT = 0x008
REG_STATUS = 0x00C
COUNTER_BASE = 0x100
COUNTER_STRIDE = 0x40
UNACKED_BASE = 0x200
ID_VALUE = 0x53465200 | LANES
OKAY = 0
SLVERR = 2
ANY_RESPONSE = 0xF
FREE_CHUNKS = 128


def counter_address(port, index):
    if index == UNACKED_AT_CLOSE:
        return UNACKED_BASE + 4 * port
    return COUNTER_BASE + COUNTER_STRIDE * port + 4 * index


# TIMING ASSUMPTIONS
CORE_RELEASE_CYCLES = 2      # rst_n high at cycle r: the packet of cycle r + 2 is the first taken
CONTROL_DEFAULT_DELAY = 4    # axi_rst_n low at cycle f: defaults reach the datapath by f + 4
AXI_EFFECT = 20              # a register write issued at cycle w acts on the datapath near w + 20
OPTIONAL_WINDOW = 150        # frames ending this close before a core reset may never drain
TRACKER_TIMEBASE_LEAD = 2    # the tracker stamps and checks the packets of cycle c at timebase(c + 2)
END = 0xFFFFFFFF

# EXPECTED FRAME FLAGS
OPTIONAL = 0x01
MAY_TRUNCATE = 0x02
OWN_MAP = 0x04
MUST_CUT = 0x08
LATENCY_PROBE = 0x10
WORKLOAD = 0x20

# EVENTS
EV_CORE_RESET = 1
EV_CONTROL_RESET = 2
EV_READY = 3
EV_TIMEBASE = 4
READY_LOW = 0
READY_HIGH = 1
READY_RANDOM = 2

# AXI OPERATIONS
OP_WRITE = 1
OP_READ = 2
OP_READ_MIN = 3
OP_READ_DERIVED = 4
OP_WRITE_READ_ID = 5
OP_WRITE_READ_SAME = 6
OP_SAMPLE_STATUS = 7
DERIVED_FRAMES = 0
DERIVED_CRC = 1
DERIVED_TRUNCATED = 2
DERIVED_DROPPED = 3

# CONFIGURATION WORDS
CONFIG_MAGIC = 0x53465231
FIGURE_WORKLOAD = 1
FIGURE_LATENCY = 2

FRAME_MIN = 10
FRAME_MAX = 263


def lane_streams(port):
    """The two directions of lane 0, the only valid lane of a port at four lanes."""
    return port * 8, port * 8 + 1


def invalid_streams(port):
    """Stream IDs that a port must drop: its lanes 1 to 3, and lane 0 of the next port."""
    return [port * 8 + local for local in range(2, 8)] + [((port + 1) % PORTS) * 8]


def first_chunks(frames, port):
    """First chunk of each frame of a port whose frames follow one another.

    Map p hands out its chunks in turn from chunk 32p + 4p after a core reset. This holds while no
    frame starts before the previous one has taken its last chunk, and every chunk is free again
    before the map comes round to it. A frame may start in the EOF packet of the frame before it,
    because its word 0 is still queued after every word of that frame.
    """
    chunks = []
    taken = 0
    epoch = 0
    previous = None
    for frame in frames:
        if frame.epoch != epoch:
            taken = 0
            epoch = frame.epoch
            previous = None
        if previous is not None and frame.sof_cycle < previous.end_cycle:
            raise ValueError(f"port {port}: frames overlap, so their chunk order is unknown")
        chunks.append(CHUNKS_PER_MAP * port + (4 * port + taken) % CHUNKS_PER_MAP)
        taken += frame.chunks
        previous = frame
    return chunks


def random_dword(rng):
    while True:
        value = rng.getrandbits(32)
        if value >> 24 != 0xBC:
            return value


def frame_body(rng, length, tag, retransmit=False):
    """Header and payload of an SSP frame of length dwords, without its CRC."""
    header = [random_dword(rng) for _ in range(6)]
    header[2] = (header[2] & ~0x200) | (int(retransmit) << 9)
    header[4] = (tag << 16) | (header[4] & 0xFFFF)
    payload = [random_dword(rng) for _ in range(length - 7)]
    return header + payload


def seal(rng, body, corrupt=False):
    """Appends the CRC dword, redrawing the last payload dword if the CRC looks like a primitive."""
    body = list(body)
    while True:
        crc = frame_crc_dword(body)
        if corrupt:
            crc ^= 1 << rng.randrange(24)
        if crc >> 24 != 0xBC:
            return body + [crc]
        body[-1] = random_dword(rng)


def make_frame(rng, length, tag, retransmit=False, corrupt=False):
    if length < 7:
        return [random_dword(rng) for _ in range(length)]
    return seal(rng, frame_body(rng, length, tag, retransmit), corrupt)


def retransmission(rng, dwords):
    body = list(dwords[:-1])
    body[2] |= 0x200
    return seal(rng, body)


def frame_items(dwords, meta=None):
    return [("p", SOF, None)] + [("d", d, None) for d in dwords] + [("p", EOF, meta)]


def prims(*codes):
    return [("p", code, None) for code in codes]


def data(dwords):
    return [("d", d, None) for d in dwords]


def to_packets(items):
    packets = []
    for start in range(0, len(items), 4):
        group = list(items[start:start + 4])
        while len(group) < 4:
            group.append(("p", ALIGN, None))
        kind = TYPE_DATA if all(item[0] == "d" for item in group) else TYPE_CONTROL
        dwords = []
        for item in group:
            if item[0] == "d":
                if kind == TYPE_CONTROL and item[1] >> 24 == 0xBC:
                    raise ValueError("frame dword with 0xBC in a CONTROL packet")
                dwords.append(item[1])
            else:
                dwords.append(primitive(item[1]))
        packets.append((kind, dwords, group))
    return packets


class Case:
    def __init__(self, name, seed, timebase_base=0x00010000):
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        self.timebase_base = timebase_base
        self.timebase_changes = []
        self.packets = [dict() for _ in range(PORTS)]
        self.events = [(16, EV_CORE_RESET, 0, 1), (16, EV_CONTROL_RESET, 0, 1)]
        self.ops = []
        self.resets = []
        self.control = []
        self.timeout = []
        self.clears = []
        self.loose = []
        self.must_cut = []
        self.probes = []
        self.minimum = {}
        self.busy_window = (0, 0)
        self.races = []
        self.figures = 0
        self.workload = False
        self.chunk_order = False
        self.own_map = True
        self.tags = {}
        self.counter_checks = []
        self.ops.append((60, OP_READ, OKAY, REG_ID, ID_VALUE, 0xFFFFFFFF))

    # PACKETS
    def last_packet(self):
        return max(max(p) for p in self.packets if p)

    def free(self, port, cycle):
        return cycle not in self.packets[port]

    def put(self, port, cycle, kind, stream, dwords):
        if cycle in self.packets[port]:
            raise ValueError(f"{self.name}: port {port} cycle {cycle} used twice")
        self.packets[port][cycle] = Packet(cycle, kind, stream, list(dwords))

    def send(self, port, stream, items, cycle, step=1):
        """Places items as consecutive packets of one stream; returns the next free cycle."""
        for kind, dwords, _ in to_packets(items):
            self.put(port, cycle, kind, stream, dwords)
            cycle += step
        return cycle

    def tag(self, stream):
        value = self.tags.get(stream, (stream * 0x0731 + 0x100) & 0xFFFF)
        if value >> 8 == 0xBC:
            value = 0xBD00
        self.tags[stream] = (value + 1) & 0xFFFF
        return value

    def frame(self, stream, length, **options):
        tag = options.pop("tag", None)
        if tag is None:
            tag = self.tag(stream)
        return make_frame(self.rng, length, tag, **options)

    # EVENTS
    def ready(self, cycle, ports, mode, percent=50):
        for port in ports:
            self.events.append((cycle, EV_READY, port, (percent << 8) | mode))

    def core_reset(self, fall, length):
        rise = fall + length
        self.events += [(fall, EV_CORE_RESET, 0, 0), (rise, EV_CORE_RESET, 0, 1)]
        first = rise + CORE_RELEASE_CYCLES
        self.resets.append((fall, first))
        return first

    def control_reset(self, fall, length):
        self.events += [(fall, EV_CONTROL_RESET, 0, 0), (fall + length, EV_CONTROL_RESET, 0, 1)]
        self.control.append((fall + CONTROL_DEFAULT_DELAY, CONTROL_DEFAULT))
        self.timeout.append((fall + CONTROL_DEFAULT_DELAY, TIMEOUT_DEFAULT))
        return fall + length

    def hold_timebase(self, cycle, step=0):
        """Stops the time base at cycle, after moving it on by step."""
        self.events.append((cycle, EV_TIMEBASE, 1, step))
        self.timebase_changes.append((cycle, True, step))

    # AXI
    def write(self, when, address, value, response=OKAY):
        self.ops.append((when, OP_WRITE, response, address, value, 0))

    def read(self, when, address, value=0, mask=0xFFFFFFFF, response=OKAY):
        self.ops.append((when, OP_READ, response, address, value, mask))

    def set_timeout(self, when, value):
        self.write(when, REG_TIMEOUT, value)
        self.timeout.append((when + AXI_EFFECT, value))

    def clear_counter(self, when, port, index):
        self.write(when, counter_address(port, index), self.rng.getrandbits(32))
        self.clears.append((when + AXI_EFFECT, port, index))

    def set_control(self, when, value):
        self.write(when, REG_CONTROL, value)
        self.control.append((when + AXI_EFFECT, value))

    def check_counters(self, when, port, indices=range(COUNTERS)):
        """Reads counters from cycle when, which must hold the model's values at that cycle."""
        for index in indices:
            self.counter_checks.append((when, port, index))

    # MODEL
    def new_model(self):
        model = SfrModel(lanes=LANES, timebase_base=self.timebase_base,
                         timebase_changes=self.timebase_changes,
                         timebase_lead=TRACKER_TIMEBASE_LEAD)
        model.intended_races = self.races
        return model

    def records(self, port):
        """Records that the packets placed so far give on a port since its last core reset."""
        model = self.new_model()
        packets = [sorted(p.values(), key=lambda packet: packet.cycle) for p in self.packets]
        model.run(packets, self.last_packet() + 1, self.resets, self.control, self.timeout,
                  self.clears)
        return sum(1 for frame in model.frames[port] if frame.epoch == model.epoch)

    def build(self, last_cycle):
        model = self.new_model()
        packets = [sorted(p.values(), key=lambda packet: packet.cycle) for p in self.packets]
        model.run(packets, last_cycle, self.resets, self.control, self.timeout, self.clears,
                  snapshots=[when for when, _, _ in self.counter_checks])
        if model.open_frames():
            raise ValueError(f"{self.name}: frames still open at the end: {model.open_frames()}")
        for when, port, index in self.counter_checks:
            self.read(when, counter_address(port, index), model.snapshots[when][port][index])
        self.model = model
        self.last_cycle = last_cycle
        self.mark_frames()

    def mark_frames(self):
        model = self.model
        falls = [fall for fall, _ in self.resets]
        allocated = {}
        for port in range(PORTS):
            for frame in model.frames[port]:
                key = (frame.epoch, port)
                allocated[key] = allocated.get(key, 0) + frame.chunks
        for port in range(PORTS):
            for frame in model.frames[port]:
                flags = set()
                if frame.epoch < len(falls):
                    if frame.end_cycle > falls[frame.epoch] - OPTIONAL_WINDOW:
                        flags.add(OPTIONAL)
                for start, stop in self.loose:
                    if start <= frame.end_cycle <= stop:
                        flags |= {OPTIONAL, MAY_TRUNCATE}
                epoch_chunks = [allocated.get((frame.epoch, other), 0) for other in range(PORTS)]
                if self.own_map and not self.loose and max(epoch_chunks) <= CHUNKS_PER_MAP:
                    flags.add(OWN_MAP)
                if (port, frame.stream, frame.end_cycle) in self.must_cut:
                    flags.add(MUST_CUT)
                if (port, frame.end_cycle) in self.probes:
                    flags.add(LATENCY_PROBE)
                if self.workload:
                    flags.add(WORKLOAD)
                frame.flags = flags
        for port, stream, end_cycle in self.must_cut:
            if not any(f.stream == stream and f.end_cycle == end_cycle for f in model.frames[port]):
                raise ValueError(f"{self.name}: no frame to cut on port {port}")
        self.first_chunks = {}
        if self.chunk_order:
            for port in range(PORTS):
                for frame, chunk in zip(model.frames[port], first_chunks(model.frames[port], port)):
                    self.first_chunks[id(frame)] = chunk

    def end_checks(self):
        counters = self.model.counters
        loose = bool(self.loose)
        for port in range(PORTS):
            for index in range(COUNTERS):
                address = counter_address(port, index)
                expected = counters[port][index]
                if loose and index in (FRAMES, CRC_ERROR, TRUNCATED):
                    kind = {FRAMES: DERIVED_FRAMES, CRC_ERROR: DERIVED_CRC,
                            TRUNCATED: DERIVED_TRUNCATED}[index]
                    self.ops.append((END, OP_READ_DERIVED, OKAY, address, 0, kind))
                elif loose and index == DROPPED_FRAME:
                    self.ops.append((END, OP_READ_DERIVED, OKAY, address, expected, DERIVED_DROPPED))
                elif (port, index) in self.minimum or loose and index in (WRITER_OVERFLOW, POOL_EMPTY):
                    minimum = self.minimum.get((port, index), 0)
                    self.ops.append((END, OP_READ_MIN, OKAY, address, minimum, 0))
                else:
                    self.ops.append((END, OP_READ, OKAY, address, expected, 0xFFFFFFFF))
        self.read(END, REG_STATUS, FREE_CHUNKS, 0x1FF)
        self.read(END, REG_ID, ID_VALUE)

    # FILES
    def write_files(self, cases=CASES):
        self.end_checks()
        folder = os.path.join(cases, self.name)
        os.makedirs(folder, exist_ok=True)
        for old in os.listdir(folder):
            os.remove(os.path.join(folder, old))
        header = f"// Generated by {COMMAND} (run {self.name}); do not edit.\n"

        ingress_lines = []
        for port in range(PORTS):
            lines = []
            for cycle in sorted(self.packets[port]):
                packet = self.packets[port][cycle]
                payload = "".join(f"{d:08x}" for d in reversed(packet.dwords))
                lines.append(f"{cycle:08x}_{packet.kind:x}_{packet.stream:02x}_{payload}")
            ingress_lines.append(len(lines))
            self.write_text(folder, f"ingress{port}.hex", header, lines)

        expect_lines = []
        for port in range(PORTS):
            lines = []
            for frame in self.model.frames[port]:
                flags = sum(frame.flags)
                beats = (frame.length + 3) // 4
                mask = 0xFFFFFFFFFFFFFFFF & ~(0x7F << 20)
                record = frame.record
                if id(frame) in self.first_chunks:
                    mask = 0xFFFFFFFFFFFFFFFF
                    record |= self.first_chunks[id(frame)] << 20
                lines.append(f"1_{flags:03x}_{beats:02x}_{frame.epoch:02x}_{frame.end_cycle:08x}_"
                             f"{mask:016x}_{record:016x}")
                for beat in range(beats):
                    words = frame.dwords[4 * beat:4 * beat + 4]
                    keep = (1 << len(words)) - 1
                    last = int(beat == beats - 1)
                    words = words + [0] * (4 - len(words))
                    payload = "".join(f"{d:08x}" for d in reversed(words))
                    lines.append(f"{(last << 4) | keep:02x}_{payload}")
            lines.append("f" + "0" * 47)
            expect_lines.append(len(lines))
            self.write_text(folder, f"expect{port}.hex", header, lines)

        events = sorted(self.events, key=lambda event: event[0])
        lines = [f"{c:08x}_{k:02x}_{a:02x}_{v:04x}" for c, k, a, v in events]
        self.write_text(folder, "events.hex", header, lines)

        ops = sorted(self.ops, key=lambda op: op[0])
        lines = [f"{w:08x}_{o:x}_{r:x}_{a:03x}_{d:08x}_{m:08x}" for w, o, r, a, d, m in ops]
        self.write_text(folder, "axi.hex", header, lines)

        offered = 0
        if self.workload:
            offered = sum(f.length for port in range(PORTS) for f in self.model.frames[port])
        config = [
            CONFIG_MAGIC,
            self.last_cycle + 8000 + 40 * len(self.ops),
            self.timebase_base,
            len(events),
            len(self.ops),
            *ingress_lines,
            *expect_lines,
            self.busy_window[0],
            self.busy_window[1],
            offered,
            self.figures,
            self.seed & 0xFFFFFFFF or 1,
            self.last_cycle,
            200,
        ]
        self.write_text(folder, "config.hex", header, [f"{value:08x}" for value in config])

        frames = sum(len(self.model.frames[port]) for port in range(PORTS))
        return f"{self.name}: {self.last_cycle} cycles, {frames} frames, {len(self.ops)} register accesses"

    @staticmethod
    def write_text(folder, name, header, lines):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(header)
            for line in lines:
                handle.write(line + "\n")


class Source:
    """Dword stream of one stream: frames, responses for its partner, credit."""

    def __init__(self, case, stream, rng):
        self.case = case
        self.stream = stream
        self.rng = rng
        self.queue = deque()
        self.due = []
        self.retransmits = deque()
        self.lengths = lambda: FRAME_MIN
        self.padding = [0, 0, 0, 1, 2, 3]

    def pending(self, cycle, new_frames):
        return bool(self.queue) or any(d[0] <= cycle for d in self.due) or new_frames

    def busy(self):
        return bool(self.queue) or bool(self.due)

    def refill(self):
        for _ in range(self.rng.choice(self.padding)):
            self.queue.append(("p", ALIGN, None))
        if self.retransmits:
            dwords = retransmission(self.rng, self.retransmits.popleft())
        else:
            dwords = self.case.frame(self.stream, self.lengths())
        self.queue.extend(frame_items(dwords, meta=dwords))

    def take(self, cycle, new_frames):
        items = []
        ready = sorted((d for d in self.due if d[0] <= cycle), key=lambda d: d[0])[:4]
        for entry in ready:
            self.due.remove(entry)
            items.append(("p", entry[1], entry[2]))
        while len(items) < 4:
            if not self.queue:
                if not new_frames:
                    break
                self.refill()
            items.append(self.queue.popleft())
        return items


class Mixer:
    """Random traffic of one port's lane with responses, credit and retransmissions."""

    def __init__(self, case, port, seed, response=(20, 120), nak_percent=10):
        self.case = case
        self.port = port
        self.rng = random.Random(seed)
        self.streams = list(lane_streams(port))
        self.sources = {s: Source(case, s, self.rng) for s in self.streams}
        self.response = response
        self.nak_percent = nak_percent
        self.idle_percent = 10
        self.invalid_percent = 0
        self.last_response = {}
        for stream in self.streams:
            for _ in range(8):
                self.partner(stream).due.append((0, RRDY, None))

    def partner(self, stream):
        if stream ^ 1 not in self.sources:
            self.sources[stream ^ 1] = Source(self.case, stream ^ 1, self.rng)
        return self.sources[stream ^ 1]

    def emit(self, cycle, stream, items):
        kind, dwords, group = to_packets(items)[0]
        self.case.put(self.port, cycle, kind, stream, dwords)
        for item in group:
            if item[0] != "p" or item[2] is None:
                continue
            if item[1] == EOF:
                partner = self.partner(stream)
                low, high = self.response
                code = NAK if self.rng.randrange(100) < self.nak_percent else ACK
                due = max(cycle + self.rng.randint(low, high), self.last_response.get(stream, 0) + 1)
                self.last_response[stream] = due
                partner.due.append((due, code, (stream, item[2])))
                partner.due.append((cycle + self.rng.randint(1, max(low, 2)), RRDY, None))
            elif item[1] == NAK:
                original_stream, dwords = item[2]
                if original_stream in self.streams:
                    self.sources[original_stream].retransmits.append(dwords)

    def run(self, start, stop, busy, lengths, new_frames=True, exact=False):
        """Traffic from start to stop; exact makes the busy share exact in every 20 cycles."""
        for source in self.sources.values():
            source.lengths = lengths
        chosen = None
        for cycle in range(start, stop):
            if exact and (cycle - start) % 20 == 0:
                chosen = set(self.rng.sample(range(20), round(busy * 20)))
            send = (cycle - start) % 20 in chosen if exact else self.rng.random() < busy
            self.step(cycle, send, new_frames)

    def step(self, cycle, send, new_frames):
        if not self.case.free(self.port, cycle):
            return
        if send:
            choices = [s for s in self.sources if s in self.streams
                       and self.sources[s].pending(cycle, new_frames)]
            choices += [s for s in self.sources if s not in self.streams
                        and self.sources[s].pending(cycle, False)]
            if choices:
                stream = self.rng.choice(choices)
                items = self.sources[stream].take(cycle, new_frames and stream in self.streams)
                if items:
                    self.emit(cycle, stream, items)
                    return
        draw = self.rng.randrange(100)
        if draw < self.invalid_percent:
            stream = self.rng.choice(invalid_streams(self.port))
            kind = self.rng.choice([TYPE_DATA, TYPE_CONTROL])
            dwords = [primitive(self.rng.choice([SOF, EOF, ACK, RRDY, CLOSE]))]
            dwords += [random_dword(self.rng) for _ in range(3)]
            self.case.put(self.port, cycle, kind, stream, dwords)
        elif draw < self.invalid_percent + self.idle_percent:
            stream = self.rng.choice(self.streams)
            junk = [self.rng.getrandbits(32) for _ in range(4)]
            self.case.put(self.port, cycle, TYPE_IDLE, stream, junk)

    def drain(self, start, busy=0.6, limit=4000):
        """Sends what is still queued (frame tails, responses) without new frames."""
        for source in self.sources.values():
            source.retransmits.clear()
        cycle = start
        while any(source.busy() for source in self.sources.values()):
            self.step(cycle, self.rng.random() < busy, False)
            cycle += 1
            if cycle - start > limit:
                raise ValueError(f"port {self.port}: traffic does not drain")
        return cycle


def mixed_lengths(rng, low=FRAME_MIN, high=FRAME_MAX):
    def draw():
        if rng.randrange(100) < 15:
            return rng.choice([low, high])
        return rng.randint(low, high)
    return draw


def mix_all(case, start, stop, busy, lengths_low=FRAME_MIN, lengths_high=FRAME_MAX,
            ports=range(PORTS), response=(20, 120), seed_offset=0, deadline=None, invalid=2,
            seed=None):
    """Random traffic on several ports; returns the cycle after every tail has drained."""
    base = case.seed if seed is None else seed
    mixers = []
    for port in ports:
        mixer = Mixer(case, port, base * 100 + port + seed_offset, response=response)
        mixer.invalid_percent = invalid
        mixer.run(start, stop, busy, mixed_lengths(mixer.rng, lengths_low, lengths_high))
        mixers.append(mixer)
    end = max(mixer.drain(stop) for mixer in mixers)
    if deadline is not None and end > deadline:
        raise ValueError(f"{case.name}: traffic from {start} drains at {end}, after {deadline}")
    return end


# RUNS
def run_workload():
    case = Case("workload", 11)
    case.workload = True
    case.figures = FIGURE_WORKLOAD
    case.ready(0, range(PORTS), READY_HIGH)
    start, middle, stop = 100, 1700, 2600

    # mixed lengths with NAK and retransmissions, then minimum frames answered by ACK and RRDY
    mixers = [Mixer(case, port, 1000 + port, response=(10, 40)) for port in range(PORTS)]
    for mixer in mixers:
        mixer.run(start, middle, 0.85, mixed_lengths(mixer.rng), exact=True)
    for mixer in mixers:
        mixer.nak_percent = 0
        for source in mixer.sources.values():
            source.padding = [0]
        mixer.run(middle, stop, 0.85, lambda: FRAME_MIN, exact=True)
    end = max(mixer.drain(stop) for mixer in mixers)
    case.busy_window = (start, stop)

    # Any loss still fails the run through the delivered figure, which then gets printed.
    case.loose.append((0, END))
    for when in range(start + 50, stop + 200, 50):
        case.ops.append((when, OP_SAMPLE_STATUS, OKAY, REG_STATUS, 0, 0))
    case.build(end + 100)
    return case


def run_latency():
    case = Case("latency", 12)
    case.figures = FIGURE_LATENCY
    case.ready(0, range(PORTS), READY_HIGH)
    cycle = 100
    for port in range(PORTS):
        probe, hold = lane_streams(port)
        cycle = case.send(port, hold, prims(*[RRDY] * 4), cycle)
        cycle = case.send(port, probe, prims(*[RRDY] * 4), cycle) + 10
        for step in range(16):
            # A 10-dword probe whose SOF opens a packet completes its last two words in the EOF
            # packet, which the bench's EOF-to-request figure assumes.
            end = case.send(port, probe, frame_items(case.frame(probe, FRAME_MIN)), cycle)
            case.probes.append((port, end - 1))
            case.send(port, hold, prims(ACK, RRDY), end + 40)
            cycle = end + 60

            # The partner holds one more chunk after each probe, up to three, so that the next
            # probe gets another chunk and bank; then its frame ends and drains.
            phase = step % 4
            if phase == 0:
                dwords = case.frame(hold, FRAME_MAX)
                cycle = case.send(port, hold, prims(SOF) + data(dwords[:4]), cycle) + 30
            elif phase in (1, 2):
                first = 4 + 128 * (phase - 1)
                cycle = case.send(port, hold, data(dwords[first:first + 128]), cycle) + 30
            else:
                cycle = case.send(port, probe, prims(RRDY), cycle)
                cycle = case.send(port, hold, data(dwords[260:]) + prims(EOF), cycle) + 10
                cycle = case.send(port, probe, prims(ACK), cycle) + 150
        cycle += 200
    case.build(cycle + 100)
    return case


def first_cycle_packets(case, first, ports=range(PORTS)):
    """A packet just before a core reset ends (ignored) and one in its first cycle (taken)."""
    for port in ports:
        stream, partner = lane_streams(port)
        poison = case.frame(stream, 12)
        dwords = case.frame(partner, 12)
        case.send(port, stream, prims(SOF) + data(poison[:3]), first - 1)
        case.send(port, partner, prims(SOF) + data(dwords[:3]), first)
        case.send(port, stream, prims(RRDY, RRDY), first + 4)
        case.send(port, partner, data(dwords[3:]) + prims(EOF), first + 8)
        case.send(port, stream, data(poison[3:]), first + 12)
        case.send(port, stream, prims(EOF), first + 16)
        case.send(port, stream, prims(ACK), first + 20)


def long_frames(case, end, ports, direction):
    """One maximum frame per port whose EOF packet is at cycle end."""
    keys = []
    for port in ports:
        stream = lane_streams(port)[direction]
        items = frame_items(case.frame(stream, FRAME_MAX))
        packets = (len(items) + 3) // 4
        case.send(port, stream ^ 1, prims(RRDY), end - packets - 2)
        case.send(port, stream, items, end - packets + 1)
        keys.append((port, stream, end))
    return keys


def run_reset_core():
    case = Case("reset_core", 13)
    case.ready(0, range(PORTS), READY_HIGH)
    fall = 700
    first = case.core_reset(fall, 80)
    case.must_cut += long_frames(case, fall - 40, range(PORTS), 0)
    first_cycle_packets(case, first)
    case.ready(fall + 10, range(PORTS), READY_LOW)
    case.ready(first, range(PORTS), READY_HIGH)

    case.read(fall + 15, counter_address(0, FRAMES), 0, response=SLVERR)
    case.read(fall + 30, REG_STATUS, 0x100, response=SLVERR)
    case.write(fall + 35, counter_address(1, FRAMES), 0, response=SLVERR)
    case.set_timeout(fall + 45, 1500)
    case.read(fall + 60, REG_TIMEOUT, 1500)
    case.read(first, REG_STATUS, 0, 0x100, response=ANY_RESPONSE)

    # traffic before the long frames, across the reset, and after it
    mix_all(case, 100, 450, 0.6, 10, 100, deadline=fall - 110)
    mixers = [Mixer(case, port, 1300 + port) for port in range(PORTS)]
    for mixer in mixers:
        mixer.invalid_percent = 3
        mixer.run(fall - 30, fall + 60, 0.7, mixed_lengths(mixer.rng, 10, 40))
        mixer.run(fall + 60, first - 2, 0.7, mixed_lengths(mixer.rng, 10, 40), new_frames=False)
    end = mix_all(case, first + 40, first + 700, 0.6, 10, 263, seed_offset=50)
    case.build(end + 100)
    return case


def run_reset_control():
    case = Case("reset_control", 14)
    case.ready(0, range(PORTS), READY_HIGH)
    case.set_control(80, 0x7)
    case.set_timeout(120, 300)
    case.read(200, REG_CONTROL, 0x7)

    # unacknowledged frames time out at 300 ticks, then are sent again
    for port in range(3):
        stream, partner = lane_streams(port)
        case.send(port, partner, prims(RRDY, RRDY), 330)
        dwords = case.frame(stream, 12)
        case.send(port, stream, frame_items(dwords), 340)
        case.send(port, stream, frame_items(retransmission(case.rng, dwords)), 760)
        case.send(port, partner, prims(ACK), 790)

    # control reset while long frames drain and traffic runs
    fall = 900
    long_frames(case, fall - 40, range(3), 1)
    for port in range(3):
        case.send(port, lane_streams(port)[0], prims(ACK), fall - 36)
    release = case.control_reset(fall, 60)
    case.read(850, REG_ID, ID_VALUE)
    case.write(fall + 20, REG_TIMEOUT, 700)
    case.timeout.append((release + 40, 700))
    case.ops.append((release, OP_WRITE_READ_ID, OKAY, REG_CONTROL, 0xF, ID_VALUE))
    case.read(release + 40, REG_TIMEOUT, 700)
    case.read(release + 80, REG_CONTROL, 0xF)
    mixers = [Mixer(case, port, 1400 + port) for port in range(3)]
    for mixer in mixers:
        mixer.invalid_percent = 3
        mixer.run(fall - 30, 1400, 0.5, mixed_lengths(mixer.rng, 10, 120))
    end = max(mixer.drain(1400) for mixer in mixers)

    # port 3 sends while disabled, and again once the reset has enabled it
    mix_all(case, 300, 620, 0.6, 10, 80, ports=[3], deadline=fall - 100)
    end = max(end, mix_all(case, 1000, 1400, 0.6, 10, 120, ports=[3], seed_offset=7))
    case.build(end + 100)
    return case


def run_reset_both():
    case = Case("reset_both", 15)
    case.ready(0, range(PORTS), READY_HIGH)
    case.set_timeout(80, 900)
    sequences = [
        # core fall, control fall, core release, control release
        (400, 410, 480, 540),
        (905, 900, 1020, 960),
        (1400, 1400, 1470, 1470),
    ]
    for core_fall, control_fall, core_rise, control_rise in sequences:
        first = case.core_reset(core_fall, core_rise - core_fall)
        case.control_reset(control_fall, control_rise - control_fall)
        case.ready(core_fall + 5, range(PORTS), READY_LOW)
        case.ready(first, range(PORTS), READY_HIGH)
        first_cycle_packets(case, first)
        case.ops.append((control_rise, OP_WRITE_READ_ID, OKAY, REG_TIMEOUT, 900, ID_VALUE))
        case.timeout.append((control_rise + 40, 900))
        case.read(control_rise + 60, REG_TIMEOUT, 900)
        case.read(control_rise + 70, REG_CONTROL, 0xF)
        if control_rise < core_rise:
            case.read(control_rise + 20, REG_STATUS, 0x100, response=SLVERR)
            case.read(control_rise + 30, counter_address(3, STRAY), 0, response=SLVERR)

    mixers = [Mixer(case, port, 1500 + port, response=(10, 60)) for port in range(PORTS)]
    cycle = 200
    for core_fall, _, core_rise, _ in sequences:
        first = core_rise + CORE_RELEASE_CYCLES
        for mixer in mixers:
            mixer.run(cycle, core_fall + 30, 0.6, mixed_lengths(mixer.rng, 10, 60))
            mixer.run(core_fall + 30, first - 2, 0.6, mixed_lengths(mixer.rng, 10, 60),
                      new_frames=False)
        cycle = first + 30
    for mixer in mixers:
        mixer.run(cycle, 2000, 0.6, mixed_lengths(mixer.rng, 10, 200))
    end = max(mixer.drain(2000) for mixer in mixers)
    case.build(end + 100)
    return case


def writer_burst(case, cycle):
    """Five-dword frames on both streams fill the writer queue, then a two-word frame queues."""
    streams = lane_streams(0)
    lists = []
    for stream in streams:
        items = []
        for _ in range(6):
            items += frame_items(case.frame(stream, 5))
        lists.append((stream, to_packets(items)))
    for index in range(max(len(packets) for _, packets in lists) * 2):
        stream, packets = lists[index % 2]
        if index // 2 < len(packets):
            kind, dwords, _ = packets[index // 2]
            case.put(0, cycle, kind, stream, dwords)
            cycle += 1
    short_stream = streams[1]
    cycle = case.send(0, short_stream ^ 1, prims(RRDY), cycle)
    cycle = case.send(0, short_stream, frame_items(case.frame(short_stream, 8)), cycle) + 8
    return case.send(0, short_stream ^ 1, prims(ACK), cycle)


BACKPRESSURE_SEED = 16


def backpressure_phase(case, start):
    """Random and long low spells of drain ready, then short frames behind a writer queue that
    fills in a burst. Returns the cycle after the last packet."""

    # random ready
    case.ready(start, range(PORTS), READY_RANDOM, 55)
    case.ready(start + 400, [0, 2], READY_RANDOM, 30)
    case.ready(start + 400, [1, 3], READY_RANDOM, 80)
    end = mix_all(case, start + 100, start + 700, 0.6, 10, 263, seed=BACKPRESSURE_SEED)

    # long ready low on port 1, then on every port
    begin = end + 20
    case.ready(begin, range(PORTS), READY_HIGH)
    case.ready(begin + 50, [1], READY_LOW)
    case.ready(begin + 500, [1], READY_HIGH)
    end = mix_all(case, begin + 50, begin + 450, 0.6, 10, 60, ports=[1], seed_offset=3,
                  seed=BACKPRESSURE_SEED)
    end = max(end, mix_all(case, begin + 50, begin + 450, 0.5, 10, 263, ports=[0, 2, 3],
                           seed_offset=4, seed=BACKPRESSURE_SEED))
    begin = max(end, begin + 500) + 20
    case.ready(begin, range(PORTS), READY_LOW)
    case.ready(begin + 300, range(PORTS), READY_HIGH)
    end = mix_all(case, begin, begin + 150, 0.4, 10, 80, seed_offset=5, seed=BACKPRESSURE_SEED)

    # short frames behind a writer queue that fills up in a burst, against long frames elsewhere
    begin = max(end, begin + 300) + 50
    cycle = begin
    for _ in range(12):
        cycle = writer_burst(case, cycle) + 6
    others = [Mixer(case, port, 1600 + port) for port in (1, 2, 3)]
    for mixer in others:
        mixer.idle_percent = 0
        mixer.run(begin, cycle, 0.85, mixed_lengths(mixer.rng, 100, 263))
    end = max(mixer.drain(cycle) for mixer in others)

    # The bursts exceed the lossless load for a few cycles, so their frames may lose words, but
    # what was stored must match.
    case.loose.append((begin, cycle))
    return max(end, cycle)


def run_overflow():
    case = Case("overflow", 17)
    case.ready(0, range(PORTS), READY_HIGH)

    # buffer full: drains stopped while maximum frames keep arriving
    case.ready(100, range(PORTS), READY_LOW)
    mixers = [Mixer(case, port, 1700 + port, response=(20, 80)) for port in range(PORTS)]
    for mixer in mixers:
        mixer.idle_percent = 0
        mixer.run(100, 1300, 0.85, mixed_lengths(mixer.rng, 200, 263))
    end = max(mixer.drain(1300, busy=0.85) for mixer in mixers)
    case.ready(1350, range(PORTS), READY_HIGH)
    case.loose.append((600, end + 100))
    for port in range(PORTS):
        case.minimum[(port, POOL_EMPTY)] = 1

    # writer queue overflow: five-dword frames give eight words every seven cycles
    start = end + 900
    for port in range(PORTS):
        lists = []
        for stream in lane_streams(port):
            items = []
            for _ in range(80):
                items += frame_items(case.frame(stream, 5))
            lists.append((stream, to_packets(items)))
        for index in range(280):
            stream, packets = lists[index % 2]
            kind, dwords, _ = packets[index // 2]
            case.put(port, start + index, kind, stream, dwords)
        case.minimum[(port, WRITER_OVERFLOW)] = 1
    case.loose.append((start, start + 400))

    # recovery at the normal load
    end = mix_all(case, start + 500, start + 800, 0.6, 10, 263, seed_offset=9)

    # end queue full on each port in turn
    start = end + 200
    end = end_queue_full(case, start)
    case.loose.append((start, end))

    # drain backpressure and writer bursts once the end queues have emptied
    end = backpressure_phase(case, end + 100)
    case.build(end + 100)
    return case


class Cursor:
    """Places packets of one port one after another."""

    def __init__(self, case, port, cycle):
        self.case = case
        self.port = port
        self.cycle = cycle

    def send(self, stream, items, gap=0):
        self.cycle = self.case.send(self.port, stream, items, self.cycle) + gap
        return self.cycle - gap - 1

    def raw(self, kind, stream, dwords, gap=0):
        self.case.put(self.port, self.cycle, kind, stream, dwords)
        self.cycle += 1 + gap

    def wait(self, cycles):
        self.cycle += cycles

    def busy(self, stream, items, share=0.85):
        """Sends items leaving idle cycles, so that the port is at most share busy."""
        last = self.cycle
        for index, (kind, dwords, _) in enumerate(to_packets(items)):
            self.case.put(self.port, self.cycle, kind, stream, dwords)
            last = self.cycle
            self.cycle += 1
            if (index + 1) % 20 >= round(20 * share):
                self.cycle += 1
        return last


def partner_pattern(case, cursor, base, gap, kind):
    """An event on stream base+1 and a frame event on stream base, gap cycles apart."""
    s, t = base, base + 1
    first = case.frame(s, 10)
    second = case.frame(s, 12)
    if kind != "rrdy":
        cursor.send(t, prims(RRDY, RRDY, RRDY, RRDY))
    cursor.send(s, frame_items(first), gap=3)
    if kind == "rrdy":
        cursor.send(t, prims(ACK), gap=3)
    if kind == "nak":
        cursor.send(t, prims(NAK), gap=gap - 1)
        cursor.send(s, frame_items(retransmission(case.rng, first)), gap=20)
        cursor.send(t, prims(ACK), gap=10)
        return
    if kind == "sof":
        cursor.send(t, prims(ACK), gap=gap - 1)
        cursor.send(s, prims(SOF) + data(second[:7]), gap=2)
    else:
        cursor.send(s, prims(SOF) + data(second[:7]), gap=2)
        code = {"ack": ACK, "rrdy": RRDY, "close": CLOSE}[kind]
        cursor.send(t, prims(code), gap=gap - 1)
    cursor.send(s, data(second[7:]) + prims(EOF), gap=20)
    cursor.send(t, prims(NAK), gap=10)
    cursor.send(s, frame_items(retransmission(case.rng, second)), gap=10)
    cursor.send(t, prims(ACK), gap=20)


HAZARD_TIMEOUT = 800


def expiry(end_cycle, timeout=HAZARD_TIMEOUT):
    """First cycle at which a frame whose EOF packet came at end_cycle has timed out."""
    return end_cycle + timeout + 1


def response_race(case, port, start, offset, code):
    """Frames A and B, then a NAK or CLOSE at A's timeout, offset by a cycle or none."""
    s, t = lane_streams(port)
    cursor = Cursor(case, port, start)
    cursor.send(t, prims(RRDY, RRDY, RRDY, RRDY))
    first = case.frame(s, 10)
    second = case.frame(s, 10)
    end = cursor.send(s, frame_items(first))
    cursor.wait(40)
    cursor.send(s, frame_items(second))
    race = expiry(end)
    case.send(port, t, prims(code), race + offset)
    case.races.append((s >> 1, race - 10, race + 10))

    cursor = Cursor(case, port, race + 150)
    if code == NAK:
        cursor.send(s, frame_items(retransmission(case.rng, second)), gap=4)
        cursor.send(s, frame_items(retransmission(case.rng, first)), gap=4)
        cursor.send(t, prims(ACK, ACK), gap=20)
    else:
        cursor.send(t, prims(RRDY), gap=2)
        cursor.send(s, frame_items(case.frame(s, 10)), gap=4)
        cursor.send(t, prims(ACK), gap=4)
        cursor.send(t, prims(ACK), gap=20)
    return cursor.cycle


def wrap_race(case, port, start, offset):
    """255 frames outstanding, and the 256th ends at the first frame's timeout plus offset."""
    s, t = lane_streams(port)
    cursor = Cursor(case, port, start)
    items = []
    for _ in range(255):
        items += frame_items(case.frame(s, 7))
    first_end = start + 2
    cursor.busy(s, items)
    race = expiry(first_end)
    if cursor.cycle > race - 30:
        raise ValueError(f"{case.name}: 255 frames end too late for the timeout race")
    case.send(port, s, frame_items(case.frame(s, 7)), race + offset - 2)
    case.races.append((s >> 1, race - 40, race + 40))

    cursor = Cursor(case, port, race + 100)
    cursor.send(t, prims(CLOSE), gap=20)
    cursor.send(t, prims(ACK), gap=20)
    return cursor.cycle


def unacked_cases(case, cursor):
    """Connection ends in the packet of a frame end, and around an aborted frame end."""
    s, t = lane_streams(cursor.port)
    cursor.send(t, prims(*[RRDY] * 4))
    cursor.send(s, prims(*[RRDY] * 4))
    for _ in range(3):
        cursor.send(s, frame_items(case.frame(s, 10)))
    for _ in range(2):
        cursor.send(t, frame_items(case.frame(t, 10)))
    cursor.send(s, frame_items(case.frame(s, 9)) + prims(CLOSE), gap=10)

    cursor.send(t, prims(*[RRDY] * 4))
    cursor.send(s, prims(*[RRDY] * 4))
    for _ in range(2):
        cursor.send(s, frame_items(case.frame(s, 10)))
    cursor.send(t, frame_items(case.frame(t, 10)))
    open_frame = case.frame(s, 12)
    cursor.send(s, prims(SOF) + data(open_frame[:7]))
    cursor.send(s, data(open_frame[7:8]) + prims(BREAK, ALIGN, OPEN_ACCEPT), gap=10)
    cursor.send(t, prims(ACK), gap=20)


def run_hazards():
    case = Case("hazards", 18)
    case.ready(0, range(PORTS), READY_HIGH)
    case.set_timeout(30, HAZARD_TIMEOUT)

    # partner-direction events one, two and three cycles apart on lane 0 of port 0
    cursor = Cursor(case, 0, 100)
    for gap in (1, 2, 3):
        for kind in ("ack", "sof", "nak", "rrdy", "close"):
            partner_pattern(case, cursor, 0, gap, kind)
            cursor.wait(10)

    # dense traffic on one lane: s, t, s and partner patterns at every distance
    mixers = [Mixer(case, port, 1800 + port, response=(1, 8), nak_percent=25)
              for port in range(PORTS)]
    for mixer in mixers:
        mixer.idle_percent = 0
        start = cursor.cycle + 20 if mixer.port == 0 else 100
        mixer.run(start, start + 1000, 0.85, mixed_lengths(mixer.rng, 7, 24))
    end = max(mixer.drain(mixer_stop, busy=0.85)
              for mixer, mixer_stop in zip(mixers, [cursor.cycle + 1020, 1100, 1100, 1100]))

    # A response, a connection end or a frame end that wraps the outstanding count meets a
    # timeout on ports 0 to 2, in the same cycle on port 0 and a cycle before or after on the
    # others.
    start = end + 50
    offsets = {0: 0, 1: -1, 2: 1}
    for code in (NAK, CLOSE):
        start = max(response_race(case, port, start, offsets[port], code) for port in range(3))
        start += 50
    start = max(wrap_race(case, port, start, offsets[port]) for port in range(3)) + 50

    # two stored frames time out in consecutive checks and are both linked when sent again
    cursor = Cursor(case, 0, start)
    s, t = lane_streams(0)
    cursor.send(t, prims(*[RRDY] * 4))
    frames = [case.frame(s, 8), case.frame(s, 8)]
    for dwords in frames:
        cursor.send(s, frame_items(dwords))
    cursor.wait(HAZARD_TIMEOUT + 60)
    cursor.send(s, frame_items(retransmission(case.rng, frames[1])), gap=2)
    cursor.send(s, frame_items(retransmission(case.rng, frames[0])), gap=2)
    cursor.send(t, prims(ACK, ACK), gap=20)

    unacked_cases(case, cursor)
    case.build(cursor.cycle + 300)
    return case


REVIEW_TIMEOUT = 300


def tracker_limits(case, cursor):
    """The retry-protocol limits, each a trace of lane 0 of port 0."""
    s, t = lane_streams(cursor.port)
    wait = REVIEW_TIMEOUT + 60

    # an ACK passes before the transmitter times the frame out: the repeat has no original
    cursor.send(t, prims(RRDY, RRDY))
    acked = case.frame(s, 12)
    cursor.send(s, frame_items(acked), gap=20)
    cursor.send(t, prims(ACK))
    cursor.wait(wait)
    cursor.send(s, frame_items(retransmission(case.rng, acked)), gap=10)
    cursor.send(t, prims(ACK), gap=30)

    # BREAK on the partner passes the probe after its RRDY and before the frame's EOF: the frame
    # goes on, with no credit left
    cursor.send(t, prims(RRDY))
    late = case.frame(s, 14)
    cursor.send(s, prims(SOF) + data(late[:7]), gap=1)
    cursor.send(t, prims(BREAK), gap=1)
    cursor.send(s, data(late[7:]) + prims(EOF), gap=10)
    cursor.send(t, prims(ACK), gap=30)

    # a timed-out frame's tag is reused by a new frame that a CLOSE leaves unanswered
    cursor.send(t, prims(RRDY, RRDY, RRDY))
    tag = case.tag(s)
    cursor.send(s, frame_items(case.frame(s, 10, tag=tag)))
    cursor.wait(wait)
    reused = case.frame(s, 11, tag=tag)
    cursor.send(s, frame_items(reused), gap=10)
    cursor.send(t, prims(CLOSE), gap=10)
    cursor.send(t, prims(RRDY))
    cursor.send(s, frame_items(retransmission(case.rng, reused)), gap=10)
    cursor.send(t, prims(ACK), gap=30)

    # five frames time out before any is sent again: the oldest has left the history
    cursor.send(t, prims(*[RRDY] * 4))
    cursor.send(t, prims(*[RRDY] * 4))
    originals = [case.frame(s, 9) for _ in range(5)]
    for dwords in originals:
        cursor.send(s, frame_items(dwords))
    cursor.wait(wait)
    for dwords in originals:
        cursor.send(s, frame_items(retransmission(case.rng, dwords)))
    cursor.send(t, prims(ACK, ACK, ACK, ACK), gap=1)
    cursor.send(t, prims(ACK), gap=30)

    # nine frames outstanding, the first eight time out, the ninth was never stored
    cursor.send(t, prims(*[RRDY] * 4))
    cursor.send(t, prims(*[RRDY] * 4))
    cursor.send(t, prims(*[RRDY] * 4))
    cursor.send(t, prims(*[RRDY] * 4))
    cursor.send(t, prims(*[RRDY] * 2))
    originals = [case.frame(s, 8) for _ in range(9)]
    for dwords in originals:
        cursor.send(s, frame_items(dwords))
    cursor.wait(wait)
    for dwords in originals:
        cursor.send(s, frame_items(retransmission(case.rng, dwords)))
    cursor.send(t, prims(ACK, ACK, ACK, ACK), gap=1)
    cursor.send(t, prims(ACK, ACK, ACK, ACK), gap=1)
    cursor.send(t, prims(ACK), gap=20)
    cursor.send(t, prims(CLOSE), gap=30)


def run_review():
    case = Case("review", 19)
    case.ready(0, range(PORTS), READY_HIGH)
    case.set_timeout(30, REVIEW_TIMEOUT)

    # case 1: words of short frames granted out of order under writer contention
    mixers = [Mixer(case, 0, 1900, response=(20, 80))]
    mixers += [Mixer(case, port, 1900 + port) for port in (1, 2, 3)]
    for mixer in mixers:
        mixer.idle_percent = 0
    mixers[0].run(100, 700, 0.85, mixed_lengths(mixers[0].rng, 9, 16))
    for mixer in mixers[1:]:
        mixer.run(100, 700, 0.85, mixed_lengths(mixer.rng, 100, 263))
    end = max(mixer.drain(700, busy=0.85) for mixer in mixers)

    # case 2: eight-dword frames with SOF last in a packet and EOF alone, 152 of them
    start = end + 50
    rounds = 20
    for round_index in range(rounds):
        base = start + 40 * round_index
        for port in range(PORTS):
            for local, stream in enumerate(lane_streams(port)):
                lead = prims(ACK, RRDY, ALIGN) if round_index else prims(RRDY, RRDY, ALIGN)
                if round_index == rounds - 1:
                    case.send(port, stream, prims(ACK), base + local)
                    continue
                dwords = case.frame(stream, 8)
                case.send(port, stream, lead + prims(SOF), base + local)
                case.send(port, stream, data(dwords[:4]), base + 8 + local)
                case.send(port, stream, data(dwords[4:]), base + 16 + local)
                case.send(port, stream, prims(EOF), base + 25 + local)

    # case 3: nine frames outstanding, matching by number afterwards
    start += 40 * rounds + 60
    cursor = Cursor(case, 1, start)
    s, t = lane_streams(1)
    cursor.send(t, prims(*[RRDY] * 12))
    frames = [case.frame(s, 7 + index % 4) for index in range(10)]
    for dwords in frames[:9]:
        cursor.send(s, frame_items(dwords))
    cursor.send(t, prims(ACK))
    cursor.send(s, frame_items(frames[9]))
    cursor.send(t, prims(*[ACK] * 4))
    cursor.send(t, prims(*[ACK] * 3))
    cursor.send(t, prims(NAK), gap=4)
    cursor.send(s, frame_items(retransmission(case.rng, frames[8])), gap=4)
    cursor.send(t, prims(ACK), gap=4)
    cursor.send(t, prims(ACK))

    # case 4: CLOSE clears credit of both directions, and the partner's open frame goes on
    cursor = Cursor(case, 2, start)
    s, t = lane_streams(2)
    cursor.send(t, prims(*[RRDY] * 4))
    cursor.send(t, prims(*[RRDY] * 4))
    cursor.send(s, frame_items(case.frame(s, 9)))
    cursor.send(s, frame_items(case.frame(s, 9)), gap=4)
    open_frame = case.frame(s, 16)
    cursor.send(s, prims(SOF) + data(open_frame[:7]))
    cursor.send(t, prims(CLOSE), gap=4)
    cursor.send(t, prims(RRDY))
    cursor.send(s, data(open_frame[7:]) + prims(EOF), gap=4)
    cursor.send(s, frame_items(case.frame(s, 9)), gap=4)
    cursor.send(s, frame_items(case.frame(s, 9)), gap=4)
    cursor.send(t, prims(ACK, ACK, ACK))

    # case 4: after BREAK the first response belongs to the new connection
    cursor = Cursor(case, 3, start)
    s, t = lane_streams(3)
    cursor.send(t, prims(*[RRDY] * 4))
    cursor.send(s, frame_items(case.frame(s, 11)), gap=4)
    cursor.send(s, prims(BREAK), gap=4)
    cursor.send(t, prims(ACK), gap=4)
    cursor.send(t, prims(RRDY))
    second = case.frame(s, 11)
    cursor.send(s, frame_items(second), gap=4)
    cursor.send(t, prims(NAK), gap=4)
    cursor.send(s, frame_items(retransmission(case.rng, second)), gap=4)
    cursor.send(t, prims(ACK))

    # case 4: OPEN_ACCEPT aborts the carrier's open frame, not the partner's, and retires both
    # windows
    cursor = Cursor(case, 0, start)
    s, t = lane_streams(0)
    cursor.send(t, prims(*[RRDY] * 4))
    cursor.send(s, prims(*[RRDY] * 4))
    cursor.send(s, frame_items(case.frame(s, 9)))
    cursor.send(s, frame_items(case.frame(s, 9)), gap=2)
    partner_frame = case.frame(t, 12)
    cursor.send(t, prims(SOF) + data(partner_frame[:6]))
    cursor.send(s, prims(SOF) + data(case.frame(s, 12)[:10]))
    cursor.send(s, prims(OPEN_ACCEPT), gap=4)
    cursor.send(t, data(partner_frame[6:]) + prims(EOF, RRDY), gap=4)
    cursor.send(s, frame_items(case.frame(s, 9)), gap=4)
    cursor.send(t, prims(ACK))
    cursor.send(t, prims(NAK))
    cursor.send(s, prims(ACK), gap=30)

    tracker_limits(case, cursor)
    case.build(max(cursor.cycle, case.last_packet()) + 300)
    return case


def run_errors():
    case = Case("errors", 20, timebase_base=0xFFFFFF00)
    case.ready(0, range(PORTS), READY_HIGH)

    # registers
    case.read(40, REG_CONTROL, CONTROL_DEFAULT)
    case.read(50, REG_TIMEOUT, TIMEOUT_DEFAULT)
    case.ops.append((70, OP_WRITE_READ_SAME, OKAY, REG_TIMEOUT, 150, TIMEOUT_DEFAULT))
    case.timeout.append((70 + AXI_EFFECT, 150))
    case.read(100, REG_TIMEOUT, 150)
    case.write(110, REG_ID, 0x12345678, response=ANY_RESPONSE)
    case.write(120, REG_STATUS, 0x0, response=ANY_RESPONSE)
    case.read(130, REG_ID, ID_VALUE)
    case.write(140, 0x010, 0xFFFFFFFF)
    case.read(150, 0x010, 0)
    case.read(160, 0x0FC, 0)
    case.read(170, 0x3F0, 0)
    case.read(180, 0xFFC, 0)
    case.read(160, counter_address(2, UNACKED_AT_CLOSE), 0)
    case.read(170, REG_STATUS, FREE_CHUNKS, 0x1FF)

    # port 0: CRC error, short frames, over-length, zero-dword frames, SOF abort
    s, t = lane_streams(0)
    cursor = Cursor(case, 0, 240)
    cursor.send(t, prims(RRDY, RRDY, RRDY, RRDY))
    cursor.send(s, frame_items(case.frame(s, 20, corrupt=True)), gap=2)
    cursor.send(t, prims(ACK), gap=2)
    for length in (5, 1, 6):
        cursor.send(s, frame_items(case.frame(s, length)), gap=2)
    cursor.send(t, prims(RRDY))
    cursor.send(s, frame_items(case.frame(s, 400)), gap=2)
    cursor.send(t, prims(ACK), gap=2)
    cursor.send(s, prims(SOF, EOF))
    cursor.send(s, prims(SOF, SOF) + data(case.frame(s, 6)[:2]))
    cursor.send(s, data(case.frame(s, 4)) + prims(EOF), gap=2)
    one = [random_dword(case.rng) for _ in range(4)]
    cursor.send(s, prims(SOF) + data(one[:1]) + prims(EOF, SOF))
    cursor.send(s, data(one[1:2]) + prims(EOF, SOF) + data(one[2:3]))
    cursor.send(s, prims(EOF, SOF) + data(one[3:4]) + prims(EOF), gap=2)
    cursor.send(t, prims(RRDY, RRDY))
    cursor.send(s, prims(SOF) + data(case.frame(s, 12)[:9]))
    cursor.send(s, frame_items(case.frame(s, 12)), gap=2)
    cursor.send(t, prims(ACK), gap=2)

    # port 0: whole frames on the lanes that do not exist and on another port's stream
    for stream in (2, 7, 9, 0x19):
        cursor.send(stream, frame_items(case.frame(stream, 10)))
        cursor.send(stream ^ 1, prims(ACK, RRDY, CLOSE))
    cursor.send(t, frame_items(case.frame(t, 10)), gap=2)
    cursor.send(s, prims(ACK), gap=2)

    # port 1: stray dwords and EOF, unexpected responses, window overflow, credit, unknown original
    s, t = lane_streams(1)
    cursor = Cursor(case, 1, 240)
    cursor.raw(TYPE_DATA, s, [random_dword(case.rng) for _ in range(4)])
    cursor.send(s, data([random_dword(case.rng) for _ in range(2)]))
    cursor.send(s, prims(EOF), gap=2)
    cursor.send(t, prims(ACK))
    cursor.send(t, prims(NAK), gap=2)
    cursor.send(t, prims(*[RRDY] * 4))
    cursor.send(t, prims(*[RRDY] * 4))
    cursor.send(t, prims(*[RRDY] * 4))
    for _ in range(9):
        cursor.send(s, frame_items(case.frame(s, 7)))
    cursor.send(t, prims(ACK, ACK, ACK, ACK))
    cursor.send(t, prims(ACK, ACK, ACK, ACK))
    cursor.send(t, prims(ACK), gap=4)
    cursor.send(s, frame_items(case.frame(s, 14)), gap=2)
    cursor.send(s, prims(RRDY))
    cursor.send(s, frame_items(case.frame(s, 14, retransmit=True)), gap=2)
    cursor.send(t, prims(ACK, ACK), gap=20)

    # port 1: a counter cleared by a register write at a quiet moment
    case.read(cursor.cycle + 60, counter_address(1, STRAY), 3)
    case.clear_counter(cursor.cycle + 100, 1, STRAY)
    case.read(cursor.cycle + 180, counter_address(1, STRAY), 0)

    # port 2: timeout across the time-base wrap, late response, retransmission history
    s, t = lane_streams(2)
    cursor = Cursor(case, 2, 180)
    cursor.send(t, prims(RRDY, RRDY, RRDY, RRDY))
    timed_out = case.frame(s, 16)
    cursor.send(s, frame_items(timed_out))
    cursor = Cursor(case, 2, 420)
    cursor.send(s, frame_items(retransmission(case.rng, timed_out)), gap=16)
    cursor.send(t, prims(ACK), gap=20)
    cursor.send(t, prims(ACK), gap=20)
    cursor.send(t, prims(*[RRDY] * 4))
    cursor.send(t, prims(*[RRDY] * 4))
    originals = [case.frame(s, 8) for _ in range(5)]
    for dwords in originals:
        cursor.send(s, frame_items(dwords))
    cursor.send(t, prims(NAK, NAK, NAK, NAK))
    cursor.send(t, prims(NAK), gap=4)
    for index in (0, 4, 1, 2):
        cursor.send(s, frame_items(retransmission(case.rng, originals[index])), gap=2)
    cursor.send(t, prims(ACK, ACK, ACK), gap=2)
    cursor.send(t, prims(NAK), gap=4)
    cursor.send(s, frame_items(retransmission(case.rng, originals[2])), gap=2)
    cursor.send(t, prims(ACK), gap=4)
    cursor.raw(TYPE_CONTROL, 0x03, [primitive(SOF)] + [random_dword(case.rng) for _ in range(3)])
    cursor.raw(TYPE_DATA, 0x1C, [random_dword(case.rng) for _ in range(4)], gap=4)

    # port 2 disabled for a while: nothing it sends counts
    off = cursor.cycle + 100
    case.set_control(off, 0xB)
    cursor = Cursor(case, 2, off + 100)
    cursor.send(s, prims(SOF) + data(case.frame(s, 10)[:3]))
    cursor.send(s, frame_items(case.frame(s, 10)))
    cursor.send(t, prims(ACK, NAK, RRDY))
    cursor.raw(TYPE_RESERVED, s, [random_dword(case.rng) for _ in range(4)])
    cursor.raw(TYPE_DATA, 0x13, [random_dword(case.rng) for _ in range(4)])
    case.set_control(cursor.cycle + 80, 0xF)
    cursor = Cursor(case, 2, cursor.cycle + 200)
    cursor.send(t, prims(RRDY))
    cursor.send(s, frame_items(case.frame(s, 10)), gap=2)
    cursor.send(t, prims(ACK))

    # port 3: invalid stream, reserved type inside a frame, connection ends, odd dwords
    s, t = lane_streams(3)
    cursor = Cursor(case, 3, 240)
    cursor.raw(TYPE_CONTROL, 0x08, [primitive(SOF)] + [random_dword(case.rng) for _ in range(3)])
    cursor.raw(TYPE_IDLE, 0x19, [primitive(SOF)] + [random_dword(case.rng) for _ in range(3)])
    cursor.send(t, prims(RRDY, RRDY))
    dwords = case.frame(s, 16)
    cursor.send(s, prims(SOF) + data(dwords[:7]))
    cursor.raw(TYPE_RESERVED, s, [primitive(EOF)] + [random_dword(case.rng) for _ in range(3)])
    cursor.send(s, data(dwords[7:]) + prims(EOF), gap=2)
    cursor.send(t, prims(ACK), gap=2)
    cursor.send(t, prims(*[RRDY] * 4))
    cursor.send(s, frame_items(case.frame(s, 9)))
    cursor.send(s, frame_items(case.frame(s, 9)), gap=2)
    cursor.send(s, prims(SOF) + data(case.frame(s, 12)[:8]))
    cursor.send(s, prims(BREAK), gap=2)
    cursor.send(t, prims(RRDY))
    cursor.send(s, frame_items(case.frame(s, 9)), gap=2)
    partner_frame = case.frame(t, 10)
    open_frame = case.frame(s, 12)
    cursor.send(t, prims(SOF) + data(partner_frame[:5]))
    cursor.send(s, prims(SOF) + data(open_frame[:7]))
    cursor.send(t, prims(CLOSE), gap=2)
    cursor.send(t, prims(RRDY))
    cursor.send(s, data(open_frame[7:]) + prims(EOF), gap=2)
    cursor.send(t, data(partner_frame[5:]) + prims(EOF), gap=2)
    cursor.send(t, prims(ACK), gap=2)
    marked = case.frame(s, 12)
    marked[5] = 0xBC010000 | (marked[5] & 0xFFFF)
    marked = seal(case.rng, marked[:-1])
    cursor.send(t, prims(RRDY, RRDY, RRDY))
    cursor.send(s, prims(ALIGN, ALIGN, ALIGN, SOF) + data(marked) + prims(EOF), gap=2)
    plain = case.frame(s, 12)
    odd = [("p", 0x00, None), ("p", 0xFF, None), ("p", 0x10, None)]
    cursor.send(s, prims(SOF) + data(plain[:2]) + odd + data(plain[2:9]) + odd[:1]
                + data(plain[9:]) + prims(EOF), gap=2)
    cursor.send(t, prims(ACK, ACK), gap=10)

    # port 3: credit saturates at 255
    cursor.send(s, prims(*[RRDY] * 4))
    for _ in range(64):
        cursor.send(s, prims(*[RRDY] * 4))
    for _ in range(256):
        cursor.send(t, frame_items(case.frame(t, 7)))
        cursor.send(s, prims(ACK))

    # retry history on every port once the error cases have drained
    end = tracker_phase(case, max(cursor.cycle, case.last_packet()) + 300)
    case.build(end + 300)
    return case


TRACKER_TIMEOUT = 300


def history_trace(case, cursor, stream):
    """One direction's frames time out or are NAKed, then each is sent again."""
    partner = stream ^ 1
    for _ in range(5):
        cursor.send(partner, prims(*[RRDY] * 4))

    # three stored frames in window entries 0 to 2 time out in turn
    timed_out = [case.frame(stream, 8 + index) for index in range(3)]
    for dwords in timed_out:
        cursor.send(stream, frame_items(dwords))
    cursor.wait(TRACKER_TIMEOUT + 60)
    for index in (2, 0, 1):
        cursor.send(stream, frame_items(retransmission(case.rng, timed_out[index])), gap=2)
    cursor.send(partner, prims(ACK, ACK, ACK), gap=20)

    # five NAKed frames, of which the history keeps the last four
    naked = [case.frame(stream, 9) for _ in range(5)]
    for dwords in naked:
        cursor.send(stream, frame_items(dwords))
    cursor.send(partner, prims(NAK, NAK, NAK, NAK))
    cursor.send(partner, prims(NAK), gap=4)
    for index in (1, 2, 3, 4, 0):
        cursor.send(stream, frame_items(retransmission(case.rng, naked[index])), gap=2)
    cursor.send(partner, prims(ACK, ACK, ACK, ACK))
    cursor.send(partner, prims(ACK), gap=40)


def tracker_phase(case, start):
    """On both directions of every port, three stored frames time out in turn and five are NAKed,
    then each is sent again; then frames of no dword and of one dword that start and end inside a
    packet. Returns the cycle after the last packet."""
    case.set_timeout(start - 70, TRACKER_TIMEOUT)

    # every direction of every port in turn, the ports side by side
    end = start
    for port in range(PORTS):
        cursor = Cursor(case, port, start + 3 * port)
        for stream in lane_streams(port):
            history_trace(case, cursor, stream)
        s, t = lane_streams(port)
        one = [random_dword(case.rng) for _ in range(4)]
        cursor.send(s, prims(SOF, EOF, SOF) + data(one[:1]))
        cursor.send(s, prims(EOF, SOF) + data(one[1:2]) + prims(EOF), gap=2)
        cursor.send(s, prims(SOF) + data(one[2:3]) + prims(EOF, SOF))
        cursor.send(s, data(one[3:4]) + prims(EOF, SOF, EOF), gap=2)
        cursor.send(t, prims(ACK, ACK), gap=10)
        end = max(end, cursor.cycle)
    return end


def chunk_length(rng, chunks):
    """A frame length that takes the given number of chunks."""
    low, high = {1: (FRAME_MIN, 128), 2: (129, 256), 3: (257, FRAME_MAX)}[chunks]
    return rng.randint(low, high)


def one_frame(case, port, stream, length, cycle):
    """A credited frame at 85% busy, answered by an ACK; returns the cycle of its EOF packet."""
    partner = stream ^ 1
    case.send(port, partner, prims(RRDY), cycle)
    cursor = Cursor(case, port, cycle + 2)
    end = cursor.busy(stream, frame_items(case.frame(stream, length)))
    case.send(port, partner, prims(ACK), end + 4)
    return end


def run_conflicts():
    case = Case("conflicts", 22)
    case.chunk_order = True
    case.ready(0, range(PORTS), READY_HIGH)
    rng = case.rng

    # One frame at a time per port, so that each map hands out its chunks in turn. Port p takes
    # 32 - 4p chunks, which brings every port's next chunk to the start of its map.
    end = 0
    for port in range(PORTS):
        cycle = 100 + 5 * port
        taken = 0
        target = CHUNKS_PER_MAP - 4 * port
        while taken < target:
            chunks = min(rng.choice([1, 1, 1, 2, 3]), target - taken)
            stream = lane_streams(port)[rng.randrange(2)]
            cycle = one_frame(case, port, stream, chunk_length(rng, chunks), cycle) + 12
            taken += chunks
        end = max(end, cycle)

    # All four writers then start together, a few cycles apart or in step.
    cycle = end + 60
    for burst in range(16):
        length = chunk_length(rng, rng.choice([1, 2, 3]))
        delays = [0] * PORTS if burst % 4 == 0 else [rng.randrange(4) for _ in range(PORTS)]
        stream_choice = rng.randrange(2)
        last = 0
        for port in range(PORTS):
            stream = lane_streams(port)[stream_choice]
            last = max(last, one_frame(case, port, stream, length, cycle + delays[port]))
        cycle = last + 60

    # packed bursts from the start of every map, then the end queue wrap on every port
    cycle = writer_contention(case, cycle)
    cycle = end_queue_wrap(case, cycle + 40)
    case.build(cycle + 200)
    return case


# DIRECTED PHASES
# Cases that the runs' own traffic leaves out, each added at the end of the run that it fits.

BUSY_RUN = 17          # longest busy run of the lossless load, then three idle cycles


def packed_frames(case, port, stream, lengths, cycle, phase=0):
    """Frames of one stream back to back, each SOF in the EOF packet of the frame before it, in
    runs of BUSY_RUN busy cycles and 20 - BUSY_RUN idle ones. The first run is phase cycles short.
    Returns the cycle after the last packet."""
    items = []
    for length in lengths:
        items += frame_items(case.frame(stream, length))
    busy = phase
    for kind, dwords, _ in to_packets(items):
        case.put(port, cycle, kind, stream, dwords)
        cycle += 1
        busy += 1
        if busy % BUSY_RUN == 0:
            cycle += 20 - BUSY_RUN
    return cycle


# Draws of packed bursts from aligned chunks: one in the conflicts run, four in aligned_bursts.
CONTENTION_SEEDS = (27,)
CONTENTION_FRAMES = 12
LOSING_SEEDS = (0, 3, 4, 5)


def writer_contention(case, cycle, seeds=CONTENTION_SEEDS):
    """Packed 9-, 13- and 17-dword frames on all four ports at once, one burst for each seed.

    Each of these frames takes one chunk, so the four writers move through their maps
    together, and writers that lose a bank keep the word in its slot.
    Returns the cycle after the last response.
    """
    for seed in seeds:
        rng = random.Random(seed)
        last = cycle
        for port in range(PORTS):
            s, t = lane_streams(port)
            case.send(port, t, prims(*[RRDY] * 4), cycle)
            case.send(port, t, prims(*[RRDY] * 4), cycle + 1)
            case.send(port, t, prims(*[RRDY] * 4), cycle + 2)
            lengths = [rng.choice([9, 13, 17]) for _ in range(CONTENTION_FRAMES)]
            start = cycle + 20 + rng.randrange(4)
            end = packed_frames(case, port, s, lengths, start, phase=rng.randrange(BUSY_RUN))
            end = case.send(port, t, prims(*[ACK] * 4), end + 30)
            end = case.send(port, t, prims(*[ACK] * 4), end)
            last = max(last, case.send(port, t, prims(*[ACK] * 4), end))
        cycle = last + 60
    return cycle


END_ENTRIES = 24       # end entries per port as built: two streams and 22 words in flight


def end_queue_wrap(case, cycle):
    """Frames A, B and C end in consecutive packets on every port, B in the last end entry.

    B's words are written and C's word is queued while A still holds the head, so B's progress
    is kept in its entry while it waits. B and C are short frames of two dwords and the port's
    last frames of the run, so no later word can make up for progress lost in the entry.
    Returns the cycle after the last packet.
    """
    last = cycle
    for port in range(PORTS):
        s, t = lane_streams(port)
        cursor = Cursor(case, port, cycle + port)
        fillers = (END_ENTRIES - 2 - case.records(port)) % END_ENTRIES
        credit = fillers + 1
        while credit > 0:
            cursor.send(t, prims(*[RRDY] * min(4, credit)))
            credit -= 4
        cursor.wait(4)
        for _ in range(fillers):
            cursor.send(s, frame_items(case.frame(s, 10)), gap=6)
        cursor.send(s, frame_items(case.frame(s, 10)))
        cursor.send(t, prims(SOF) + data([random_dword(case.rng) for _ in range(2)]) + prims(EOF))
        cursor.send(s, prims(SOF) + data([random_dword(case.rng) for _ in range(2)]) + prims(EOF))
        cursor.wait(40)
        answers = fillers + 1
        while answers > 0:
            cursor.send(t, prims(*[ACK] * min(4, answers)))
            answers -= 4
        last = max(last, cursor.cycle)
    return last


def end_queue_full(case, cycle):
    """Each port in turn ends a two-dword frame in every busy cycle, until its end queue is full.

    These frames are outside the lossless load, so a frame that finds no end entry may lose its
    words, but what is stored must come out whole and in order. Returns the cycle after the last
    packet.
    """
    for port in range(PORTS):
        s, _ = lane_streams(port)
        busy = 0
        for _ in range(3 * BUSY_RUN):
            body = [random_dword(case.rng) for _ in range(2)]
            case.send(port, s, prims(SOF) + data(body) + prims(EOF), cycle)
            cycle += 1
            busy += 1
            if busy % BUSY_RUN == 0:
                cycle += 20 - BUSY_RUN
        cycle += 150
    return cycle


def take_chunks(case, counts, length=FRAME_MIN):
    """Port p takes counts[p] one-chunk frames, one at a time, which moves its next chunk on by
    counts[p] in its map. Returns the cycle after the last packet."""
    end = 0
    for port in range(PORTS):
        cycle = 100 + 5 * port
        stream = lane_streams(port)[0]
        for _ in range(counts[port]):
            cycle = one_frame(case, port, stream, length, cycle) + 12
        end = max(end, cycle)
    return end


def align_next_chunks(case):
    """Port p takes 32 - 4p one-chunk frames, which puts the next chunk of every port at the start
    of its map (chunk 32p, word 0 on bank p). Returns the cycle after the last packet."""
    return take_chunks(case, [CHUNKS_PER_MAP - 4 * port for port in range(PORTS)])


def run_aligned_bursts():
    case = Case("aligned_bursts", 23)
    case.chunk_order = True
    case.ready(0, range(PORTS), READY_HIGH)
    end = align_next_chunks(case)

    # packed bursts inside the lossless load, every record exact
    cycle = writer_contention(case, end + 60, seeds=LOSING_SEEDS)
    case.build(cycle + 200)
    return case


WINDOW = 20            # cycles in which a port is busy for BUSY_RUN


def random_busy(rng, start, windows, joined=()):
    """Busy cycles of windows of WINDOW cycles from start, BUSY_RUN of them at random in each.

    A window in joined takes its idle cycles first and the window after it takes them last, so
    that their busy cycles make one run of 2 * BUSY_RUN, the longest that the load allows.
    """
    cycles = []
    for window in range(windows):
        if window in joined:
            idle = set(range(WINDOW - BUSY_RUN))
        elif window - 1 in joined:
            idle = set(range(BUSY_RUN, WINDOW))
        else:
            idle = set(rng.sample(range(WINDOW), WINDOW - BUSY_RUN))
        cycles += [start + WINDOW * window + slot for slot in range(WINDOW) if slot not in idle]
    return cycles


def longest_run(cycles):
    longest = 0
    run = 0
    previous = None
    for cycle in sorted(cycles):
        run = run + 1 if previous == cycle - 1 else 1
        longest = max(longest, run)
        previous = cycle
    return longest


def packed_on(case, port, stream, length, cycles):
    """Frames of one length back to back on the given cycles, each SOF in the EOF packet of the
    frame before it. Returns the cycle of the last packet."""
    items = []
    for _ in range(4 * len(cycles) // (length + 2)):
        items += frame_items(case.frame(stream, length))
    packets = to_packets(items)
    for cycle, (kind, dwords, _) in zip(cycles, packets):
        case.put(port, cycle, kind, stream, dwords)
    return cycles[len(packets) - 1]


PACKED_WINDOWS = 150   # 3,000 cycles of packed frames
JOINED_WINDOWS = 4     # places where every port is busy for 2 * BUSY_RUN cycles


def random_packed(case, start, length=9, windows=PACKED_WINDOWS, joined=None):
    """Packed frames on every port from start, in random busy cycles of every window, the ports'
    busy runs of 2 * BUSY_RUN at the same places. Returns the cycle of the last packet."""
    rng = case.rng
    if joined is None:
        joined = rng.sample(range(0, windows - 1, 2), JOINED_WINDOWS)
    last = start
    for port in range(PORTS):
        cycles = random_busy(rng, start, windows, joined)
        longest = longest_run(cycles)
        if longest != 2 * BUSY_RUN:
            raise ValueError(f"{case.name}: port {port} has a longest busy run of {longest} cycles,"
                             f" not {2 * BUSY_RUN}")
        last = max(last, packed_on(case, port, lane_streams(port)[0], length, cycles))
    return last


def run_aligned_random():
    case = Case("aligned_random", 24)
    case.chunk_order = True
    case.ready(0, range(PORTS), READY_RANDOM, 95)

    # Nothing answers the packed frames, so timeouts are off, and their records carry the window
    # overflow and credit underflow flags.
    case.set_timeout(30, 0xFFFF)
    end = align_next_chunks(case)

    # packed 9-dword frames at 85% busy from the aligned chunks, every record exact
    last = random_packed(case, end + 60)
    case.build(last + 200)
    return case


# REPEATED RUNS
# Windows of WINDOW cycles alternate between three idle cycles then BUSY_RUN busy ones and BUSY_RUN
# busy ones then three idle, so that a port repeats runs of 2 * BUSY_RUN busy cycles with six idle
# ones between, the longest run of the load at its highest share.

RUN_CHUNKS = (0, 12, 8, 4)   # one-chunk frames per port before the runs
RUN_LENGTH = 11
RUN_DELAYS = (0, 3, 3, 1)
RUN_WINDOWS = 300


def paired_windows(start, windows):
    cycles = []
    for window in range(windows):
        first = start + WINDOW * window
        if window % 2 == 0:
            cycles += range(first + WINDOW - BUSY_RUN, first + WINDOW)
        else:
            cycles += range(first, first + BUSY_RUN)
    return cycles


def repeated_runs(case, start, length, windows, delays=(0,) * PORTS):
    """Packed frames of one length on every port in paired windows, port p delays[p] cycles
    late. Returns the cycle of the last packet."""
    last = start
    for port in range(PORTS):
        cycles = paired_windows(start + delays[port], windows)
        last = max(last, packed_on(case, port, lane_streams(port)[0], length, cycles))
    return last


def run_aligned_runs():
    case = Case("aligned_runs", 40)
    case.chunk_order = True
    case.ready(0, range(PORTS), READY_RANDOM, 95)
    case.set_timeout(30, 0xFFFF)

    # With 8-dword frames, RUN_CHUNKS brings the next chunks to 0, 48, 80 and 112, the same place
    # in every map. The runs then start within four cycles of each other, every record exact.
    end = take_chunks(case, RUN_CHUNKS, 8)
    last = repeated_runs(case, end + 61, RUN_LENGTH, RUN_WINDOWS, RUN_DELAYS)
    case.build(last + 200)
    return case


# BANK PAIRS
# Every port takes the same random busy cycles, ports 1 to 3 a few cycles after port 0, so that
# writers which lose a bank meet again on the next one. In each burst, writers 2 and 3 lose their
# oldest words to a higher writer and then pick one bank in the second round, writer 2 from its
# slot 3 and writer 3 from its slot 1. The burst seeds were found by a search for that state, and
# a change to the timing of the writers or the scheduler can move a burst off it. A burst reaches
# the same scheduler states only from the same start, so each begins with idle writers, every
# port's next chunk at the same place modulo four and the rotating priority at the same phase.

PAIR_CHUNKS = (0, 14, 9, 4)  # one-chunk frames per port before the first burst
PAIR_DELAYS = (0, 3, 9, 4)
PAIR_LENGTH = 21
PAIR_WINDOWS = 30
PAIR_JOINED = 2              # places where every port is busy for 2 * BUSY_RUN cycles
PAIR_BURSTS = (952, 88, 90)  # seeds of the bursts' busy cycles


def stepped_packed(case, start, length, windows, delays, rng):
    """Packed frames of one length on every port, on the same random busy cycles of every window,
    port p delays[p] cycles late. Returns the cycle of the last packet and the frames per port."""
    joined = rng.sample(range(0, windows - 1, 2), PAIR_JOINED)
    cycles = random_busy(rng, start, windows, joined)
    if longest_run(cycles) != 2 * BUSY_RUN:
        raise ValueError(f"{case.name}: longest busy run of {longest_run(cycles)} cycles")
    last = start
    for port in range(PORTS):
        late = [cycle + delays[port] for cycle in cycles]
        last = max(last, packed_on(case, port, lane_streams(port)[0], length, late))
    return last, 4 * len(cycles) // (length + 2)


def run_bank_pairs():
    case = Case("bank_pairs", 41)
    case.chunk_order = True
    case.ready(0, range(PORTS), READY_HIGH)
    case.set_timeout(30, 0xFFFF)
    cycle = take_chunks(case, PAIR_CHUNKS, 8)
    frames = 0
    for seed in PAIR_BURSTS:
        # one-chunk frames bring every port's next chunk back to its place modulo four
        for port in range(PORTS):
            for _ in range(-frames % 4):
                cycle = one_frame(case, port, lane_streams(port)[0], FRAME_MIN, cycle) + 12
        cycle += 60
        cycle += -cycle % 4
        last, frames = stepped_packed(case, cycle, PAIR_LENGTH, PAIR_WINDOWS, PAIR_DELAYS,
                                      random.Random(seed))
        cycle = last + 100
    case.build(cycle + 100)
    return case


# END QUEUE FILL
# An end entry waits for its words and then for two epoch switches, which at one one-word frame a
# cycle holds up to 15 entries behind an empty writer queue. A full writer queue of one-word frames
# adds 16 more, past the 24 entries, and the room flag then refuses frames.

BACKLOG_FRAMES = 40    # five-dword frames per stream; a multiple of four ends on a whole packet
FILL_FRAMES = 60       # one-word frames after the backlog


def end_queue_fill(case, port, cycle):
    """Five-dword frames on both streams, packets alternating, bring eight words every seven
    cycles until the writer queue is full. One-word frames on one stream then follow, one a
    cycle, so every queued word is a frame of its own. Returns the cycle after the last packet."""
    lists = []
    for stream in lane_streams(port):
        items = []
        for _ in range(BACKLOG_FRAMES):
            items += frame_items(case.frame(stream, 5))
        lists.append((stream, to_packets(items)))
    for index in range(2 * len(lists[0][1])):
        stream, packets = lists[index % 2]
        kind, dwords, _ = packets[index // 2]
        case.put(port, cycle, kind, stream, dwords)
        cycle += 1
    stream = lane_streams(port)[0]
    for _ in range(FILL_FRAMES):
        body = [random_dword(case.rng) for _ in range(2)]
        cycle = case.send(port, stream, prims(SOF) + data(body) + prims(EOF), cycle)
    return cycle


def run_end_queue_fill():
    case = Case("end_queue_fill", 25)
    case.ready(0, range(PORTS), READY_HIGH)

    # Each port in turn, so that its writer is granted a word every cycle. The frames are far
    # outside the lossless load and may be refused or cut, but what is stored must match, and
    # every chunk must come back.
    start = 200
    cycle = start
    for port in range(PORTS):
        cycle = end_queue_fill(case, port, cycle) + 150
    case.loose.append((start, cycle))
    case.build(cycle + 200)
    return case



# END QUEUE ENTRIES
# The queue is full only while the write pointer stands on the read pointer, and the entry there
# then holds a waiting frame. A fill from an empty queue reaches that state at a fixed number of
# entries from its start, so frames stored before the fill choose the entry. After each core
# reset the queue starts at entry 0, and round r stores r frames ahead of each port's fill. Whatever
# that number of entries is, the 24 rounds then bring the full queue onto every entry of every
# port, as long as the frames ahead do not change it.

AFTER_FILL = 2           # frames that each port must store again once its queue has drained


def run_end_queue_entries():
    case = Case("end_queue_entries", 43)
    case.ready(0, range(PORTS), READY_HIGH)
    case.set_timeout(30, 0xFFFF)
    cycle = 200
    for ahead in range(END_ENTRIES):
        if ahead:
            cycle = case.core_reset(cycle + 400, 10) + 50
        for port in range(PORTS):
            stream = lane_streams(port)[0]
            cursor = Cursor(case, port, cycle)
            for _ in range(ahead):
                cursor.send(stream, frame_items(case.frame(stream, FRAME_MIN)), gap=1)
            start = cursor.cycle + 40
            end = end_queue_fill(case, port, start) + 150
            case.loose.append((start, end))
            cursor = Cursor(case, port, end)
            for _ in range(AFTER_FILL):
                cursor.send(stream, frame_items(case.frame(stream, FRAME_MIN)), gap=1)
            cycle = cursor.cycle + 40
    case.build(cycle + 400)
    return case


# STRAY EOFS
# An EOF after another marker of its packet, with no frame open, is counted in the marker walk of
# stage 1. An EOF that leads its packet is counted in stage 2 from the stream state instead, so
# every pattern below puts at least one stray EOF behind an earlier marker.

STRAY_ROUNDS = 6       # pattern rounds per port


def stray_eofs(case, port, cycle):
    """Stray EOFs on both streams of a port, alone, after a frame end and between two frames.
    Returns the cycle after the last packet and the STRAY count that the port must reach."""
    s, t = lane_streams(port)
    cursor = Cursor(case, port, cycle)
    stray = 0
    for index in range(STRAY_ROUNDS):
        gap = index % 3
        cursor.send(t, prims(RRDY, RRDY, RRDY, RRDY), gap=gap)

        # no frame open
        cursor.send(s, prims(EOF, EOF, ALIGN, ALIGN))
        cursor.send(s, prims(EOF, EOF, EOF, EOF), gap=gap)
        cursor.send(s, prims(EOF) + data([random_dword(case.rng)]) + prims(EOF, ALIGN))
        cursor.send(t, prims(RRDY, EOF, RRDY, EOF), gap=gap)
        stray += 2 + 4 + 3 + 2

        # between two frames in one packet, the first ending on dword 1
        first = case.frame(s, 8 + 4 * index)
        second = case.frame(s, 10)
        cursor.send(s, frame_items(first) + prims(EOF) + frame_items(second))
        cursor.send(t, prims(ACK, ACK), gap=gap)
        stray += 1

        # behind the EOF of a partner frame, twice in one packet
        partner = case.frame(t, 12)
        cursor.send(s, prims(RRDY))
        cursor.send(t, frame_items(partner) + prims(EOF, EOF))
        cursor.send(s, prims(ACK), gap=2 + gap)
        stray += 2
    return cursor.cycle, stray


def run_stray_eof_ports():
    case = Case("stray_eof_ports", 26)
    case.ready(0, range(PORTS), READY_HIGH)

    # Every port at once, each a few cycles after the one before, so that stray EOFs land on
    # busy and idle cycles of the other ports.
    expected = {}
    last = 0
    for port in range(PORTS):
        cycle, expected[port] = stray_eofs(case, port, 200 + 3 * port)
        last = max(last, cycle)
    case.build(last + 400)
    for port in range(PORTS):
        counted = case.model.counters[port][STRAY]
        if counted != expected[port]:
            raise ValueError(f"{case.name}: port {port} counts {counted} stray, not {expected[port]}")
    return case


# ONE PORT, WHOLE BUFFER
# A port whose own map is empty borrows from the others until it holds every chunk, including
# those that idle ports held ahead of need.

WHOLE_BUFFER = 128     # one-chunk frames, one for every chunk of the buffer


def fill_port(case, port, frames, cycle):
    """One-chunk frames (128 dwords) on both streams of a port, packets alternating, back to back.
    Returns the cycle after the last packet."""
    lists = []
    for stream, count in zip(lane_streams(port), (frames - frames // 2, frames // 2)):
        items = []
        for _ in range(count):
            items += frame_items(case.frame(stream, 128))
        lists.append(to_packets(items))
    for index in range(max(len(packets) for packets in lists)):
        for stream, packets in zip(lane_streams(port), lists):
            if index < len(packets):
                kind, dwords, _ = packets[index]
                case.put(port, cycle, kind, stream, dwords)
                cycle += 1
    return cycle


def run_one_port_buffer():
    case = Case("one_port_buffer", 27)
    case.ready(0, range(PORTS), READY_HIGH)
    case.set_timeout(40, 0xFFFF)

    # Port 0 alone with its drain stopped, while the other ports hold their chunks ahead of need.
    case.ready(0, [0], READY_LOW)
    end = fill_port(case, 0, WHOLE_BUFFER, 100)
    case.read(end + 200, REG_STATUS, 0, 0x1FF)
    case.ready(end + 300, [0], READY_HIGH)
    case.build(end + 1500)
    return case


BORROWED_FRAMES = 38   # one-chunk frames of each of ports 1 to 3, six more than a map holds


def run_one_port_borrowed():
    case = Case("one_port_borrowed", 28)
    case.ready(0, range(PORTS), READY_HIGH)
    case.set_timeout(40, 0xFFFF)

    # Ports 1 to 3 use up their own maps and borrow from map 0 with their drains stopped, then
    # drain and go idle still holding chunks ahead, some of them borrowed.
    case.ready(0, [1, 2, 3], READY_LOW)
    end = 0
    for port in (1, 2, 3):
        end = max(end, fill_port(case, port, BORROWED_FRAMES, 100 + port))
    case.read(end + 200, REG_STATUS, WHOLE_BUFFER - 3 * BORROWED_FRAMES, 0x1FF)
    case.ready(end + 300, [1, 2, 3], READY_HIGH)

    # Port 0 then fills the whole buffer with its drain stopped.
    start = end + 1500
    case.ready(start, [0], READY_LOW)
    end = fill_port(case, 0, WHOLE_BUFFER, start)
    case.read(end + 200, REG_STATUS, 0, 0x1FF)
    case.ready(end + 300, [0], READY_HIGH)
    case.build(end + 1500)
    return case



# HANDOVER RACE
# Port 2 empties every map with its drain stopped, while the idle ports 0, 1 and 3 hold two chunks
# each, and then borrows two of them. Port 3 opens a frame of its own from two cycles before to
# one cycle after the first packet of port 2's last frame before it borrows, so that port 3's take
# falls in the cycles in which port 2 starts to borrow. Every record must be exact.

RACE_FRAMES = 124        # two past RACE_ASKING, so that port 2 borrows two chunks
RACE_ASKING = 122        # port 2's last frame before it borrows
RACE_DELAYS = (-2, -1, 0, 1)   # cycles from that frame's first packet to port 3's


def handover_race(case, cycle, delay):
    """Port 2 sends RACE_FRAMES one-chunk frames, and port 3 one frame delay cycles after the
    first packet of port 2's frame RACE_ASKING, both drains stopped until the last has ended.
    Returns the cycle after the last beat can have drained."""
    case.ready(cycle - 10, [2, 3], READY_LOW)
    busy = lane_streams(2)[0]
    lender = lane_streams(3)[0]
    cursor = Cursor(case, 2, cycle)
    for index in range(1, RACE_FRAMES + 1):
        if index == RACE_ASKING:
            case.send(3, lender, frame_items(case.frame(lender, FRAME_MIN)), cursor.cycle + delay)
        cursor.send(busy, frame_items(case.frame(busy, FRAME_MIN)), gap=1)
    case.ready(cursor.cycle + 100, [2, 3], READY_HIGH)
    return cursor.cycle + 100 + 4 * RACE_FRAMES


def run_pool_handover_race():
    case = Case("pool_handover_race", 42)
    case.ready(0, range(PORTS), READY_HIGH)
    case.set_timeout(30, 0xFFFF)
    cycle = 200
    for delay in RACE_DELAYS:
        cycle = handover_race(case, cycle, delay) + 100
    case.build(cycle)
    return case


# FOUR PORTS, WHOLE BUFFER
# Every port sends a quarter of the buffer at once with its drain stopped, which uses exactly the
# 128 chunks, and STATUS then reads 0. Ports that take their chunks in one cycle all need one at
# once and hand nothing over, so after a first trial with the ports aligned, each later trial puts
# one port two cycles behind the others. Chunks then move between ports once every map is empty,
# and a port that gives one up must still reach a chunk for its last frame. Each trial starts from
# a core reset. A hand-over can give a port's last frame a chunk of another map, so the own-map
# check is left out.

SHARE_FRAMES = 32      # one-chunk frames per port, a quarter of the buffer
LATE_CYCLES = 2        # start of the late port after the others
BEAT_CYCLES = 2        # drain allowance per beat, for four drains meeting on banks


def fill_stream(case, port, frames, cycle):
    """One-chunk frames (128 dwords) back to back on stream 0 of a port, each SOF in the packet of
    the EOF before it. Returns the cycle after the last packet."""
    stream = lane_streams(port)[0]
    items = []
    for _ in range(frames):
        items += frame_items(case.frame(stream, 128))
    return case.send(port, stream, items, cycle)


def drained(cycle, frames):
    """A cycle by which a drain that rises at cycle has sent the given number of one-chunk
    frames."""
    return cycle + BEAT_CYCLES * frames * 128 // 4 + 200


def four_port_fill(case, cycle, late=None):
    """Every port sends SHARE_FRAMES frames from cycle, port late LATE_CYCLES after the others, with
    the drains stopped until the buffer is full. Returns a cycle at which every chunk is free
    again."""
    case.ready(cycle - 10, range(PORTS), READY_LOW)
    end = 0
    for port in range(PORTS):
        start = cycle + (LATE_CYCLES if port == late else 0)
        end = max(end, fill_stream(case, port, SHARE_FRAMES, start))
    case.read(end + 200, REG_STATUS, 0, 0x1FF)
    for port in range(PORTS):
        case.check_counters(end + 200, port, (FRAMES, DROPPED_FRAME, POOL_EMPTY))
    case.ready(end + 300, range(PORTS), READY_HIGH)
    done = drained(end + 300, SHARE_FRAMES)
    case.read(done, REG_STATUS, FREE_CHUNKS, 0x1FF)
    return done + 100


def run_pool_four_ports_fill():
    case = Case("pool_four_ports_fill", 44)
    case.own_map = False
    case.set_timeout(40, 0xFFFF)
    cycle = four_port_fill(case, 100)
    for late in range(PORTS):
        cycle = case.core_reset(cycle, 20) + 100
        cycle = four_port_fill(case, cycle, late)
    case.build(cycle)
    return case


# ONE PORT AFTER A SHARED FILL
# Port 0 first borrows eight chunks from the other maps and drains them, so that the maps' search
# points and the chunks held ahead no longer follow the reset order. In the four-port fill that
# follows, port 0 starts two cycles behind the others, so it can give up its only chunk near the
# end and must then reach one for its last frame. Once everything has drained, port 0 alone fills
# the whole buffer, and at its end it has to take over the chunks that the idle ports hold ahead.

SKEW_FRAMES = 40       # one-chunk frames of port 0 alone before the shared fill, eight borrowed


def run_pool_one_port_after_fill():
    case = Case("pool_one_port_after_fill", 45)
    case.own_map = False
    case.set_timeout(40, 0xFFFF)
    case.ready(0, range(PORTS), READY_HIGH)

    # port 0 borrows, then drains
    case.ready(90, [0], READY_LOW)
    end = fill_stream(case, 0, SKEW_FRAMES, 100)
    case.read(end + 200, REG_STATUS, FREE_CHUNKS - SKEW_FRAMES, 0x1FF)
    case.ready(end + 300, [0], READY_HIGH)
    cycle = drained(end + 300, SKEW_FRAMES)
    case.read(cycle, REG_STATUS, FREE_CHUNKS, 0x1FF)

    # shared fill, port 0 behind
    cycle = four_port_fill(case, cycle + 100, late=0)

    # port 0 alone
    case.ready(cycle - 10, [0], READY_LOW)
    end = fill_stream(case, 0, WHOLE_BUFFER, cycle)
    case.read(end + 200, REG_STATUS, 0, 0x1FF)
    case.check_counters(end + 200, 0, (FRAMES, DROPPED_FRAME, POOL_EMPTY))
    case.ready(end + 300, [0], READY_HIGH)
    case.build(end + 1500)
    return case


# RANDOM FILLS
# Each trial starts from a core reset with every drain stopped, and draws the ports that take
# part, their start offsets, and frames of random length, stream and spacing. A trial needs at
# most the 128 chunks of the buffer in all, so every frame must be stored, whichever ports hold the
# last free chunks and whether they are busy or idle. Trials alternate between exactly 128 chunks
# and 120 to 127. In about half of them the two streams of a port send side by side.

FILL_TRIALS = 10
FILL_START_MOST = 6      # start offset of a port after the trial's first cycle
FILL_GAP_MOST = 20       # idle cycles after a frame on its stream


def chunks_of(length):
    return -(-length // CHUNK_DWORDS)


def fill_length(rng, most_chunks):
    """A frame length of at most most_chunks chunks, often just past one or two chunk boundaries."""
    while True:
        draw = rng.random()
        if draw < 0.35:
            length = rng.randint(120, 140)
        elif draw < 0.6:
            length = rng.randint(250, 263)
        else:
            length = rng.randint(SSP_MIN_DWORDS, FRAME_MAX)
        if chunks_of(length) <= most_chunks:
            return length


def fill_lines(case, port, lines, cycle):
    """Sends each line of (stream, length, gap) frames in order, the lines side by side with their
    packets mixed at random where more than one is ready. Returns the cycle after the last
    packet."""
    rng = case.rng
    lines = [deque(line) for line in lines if line]
    packets = [deque() for _ in lines]
    gaps = [0] * len(lines)
    ready = [cycle] * len(lines)
    while any(lines) or any(packets):
        waiting = [index for index in range(len(lines))
                   if (lines[index] or packets[index]) and ready[index] <= cycle]
        if waiting:
            index = rng.choice(waiting)
            if not packets[index]:
                stream, length, gaps[index] = lines[index].popleft()
                items = frame_items(case.frame(stream, length))
                packets[index].extend((kind, dwords, stream)
                                      for kind, dwords, _ in to_packets(items))
            kind, dwords, stream = packets[index].popleft()
            case.put(port, cycle, kind, stream, dwords)
            if not packets[index]:
                ready[index] = cycle + 1 + gaps[index]
        cycle += 1
    return cycle


def random_fill(case, cycle, chunks):
    """One trial of frames that need the given number of chunks in all, from cycle with the drains
    stopped until every frame has ended. Returns a cycle at which every chunk is free again."""
    rng = case.rng
    ports = sorted(rng.sample(range(PORTS), rng.randint(1, PORTS)))
    side_by_side = rng.random() < 0.5
    lines = {port: ([], []) for port in ports}
    beats = dict.fromkeys(ports, 0)
    used = 0
    while used < chunks:
        port = rng.choice(ports)
        length = fill_length(rng, chunks - used)
        which = rng.randrange(2)
        line = lines[port][which if side_by_side else 0]
        line.append((lane_streams(port)[which], length, rng.randint(0, FILL_GAP_MOST)))
        used += chunks_of(length)
        beats[port] += (length + 3) // 4

    case.ready(cycle - 10, range(PORTS), READY_LOW)
    end = 0
    for port in ports:
        end = max(end, fill_lines(case, port, lines[port], cycle + rng.randint(0, FILL_START_MOST)))
    case.read(end + 200, REG_STATUS, FREE_CHUNKS - chunks, 0x1FF)
    for port in range(PORTS):
        case.check_counters(end + 200, port, (FRAMES, DROPPED_FRAME, POOL_EMPTY))

    case.ready(end + 300, range(PORTS), READY_HIGH)
    done = end + 300 + BEAT_CYCLES * max(beats.values()) + 200
    case.read(done, REG_STATUS, FREE_CHUNKS, 0x1FF)
    return done + 100


def random_fill_trials(case, cycle):
    """FILL_TRIALS random fills from the case's generator, each after a core reset but the first.
    Returns the cycle after the last trial."""
    for trial in range(FILL_TRIALS):
        if trial:
            cycle = case.core_reset(cycle, 20) + 100
        chunks = WHOLE_BUFFER if trial % 2 == 0 else case.rng.randint(120, WHOLE_BUFFER - 1)
        cycle = random_fill(case, cycle, chunks)
    return cycle


# LAST FREE CHUNKS
# Each trial starts from a core reset with every drain stopped. A fill of one-chunk frames of
# random length on random streams, a quarter on each port, leaves two to four chunks free, held
# ahead by whichever ports the fill left them with once every map is empty. The ports start the
# fill together in half of the trials and at random offsets in the others. Frames that need
# exactly the free chunks follow. In even trials one port opens one-chunk frames on its two
# streams zero to three cycles apart, the two interleaved at random, and up to two other ports
# each open one. In odd trials one port opens a frame on one stream within four cycles of its
# frame of 200 dwords on the other crossing its chunk boundary, with one more frame on another
# port when four chunks are free. Every frame must be stored and STATUS must then read 0.

LAST_TRIALS = 48
LAST_APART_MOST = 3     # cycles between the openings of the two streams' frames
LAST_CROSS_MOST = 4     # cycles between the boundary crossing and the other stream's opening
LAST_LONG = 200         # dwords of the frame that crosses its chunk boundary


def send_lines(case, port, lines):
    """Sends lines of (stream, length, first cycle) frames on a port, one packet a cycle, the
    packets mixed at random where more than one line is ready. Returns the cycle after the last
    packet."""
    rng = case.rng
    queues = [[first, deque(frame_packets(case, stream, length)), stream]
              for stream, length, first in lines]
    cycle = min(first for first, _, _ in queues)
    while any(packets for _, packets, _ in queues):
        ready = [queue for queue in queues if queue[1] and queue[0] <= cycle]
        if ready:
            queue = rng.choice(ready)
            kind, dwords = queue[1].popleft()
            case.put(port, cycle, kind, queue[2], dwords)
        cycle += 1
    return cycle


def last_chunks_trial(case, cycle, crossing, in_step):
    """One trial from cycle, with the drains stopped until every frame has ended. Returns a cycle
    at which every chunk is free again."""
    rng = case.rng
    free = rng.randint(3, 4) if crossing else rng.randint(2, 4)
    frames = [[] for _ in range(PORTS)]
    for index in range(WHOLE_BUFFER - free):
        port = index % PORTS
        frames[port].append((rng.choice(lane_streams(port)), rng.randint(SSP_MIN_DWORDS, CHUNK_DWORDS),
                             rng.randint(0, 2)))

    case.ready(cycle - 10, range(PORTS), READY_LOW)
    end = 0
    for port in range(PORTS):
        if frames[port]:
            start = cycle if in_step else cycle + rng.randint(0, FILL_START_MOST)
            end = max(end, fill_lines(case, port, [frames[port]], start))
    case.read(end + 30, REG_STATUS, free, 0x1FF)

    edge = end + 60
    ports = list(range(PORTS))
    rng.shuffle(ports)
    pair, others = ports[0], ports[1:]
    first, second = lane_streams(pair)
    if rng.randrange(2):
        first, second = second, first
    if crossing:
        lines = [(first, LAST_LONG, edge),
                 (second, rng.randint(SSP_MIN_DWORDS, CHUNK_DWORDS),
                  edge + CHUNK_DWORDS // 4 + rng.randint(-LAST_CROSS_MOST, LAST_CROSS_MOST))]
        singles = free - 3
    else:
        lines = [(first, rng.randint(SSP_MIN_DWORDS, CHUNK_DWORDS), edge),
                 (second, rng.randint(SSP_MIN_DWORDS, CHUNK_DWORDS), edge + rng.randint(0, LAST_APART_MOST))]
        singles = free - 2
    last = send_lines(case, pair, lines)
    for port in others[:singles]:
        stream = rng.choice(lane_streams(port))
        last = max(last, send_lines(case, port, [(stream, rng.randint(SSP_MIN_DWORDS, CHUNK_DWORDS),
                                                  edge + rng.randint(0, LAST_APART_MOST))]))

    case.read(last + 200, REG_STATUS, 0, 0x1FF)
    for port in range(PORTS):
        case.check_counters(last + 200, port, (FRAMES, DROPPED_FRAME, POOL_EMPTY))
    case.ready(last + 300, range(PORTS), READY_HIGH)
    done = drained(last + 300, max(len(frame_list) for frame_list in frames) + 2)
    case.read(done, REG_STATUS, FREE_CHUNKS, 0x1FF)
    return done + 100


def run_pool_random_fill():
    case = Case("pool_random_fill", 46)
    case.own_map = False
    case.set_timeout(40, 0xFFFF)
    cycle = random_fill_trials(case, 100)
    for trial in range(LAST_TRIALS):
        cycle = case.core_reset(cycle, 20) + 100
        cycle = last_chunks_trial(case, cycle, crossing=trial % 2 == 1, in_step=trial % 4 < 2)
    case.build(cycle)
    return case


# RANDOM FILL DRAWS
# The random fills drawn from seeds 2 and 6, which each lost one frame under an earlier hand-over
# rule: a busy port kept an only chunk that it no longer needed, and a busy port took an idle port's
# only chunk as a second one just as that port's frame opened. The second draw starts after a core
# reset, with the generator seeded afresh, so both draws are the first ten trials of
# pool_random_fill with the seed changed.

def run_pool_random_draws():
    case = Case("pool_random_draws", 2)
    case.own_map = False
    case.set_timeout(40, 0xFFFF)
    cycle = random_fill_trials(case, 100)
    cycle = case.core_reset(cycle, 20) + 100
    case.rng = random.Random(6)
    cycle = random_fill_trials(case, cycle)
    case.build(cycle)
    return case


# TWO STREAMS AT THE LAST CHUNKS
# Every port stores 31 one-chunk frames in step with its drain stopped, each SOF in the first slot
# of its packet, which leaves four chunks free and held ahead once every map is empty. Then three
# ports open one-chunk frames at the same edge, and one of them opens a second on its other stream
# a cycle later, the two interleaved a packet a cycle. The four frames need exactly the four free
# chunks, so every one must be stored and STATUS must read 0.

LAST_FILL_FRAMES = 31


def frame_packets(case, stream, length):
    return [(kind, dwords) for kind, dwords, _ in to_packets(frame_items(case.frame(stream, length)))]


def run_pool_two_streams():
    case = Case("pool_two_streams", 47)
    case.own_map = False
    case.set_timeout(40, 0xFFFF)
    case.ready(90, range(PORTS), READY_LOW)

    end = 0
    for port in range(PORTS):
        cycle = 100
        stream = lane_streams(port)[0]
        for _ in range(LAST_FILL_FRAMES):
            for kind, dwords in frame_packets(case, stream, 128):
                case.put(port, cycle, kind, stream, dwords)
                cycle += 1
        end = max(end, cycle)
    case.read(end + 30, REG_STATUS, FREE_CHUNKS - PORTS * LAST_FILL_FRAMES, 0x1FF)

    edge = end + 60
    last = edge
    for port in (1, 2, 3):
        stream = lane_streams(port)[0]
        step = 2 if port == 2 else 1
        cycle = edge
        for kind, dwords in frame_packets(case, stream, 128):
            case.put(port, cycle, kind, stream, dwords)
            cycle += step
        last = max(last, cycle)
    stream = lane_streams(2)[1]
    cycle = edge + 1
    for kind, dwords in frame_packets(case, stream, 128):
        case.put(2, cycle, kind, stream, dwords)
        cycle += 2
    last = max(last, cycle)

    case.read(last + 200, REG_STATUS, 0, 0x1FF)
    for port in range(PORTS):
        case.check_counters(last + 200, port, (FRAMES, DROPPED_FRAME, POOL_EMPTY))
    case.ready(last + 300, range(PORTS), READY_HIGH)
    done = drained(last + 300, LAST_FILL_FRAMES + 2)
    case.read(done, REG_STATUS, FREE_CHUNKS, 0x1FF)
    case.build(done + 100)
    return case


# INVALID IDS
# A reserved-type packet counts as INVALID_TYPE whatever its stream ID, IDLE packets count nothing,
# and only DATA and CONTROL packets are checked for their stream ID.

def marker_dwords(rng):
    """Payload with frame and tracker primitives, which a dropped packet must not act on."""
    codes = [SOF, EOF, ACK, NAK, RRDY, CLOSE]
    return [primitive(rng.choice(codes)) if rng.randrange(2) else random_dword(rng)
            for _ in range(4)]


def invalid_ids(case, port, cycle):
    """Every packet type with every stream ID on one port, then the same types inside open frames.
    Returns the cycle after the last packet and the counts that the port must reach."""
    s, t = lane_streams(port)
    rng = case.rng
    cursor = Cursor(case, port, cycle)
    counts = {"stream": 0, "type": 0}

    # reserved type on another port's lane 0, then on lane 1 of this port
    cursor.raw(TYPE_RESERVED, ((port + 1) % PORTS) * 8, marker_dwords(rng))
    cursor.raw(TYPE_RESERVED, port * 8 + 2, marker_dwords(rng), gap=3)
    counts["type"] += 2

    # reserved and IDLE with every stream ID, DATA and CONTROL with every invalid one
    for stream in range(32):
        cursor.raw(TYPE_RESERVED, stream, marker_dwords(rng))
        cursor.raw(TYPE_IDLE, stream, marker_dwords(rng), gap=stream % 2)
        counts["type"] += 1
    for stream in invalid_streams(port) + [(port + 2) % PORTS * 8 + 1, (port + 3) % PORTS * 8 + 7]:
        cursor.raw(TYPE_DATA, stream, [random_dword(rng) for _ in range(4)])
        cursor.raw(TYPE_CONTROL, stream, marker_dwords(rng), gap=1)
        counts["stream"] += 2
    cursor.wait(10)

    # dropped packets of every kind between the packets of open frames on both directions
    cursor.send(t, prims(RRDY, RRDY))
    cursor.send(s, prims(RRDY, RRDY))
    for stream in (s, t):
        dwords = case.frame(stream, 24)
        cursor.send(stream, prims(SOF) + data(dwords[:7]))
        cursor.raw(TYPE_RESERVED, stream ^ 8, [primitive(EOF)] + [random_dword(rng) for _ in range(3)])
        cursor.raw(TYPE_RESERVED, stream, [primitive(EOF), primitive(SOF), primitive(EOF),
                                           primitive(ACK)])
        cursor.send(stream, data(dwords[7:15]))
        cursor.raw(TYPE_IDLE, stream ^ 4, [primitive(EOF)] + [random_dword(rng) for _ in range(3)])
        cursor.raw(TYPE_CONTROL, stream ^ 2, [primitive(EOF), primitive(SOF), random_dword(rng),
                                              primitive(EOF)])
        cursor.raw(TYPE_DATA, stream ^ 8, [random_dword(rng) for _ in range(4)])
        cursor.send(stream, data(dwords[15:]) + prims(EOF), gap=2)
        counts["type"] += 2
        counts["stream"] += 2
    cursor.send(t, prims(ACK), gap=2)
    cursor.send(s, prims(ACK), gap=2)
    return cursor.cycle, counts


def run_invalid_ids():
    case = Case("invalid_ids", 27)
    case.ready(0, range(PORTS), READY_HIGH)
    expected = {}
    last = 0
    for port in range(PORTS):
        cycle, expected[port] = invalid_ids(case, port, 200 + 5 * port)
        last = max(last, cycle)
    case.build(last + 300)
    for port in range(PORTS):
        counters = case.model.counters[port]
        counted = {"stream": counters[INVALID_STREAM], "type": counters[INVALID_TYPE]}
        if counted != expected[port] or counters[STRAY] != 0:
            raise ValueError(f"{case.name}: port {port} counts {counted} and {counters[STRAY]} stray,"
                             f" not {expected[port]} and none")
    return case


# ONE-EDGE CORE RESETS
# With rst_n low across a single clk edge the core is in reset for one cycle, while the packets
# of the cycles just before are still in the pipeline stages. Moving the reset across a fixed packet
# sequence, one edge further each round, finds every stage and every unit loaded at some reset.

PULSE_SWEEP = range(-2, 46)   # reset edges from the start of the sequence
PULSE_READ_CYCLES = 12        # allowance for each register read of a check
PULSE_DRAIN = 200             # from the last packet of a round to its checks


def pulse_sequence(case, port, cycle):
    """Credit, a frame of 80 dwords, answers, a NAK and its retransmission on each direction, and a
    CLOSE, on every cycle on ports 0 and 2 and every second cycle on ports 1 and 3. Returns the
    cycle after the last packet."""
    s, t = lane_streams(port)
    step = 1 + port % 2
    long_frame = case.frame(s, 80)
    partner_frame = case.frame(t, 10)
    short_frame = case.frame(s, 12)
    parts = [
        (t, prims(RRDY, RRDY, RRDY)),
        (s, prims(RRDY, RRDY)),
        (s, frame_items(long_frame)),
        (t, prims(ACK)),
        (t, frame_items(partner_frame)),
        (s, prims(NAK)),
        (t, frame_items(retransmission(case.rng, partner_frame))),
        (s, prims(ACK)),
        (s, frame_items(short_frame)),
        (t, prims(NAK)),
        (s, frame_items(retransmission(case.rng, short_frame))),
        (t, prims(ACK, ACK)),
        (s, prims(CLOSE)),
    ]
    for stream, items in parts:
        cycle = case.send(port, stream, items, cycle, step)
    return cycle


def pulse_probe(case, port, cycle):
    """A frame on each direction with credit and an answer. Returns the cycle after the last packet."""
    s, t = lane_streams(port)
    cursor = Cursor(case, port, cycle)
    cursor.send(t, prims(RRDY))
    cursor.send(s, prims(RRDY), gap=2)
    cursor.send(s, frame_items(case.frame(s, 10)), gap=2)
    cursor.send(t, frame_items(case.frame(t, 9)), gap=2)
    cursor.send(t, prims(ACK))
    cursor.send(s, prims(ACK))
    return cursor.cycle


def pulse_checks(case, cycle, port):
    """Every counter of one port, STRAY of the others and STATUS, read while no packet arrives.
    Returns the cycle after the reads."""
    case.check_counters(cycle, port)
    reads = COUNTERS
    for other in range(PORTS):
        if other != port:
            case.check_counters(cycle, other, [STRAY])
            reads += 1
    case.read(cycle, REG_STATUS, FREE_CHUNKS, 0x1FF)
    return cycle + (reads + 1) * PULSE_READ_CYCLES


def pulse_in_traffic(case, fall, seed):
    """Random traffic on every port across a one-edge reset at fall, with a long frame of every port
    draining at the reset. Returns the cycle after the last packet."""
    case.core_reset(fall, 1)
    mix_all(case, fall - 560, fall - 340, 0.6, 10, 100, deadline=fall - 110, seed=seed)
    case.must_cut += long_frames(case, fall - 40, range(PORTS), 0)
    mixers = [Mixer(case, port, seed * 100 + 50 + port) for port in range(PORTS)]
    for mixer in mixers:
        mixer.invalid_percent = 3
        mixer.run(fall - 30, fall + 60, 0.7, mixed_lengths(mixer.rng, 10, 40))
    return max(mixer.drain(fall + 60) for mixer in mixers)


def run_reset_pulse():
    case = Case("reset_pulse", 28)
    case.ready(0, range(PORTS), READY_HIGH)
    cycle = 100
    check_port = 0

    # one-edge resets in random traffic, each with a frame draining on every port
    for round_index in range(4):
        end = pulse_in_traffic(case, cycle + 600, 2800 + round_index)
        cycle = pulse_checks(case, end + PULSE_DRAIN, check_port)
        check_port = (check_port + 1) % PORTS

    # the same packet sequence on every round, with its reset one edge later each time
    for offset in PULSE_SWEEP:
        start = cycle + 10
        case.core_reset(start + offset, 1)
        end = max(pulse_sequence(case, port, start) for port in range(PORTS))
        end = max(pulse_probe(case, port, end + 4) for port in range(PORTS))
        cycle = pulse_checks(case, end + PULSE_DRAIN, check_port)
        check_port = (check_port + 1) % PORTS

    # random drain ready across one more reset
    case.ready(cycle, range(PORTS), READY_RANDOM, 60)
    end = pulse_in_traffic(case, cycle + 600, 2900)
    case.ready(end, range(PORTS), READY_HIGH)
    cycle = pulse_checks(case, end + PULSE_DRAIN, check_port)
    case.build(cycle + 100)
    return case


CASCADE_TIMEOUT = 30


def cascade_frames(case, port, stream, count, start, credit=None):
    """count frames of 8 dwords on stream, with their credit first."""
    cursor = Cursor(case, port, start)
    for _ in range(((credit or count) + 3) // 4):
        cursor.send(stream ^ 1, prims(*[RRDY] * 4))
    frames = [case.frame(stream, 8) for _ in range(count)]
    for dwords in frames:
        cursor.send(stream, frame_items(dwords))
    return frames


def cascade_retries(case, port, stream, frames, indices, start):
    """Sends the frames at indices again, with credit, then closes the connection."""
    cursor = Cursor(case, port, start)
    cursor.send(stream ^ 1, prims(*[RRDY] * 4), gap=2)
    for index in indices:
        cursor.send(stream, frame_items(retransmission(case.rng, frames[index])), gap=2)
    cursor.send(stream ^ 1, prims(CLOSE), gap=10)
    return cursor.cycle


def cascade_counts(case):
    """TIMEOUT, UNEXPECTED_ACK_NAK and NAK counts of each port for the packets placed so far."""
    model = case.new_model()
    packets = [sorted(p.values(), key=lambda packet: packet.cycle) for p in case.packets]
    model.run(packets, case.last_packet() + 1, case.resets, case.control, case.timeout, case.clears)
    return [(model.counters[port][TIMEOUT_COUNT], model.counters[port][UNEXPECTED_ACK_NAK],
             model.counters[port][NAK_COUNT]) for port in range(PORTS)]


def cascade_check(case, when, expected):
    """Reads the counts after a phase, and holds the model to the counts the rule gives."""
    counts = cascade_counts(case)
    for port in range(PORTS):
        if counts[port] != expected[port]:
            raise ValueError(f"{case.name}: port {port} counts {counts[port]} at cycle {when}, "
                             f"not {expected[port]}")
        for index, value in zip((TIMEOUT_COUNT, UNEXPECTED_ACK_NAK, NAK_COUNT), counts[port]):
            case.read(when, counter_address(port, index), value)


def run_timeout_cascade():
    case = Case("timeout_cascade", 27)
    case.ready(0, range(PORTS), READY_HIGH)
    case.set_timeout(30, CASCADE_TIMEOUT)
    case.hold_timebase(60)
    step = CASCADE_TIMEOUT + 1

    # Every frame of a phase takes the same stamp, and one step of the time base expires them all
    # at once. The tracker sees the step with the packets of cycle x, and the ports place different
    # responses and frame ends against the cascade that follows.

    # PHASE 1
    start = 100
    x = start + 60
    case.races += [(port * 4, start, x + 100) for port in range(PORTS)]
    ends = []

    # port 0: eight time out in turn and the late ACK finds nothing
    frames = cascade_frames(case, 0, 0, 8, start)
    case.send(0, 1, prims(ACK), x + 9)
    ends.append(cascade_retries(case, 0, 0, frames, (7, 5, 4, 6, 3), x + 30))

    # port 1: a NAK and an ACK between the timeouts
    frames = cascade_frames(case, 1, 8, 8, start)
    case.send(1, 9, prims(NAK), x + 2)
    case.send(1, 9, prims(ACK), x + 5)
    ends.append(cascade_retries(case, 1, 8, frames, (2, 7, 3, 6), x + 30))

    # port 2: a frame ends at x with the window full and is never stored, another ends fresh, and
    # an ACK in the cycle after the cascade matches the frame that was not stored
    frames = cascade_frames(case, 2, 16, 8, start, credit=12)
    late = [case.frame(16, 8), case.frame(16, 8)]
    case.send(2, 16, frame_items(late[0]), x - 2)
    case.send(2, 16, frame_items(late[1]), x + 2)
    case.send(2, 17, prims(ACK), x + 8)
    ends.append(cascade_retries(case, 2, 16, frames + late, (6, 7, 9), x + 30))

    # port 3: both directions expire at once, and each takes a response during its cascade
    cursor = Cursor(case, 3, start)
    cursor.send(24, prims(*[RRDY] * 4))
    cursor.send(25, prims(*[RRDY] * 4))
    down = [case.frame(24, 8) for _ in range(4)]
    up = [case.frame(25, 8) for _ in range(4)]
    for first, second in zip(down, up):
        cursor.send(24, frame_items(first))
        cursor.send(25, frame_items(second))
    case.send(3, 25, prims(ACK), x + 1)
    case.send(3, 24, prims(NAK), x + 2)
    cycle = cascade_retries(case, 3, 24, down, (3, 2), x + 30)
    ends.append(cascade_retries(case, 3, 25, up, (2, 3), cycle))
    case.hold_timebase(x + TRACKER_TIMEBASE_LEAD, step)
    cascade_check(case, max(ends) + 40, [(8, 1, 0), (6, 0, 1), (8, 0, 0), (6, 0, 1)])

    # PHASE 2
    start = max(ends) + 100
    x = start + 100
    case.races += [(port * 4, start, x + 100) for port in range(PORTS)]
    ends = []

    # port 0: an ACK in the first cycle of the cascade, two ACKs in one packet during it, a late NAK
    frames = cascade_frames(case, 0, 0, 8, start)
    case.send(0, 1, prims(ACK), x)
    case.send(0, 1, prims(ACK, ACK), x + 3)
    case.send(0, 1, prims(NAK), x + 6)
    ends.append(cascade_retries(case, 0, 0, frames, (0, 6, 1, 7), x + 30))

    # port 1: an ACK before the step, one in the cycle that would time out the last frame, one after
    frames = cascade_frames(case, 1, 8, 8, start)
    case.send(1, 9, prims(ACK), x - 1)
    case.send(1, 9, prims(ACK), x + 6)
    case.send(1, 9, prims(ACK), x + 7)
    ends.append(cascade_retries(case, 1, 8, frames, (6, 7, 5), x + 30))

    # port 2: frames end during the cascade, and a timed-out frame is sent again during it
    frames = cascade_frames(case, 2, 16, 8, start, credit=12)
    fresh = [case.frame(16, 8), case.frame(16, 8)]
    case.send(2, 16, frame_items(fresh[0]), x - 1)
    case.send(2, 16, frame_items(retransmission(case.rng, frames[3])), x + 3)
    case.send(2, 16, frame_items(fresh[1]), x + 6)
    ends.append(cascade_retries(case, 2, 16, frames, (4, 3, 5), x + 30))

    # port 3: both directions of eight time out together, then frames end in the entries they left
    cursor = Cursor(case, 3, start)
    for _ in range(2):
        cursor.send(24, prims(*[RRDY] * 4))
        cursor.send(25, prims(*[RRDY] * 4))
    down = [case.frame(24, 8) for _ in range(8)]
    up = [case.frame(25, 8) for _ in range(8)]
    for first, second in zip(down, up):
        cursor.send(24, frame_items(first))
        cursor.send(25, frame_items(second))
    case.send(3, 24, prims(*[RRDY] * 4), x - 10)
    case.send(3, 25, prims(*[RRDY] * 4), x - 9)
    case.send(3, 24, frame_items(case.frame(24, 8)), x + 5)
    case.send(3, 25, frame_items(case.frame(25, 8)), x + 8)
    cycle = cascade_retries(case, 3, 24, down, (7, 4), x + 30)
    ends.append(cascade_retries(case, 3, 25, up, (6, 5), cycle))
    case.hold_timebase(x + TRACKER_TIMEBASE_LEAD, step)
    cascade_check(case, max(ends) + 40, [(13, 2, 0), (12, 1, 1), (16, 0, 0), (22, 0, 1)])

    case.build(max(ends) + 300)
    return case


RUNS = {
    "workload": run_workload,
    "latency": run_latency,
    "reset_core": run_reset_core,
    "reset_control": run_reset_control,
    "reset_both": run_reset_both,
    "overflow": run_overflow,
    "hazards": run_hazards,
    "review": run_review,
    "errors": run_errors,
    "conflicts": run_conflicts,
    "aligned_bursts": run_aligned_bursts,
    "aligned_random": run_aligned_random,
    "aligned_runs": run_aligned_runs,
    "bank_pairs": run_bank_pairs,
    "end_queue_fill": run_end_queue_fill,
    "end_queue_entries": run_end_queue_entries,
    "stray_eof_ports": run_stray_eof_ports,
    "one_port_buffer": run_one_port_buffer,
    "one_port_borrowed": run_one_port_borrowed,
    "pool_handover_race": run_pool_handover_race,
    "pool_four_ports_fill": run_pool_four_ports_fill,
    "pool_one_port_after_fill": run_pool_one_port_after_fill,
    "pool_random_fill": run_pool_random_fill,
    "pool_random_draws": run_pool_random_draws,
    "pool_two_streams": run_pool_two_streams,
    "invalid_ids": run_invalid_ids,
    "reset_pulse": run_reset_pulse,
    "timeout_cascade": run_timeout_cascade,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    for name in arguments.runs or RUNS:
        case = RUNS[name]()
        print(case.write_files())


if __name__ == "__main__":
    main()
