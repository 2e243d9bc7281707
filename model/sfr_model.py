import bisect
from dataclasses import dataclass, field

# PACKETS AND PRIMITIVES
TYPE_IDLE = 0
TYPE_DATA = 1
TYPE_CONTROL = 2
TYPE_RESERVED = 3

PRIMITIVE_MARK = 0xBC
SOF = 0x01
EOF = 0x02
ACK = 0x03
NAK = 0x04
RRDY = 0x05
OPEN_ACCEPT = 0x06
CLOSE = 0x07
BREAK = 0x08
ALIGN = 0x40
CONNECTION_END = (OPEN_ACCEPT, CLOSE, BREAK)

PORTS = 4
MAX_FRAME_DWORDS = 384
CHUNK_DWORDS = 128
CHUNKS_PER_MAP = 32
SSP_MIN_DWORDS = 7

CRC_POLY = 0x04C11DB7
CRC_RESIDUE = 0xC704DD7B

WINDOW = 8
HISTORY_DEPTH = 4
CREDIT_MAX = 255
TIMEOUT_DEFAULT = 2000
CONTROL_DEFAULT = 0xF

# COUNTER INDICES
FRAMES = 0
CRC_ERROR = 1
TRUNCATED = 2
DROPPED_FRAME = 3
INVALID_STREAM = 4
INVALID_TYPE = 5
STRAY = 6
WRITER_OVERFLOW = 7
POOL_EMPTY = 8
UNEXPECTED_ACK_NAK = 9
NAK_COUNT = 10
TIMEOUT_COUNT = 11
WINDOW_OVERFLOW = 12
CREDIT_UNDERFLOW = 13
UNKNOWN_ORIGINAL = 14
RETRANSMISSION = 15
UNACKED_AT_CLOSE = 16
COUNTERS = 17

# RETRY KINDS
RETRY_NEW = 0
RETRY_NAKED = 1
RETRY_TIMED_OUT = 2
RETRY_UNKNOWN = 3

# Events of the tracker closer than this to a timeout of the same lane make
# the outcome depend on pipeline depth, so the model refuses such stimulus.
RACE_MARGIN = 24

# A register write or a control reset reaches the datapath at a cycle that
# the model only knows to this many cycles either way.
CONFIG_WINDOW = 60


class StimulusError(Exception):
    """Stimulus whose outcome the specification leaves to timing."""


def primitive(code):
    return (PRIMITIVE_MARK << 24) | (code << 16)


def crc32_update(crc, dword):
    for bit in range(31, -1, -1):
        feedback = ((crc >> 31) ^ (dword >> bit)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc32_dwords(dwords):
    crc = 0xFFFFFFFF
    for dword in dwords:
        crc = crc32_update(crc, dword)
    return crc


def frame_crc_dword(dwords):
    return crc32_dwords(dwords) ^ 0xFFFFFFFF


def frame_crc_ok(dwords):
    return crc32_dwords(dwords) == CRC_RESIDUE


def stream_valid(stream, port, lanes):
    return (stream >> 3) == port and ((stream >> 1) & 3) < lanes // 4


@dataclass
class Packet:
    cycle: int
    kind: int
    stream: int
    dwords: list


@dataclass
class ExpectedFrame:
    port: int
    stream: int
    timestamp: int
    dwords: list
    seen: int
    crc_error: bool
    truncated: bool
    short: bool
    status: int
    sof_cycle: int
    end_cycle: int
    epoch: int
    flags: set = field(default_factory=set)

    @property
    def length(self):
        return len(self.dwords)

    @property
    def record(self):
        value = (self.timestamp & 0xFFFFFFFF) << 32
        value |= (self.stream & 0x1F) << 27
        value |= (self.length & 0x1FF) << 11
        value |= int(self.crc_error) << 10
        value |= int(self.truncated) << 9
        value |= int(self.short) << 8
        value |= self.status & 0xFF
        return value

    @property
    def chunks(self):
        return (self.length + CHUNK_DWORDS - 1) // CHUNK_DWORDS


@dataclass
class StreamState:
    in_frame: bool = False
    dwords: list = field(default_factory=list)
    timestamp: int = 0
    sof_cycle: int = 0


@dataclass
class WindowEntry:
    tag: int
    stamp: int
    end_cycle: int


class Tracker:
    """Retry tracker of one port: windows, credit and history per stream."""

    def __init__(self, model, port):
        self.model = model
        self.port = port
        self.frames = {}
        self.responses = {}
        self.window = {}
        self.credit = {}
        self.history = {}
        for local in range(8):
            stream = port * 8 + local
            self.frames[stream] = 0
            self.responses[stream] = 0
            self.window[stream] = {}
            self.credit[stream] = 0
            self.history[stream] = []

    def count(self, index, amount=1):
        self.model.count(self.port, index, amount)

    def outstanding(self, stream):
        return (self.frames[stream] - self.responses[stream]) % 256

    def response(self, carrier, code, cycle):
        stream = carrier ^ 1
        self.model.touch_lane(stream, cycle)
        if self.outstanding(stream) == 0:
            self.count(UNEXPECTED_ACK_NAK)
            return
        number = self.responses[stream]
        entry = self.window[stream].pop(number, None)
        self.responses[stream] = (number + 1) % 256
        if code == NAK:
            self.count(NAK_COUNT)
            if entry is not None:
                self.remember(stream, entry.tag, RETRY_NAKED, number)

    def ready(self, carrier):
        stream = carrier ^ 1
        self.credit[stream] = min(self.credit[stream] + 1, CREDIT_MAX)

    def connection_end(self, carrier, cycle):
        for stream in (carrier & ~1, carrier | 1):
            self.model.touch_lane(stream, cycle)
            self.credit[stream] = 0
            self.count(UNACKED_AT_CLOSE, self.outstanding(stream))
            self.responses[stream] = self.frames[stream]
            self.window[stream].clear()

    def remember(self, stream, tag, kind, number):
        history = self.history[stream]
        history.append((tag, kind, number))
        if len(history) > HISTORY_DEPTH:
            history.pop(0)

    def frame_end(self, stream, tag, retransmit, cycle):
        self.model.touch_lane(stream, cycle)
        underflow = self.credit[stream] == 0
        if underflow:
            self.count(CREDIT_UNDERFLOW)
        else:
            self.credit[stream] -= 1

        number = self.frames[stream]
        overflow = self.outstanding(stream) >= WINDOW
        if overflow:
            self.count(WINDOW_OVERFLOW)
        else:
            stamp = self.model.tracker_timebase(cycle) & 0xFFFF
            self.window[stream][number] = WindowEntry(tag, stamp, cycle)
        self.frames[stream] = (number + 1) % 256

        retry = RETRY_NEW
        sequence = number & 0xF
        if retransmit:
            history = self.history[stream]
            hit = None
            for index in range(len(history) - 1, -1, -1):
                if history[index][0] == tag:
                    hit = index
                    break
            if hit is None:
                retry = RETRY_UNKNOWN
                self.count(UNKNOWN_ORIGINAL)
            else:
                _, kind, original = history.pop(hit)
                retry = kind
                sequence = original & 0xF
                self.count(RETRANSMISSION)
        return (retry << 6) | (int(overflow) << 5) | (int(underflow) << 4) | sequence

    def age_check(self, cycle, timeout):
        now = self.model.tracker_timebase(cycle) & 0xFFFF
        for stream in self.window:
            if self.outstanding(stream) == 0:
                continue
            number = self.responses[stream]
            entry = self.window[stream].get(number)
            if entry is None:
                continue
            age = (now - entry.stamp) % 65536
            if age > timeout:
                del self.window[stream][number]
                self.responses[stream] = (number + 1) % 256
                self.remember(stream, entry.tag, RETRY_TIMED_OUT, number)
                self.count(TIMEOUT_COUNT)
                self.model.timeout_seen(stream, cycle)

    def oldest_ages(self, cycle):
        now = self.model.tracker_timebase(cycle) & 0xFFFF
        ages = []
        for stream in self.window:
            for entry in self.window[stream].values():
                ages.append((now - entry.stamp) % 65536)
        return ages


class SfrModel:
    """Runs the ingress stimulus of all ports and collects what drains."""

    def __init__(self, lanes=16, timebase_base=0, timebase_changes=(), timebase_lead=0):
        self.lanes = lanes
        self.timebase_base = timebase_base
        self.timebase_lead = timebase_lead
        self.timebase_segments = self.segments(timebase_base, timebase_changes)
        self.epoch = 0
        self.frames = [[] for _ in range(PORTS)]
        self.timeouts = []
        self.lane_events = {}
        # (lane, first cycle, last cycle) where a case puts responses against a timeout on purpose
        self.intended_races = []
        self.reset_core_state()

    # STATE
    def reset_core_state(self):
        self.streams = {}
        for port in range(PORTS):
            for local in range(8):
                self.streams[port * 8 + local] = StreamState()
        self.trackers = [Tracker(self, port) for port in range(PORTS)]
        self.counters = [[0] * COUNTERS for _ in range(PORTS)]

    @staticmethod
    def segments(base, changes):
        """(first cycle, value, held) of each stretch of the time base.

        changes: (cycle, held, step). From that cycle on the time base advances by one a cycle
        unless held, and at that cycle it also moves on by step.
        """
        segments = [(0, base, False)]
        for cycle, held, step in sorted(changes):
            start, value, was_held = segments[-1]
            before = value + (0 if was_held else cycle - 1 - start)
            value = before + (0 if held else 1) + step
            segments.append((cycle, value & 0xFFFFFFFF, held))
        return segments

    def timebase(self, cycle):
        index = bisect.bisect_right(self.timebase_segments, (cycle, float("inf"))) - 1
        start, value, held = self.timebase_segments[index]
        return (value + (0 if held else cycle - start)) & 0xFFFFFFFF

    def tracker_timebase(self, cycle):
        """Time base of the window stamps and timeout checks for the packets of cycle."""
        return self.timebase(cycle + self.timebase_lead)

    def count(self, port, index, amount=1):
        self.counters[port][index] = (self.counters[port][index] + amount) & 0xFFFFFFFF

    def touch_lane(self, stream, cycle):
        self.lane_events.setdefault(stream, []).append(cycle)

    def timeout_seen(self, stream, cycle):
        self.timeouts.append((stream, cycle))

    # FRAME END
    def end_frame(self, port, stream, state, aborted, cycle, ends):
        dwords = state.dwords
        state.in_frame = False
        state.dwords = []
        seen = len(dwords)
        if seen == 0 or ends[0] >= 1:
            self.count(port, DROPPED_FRAME)
            return
        ends[0] += 1

        stored = dwords[:MAX_FRAME_DWORDS]
        short = seen < SSP_MIN_DWORDS
        truncated = aborted or seen > MAX_FRAME_DWORDS
        crc_error = short or truncated or not frame_crc_ok(dwords)

        status = 0
        if not aborted and not short:
            tag = (dwords[4] >> 16) & 0xFFFF
            retransmit = (dwords[2] >> 9) & 1
            status = self.trackers[port].frame_end(stream, tag, retransmit, cycle)

        frame = ExpectedFrame(
            port=port, stream=stream, timestamp=state.timestamp, dwords=stored,
            seen=seen, crc_error=crc_error, truncated=truncated, short=short,
            status=status, sof_cycle=state.sof_cycle, end_cycle=cycle,
            epoch=self.epoch)
        self.frames[port].append(frame)
        self.count(port, FRAMES)
        if crc_error:
            self.count(port, CRC_ERROR)
        if truncated:
            self.count(port, TRUNCATED)

    # PACKET
    def packet(self, port, packet):
        cycle = packet.cycle
        if packet.kind == TYPE_IDLE:
            return
        if packet.kind == TYPE_RESERVED:
            self.count(port, INVALID_TYPE)
            return
        if not stream_valid(packet.stream, port, self.lanes):
            self.count(port, INVALID_STREAM)
            return

        stream = packet.stream
        state = self.streams[stream]
        tracker = self.trackers[port]
        ends = [0]
        stray_dword = False
        for dword in packet.dwords:
            is_primitive = packet.kind == TYPE_CONTROL and (dword >> 24) == PRIMITIVE_MARK
            if not is_primitive:
                if state.in_frame:
                    state.dwords.append(dword)
                else:
                    stray_dword = True
                continue

            code = (dword >> 16) & 0xFF
            if code == SOF:
                if state.in_frame:
                    self.end_frame(port, stream, state, True, cycle, ends)
                state.in_frame = True
                state.dwords = []
                state.timestamp = self.timebase(cycle)
                state.sof_cycle = cycle
            elif code == EOF:
                if state.in_frame:
                    self.end_frame(port, stream, state, False, cycle, ends)
                else:
                    self.count(port, STRAY)
            elif code in (ACK, NAK):
                tracker.response(stream, code, cycle)
            elif code == RRDY:
                tracker.ready(stream)
            elif code in CONNECTION_END:
                if state.in_frame:
                    self.end_frame(port, stream, state, True, cycle, ends)
                tracker.connection_end(stream, cycle)
        if stray_dword:
            self.count(port, STRAY)

    # RUN
    def run(self, packets, last_cycle, resets=(), control=(), timeout=(), clears=(), snapshots=()):
        """Run every cycle up to last_cycle.

        packets: per port a list of Packet in cycle order.
        resets: (fall, first_cycle_taken) pairs of core resets.
        control: (cycle, value) of the CONTROL register as seen by the datapath.
        timeout: (cycle, value) of the TIMEOUT register as seen by the datapath.
        clears: (cycle, port, index) of counters cleared by a register write.
        snapshots: cycles at whose start the counters are copied into self.snapshots.
        """
        by_cycle = {}
        for port in range(PORTS):
            for packet in packets[port]:
                by_cycle.setdefault(packet.cycle, []).append((port, packet))
        resets = sorted(resets)
        control = sorted(control)
        timeout = sorted(timeout)
        clears = sorted(clears)
        control_value = CONTROL_DEFAULT
        timeout_value = TIMEOUT_DEFAULT
        in_reset = False
        reset_index = 0

        wanted = set(snapshots)
        self.snapshots = {}

        previous = CONTROL_DEFAULT
        for cycle, value in control:
            self.check_quiet_ports(by_cycle, cycle, previous ^ value)
            previous = value

        for cycle in range(last_cycle + 1):
            if cycle in wanted:
                self.snapshots[cycle] = [list(row) for row in self.counters]
            while control and control[0][0] <= cycle:
                control_value = control.pop(0)[1]
            while timeout and timeout[0][0] <= cycle:
                new_value = timeout.pop(0)[1]
                self.check_quiet_timeouts(cycle, min(timeout_value, new_value))
                timeout_value = new_value
            if reset_index < len(resets):
                fall, release = resets[reset_index]
                if cycle == fall:
                    in_reset = True
                    self.epoch += 1
                    self.reset_core_state()
                if cycle == release:
                    in_reset = False
                    reset_index += 1
            while clears and clears[0][0] <= cycle:
                _, port, index = clears.pop(0)
                self.counters[port][index] = 0
            if in_reset:
                continue
            for port, packet in by_cycle.get(cycle, []):
                if (control_value >> port) & 1:
                    self.packet(port, packet)
            for tracker in self.trackers:
                tracker.age_check(cycle, timeout_value)
        self.check_races()
        return self.frames

    def check_races(self):
        for stream, cycle in self.timeouts:
            if any(lane == stream >> 1 and start <= cycle <= stop
                   for lane, start, stop in self.intended_races):
                continue
            for event in self.lane_events.get(stream, []):
                if abs(event - cycle) < RACE_MARGIN:
                    raise StimulusError(
                        f"stream {stream}: tracker event at cycle {event} too close "
                        f"to a timeout at cycle {cycle}")

    def check_quiet_ports(self, by_cycle, cycle, changed):
        for other in range(cycle - CONFIG_WINDOW, cycle + CONFIG_WINDOW):
            for port, _ in by_cycle.get(other, []):
                if (changed >> port) & 1:
                    raise StimulusError(
                        f"port {port}: packet at cycle {other} near a CONTROL change at {cycle}")

    def check_quiet_timeouts(self, cycle, threshold):
        for age in self.pending_ages(cycle):
            if age + CONFIG_WINDOW >= threshold:
                raise StimulusError(
                    f"entry of age {age} near a TIMEOUT change at cycle {cycle}")

    def pending_ages(self, cycle):
        ages = []
        for tracker in self.trackers:
            ages += tracker.oldest_ages(cycle)
        return ages

    def open_frames(self):
        return [stream for stream, state in self.streams.items() if state.in_frame]
