"""Rubellite-TPE reference model, bit-accurate at transaction level."""

from collections import deque
from dataclasses import dataclass, field, replace

SENSORS = 512
MOVERS = 128
WALK_BEATS = 256
MASK32 = (1 << 32) - 1

TABLE_REGISTERS = 0
TABLE_LINEARITY = 1
TABLE_NOISE = 2
TABLE_STATE = 3
BEATS_PER_ENTRY = {TABLE_REGISTERS: 1, TABLE_LINEARITY: 4, TABLE_NOISE: 4, TABLE_STATE: 2}

MOVER_COUNT = 0
SEGMENT_COUNT = 1
Q11, Q12, Q22 = 2, 3, 4
P11_CEILING, P22_CEILING, P12_LIMIT, VALID_CEILING = 5, 6, 7, 8
AMP_THRESHOLD = 9
SEGMENT_BASE = 16
REGISTER_INDICES = frozenset(range(10)) | frozenset(range(SEGMENT_BASE, SEGMENT_BASE + 8))
ALL_ONES = (1 << 20) - 1
REGISTER_RESET = {index: 0 for index in REGISTER_INDICES}
REGISTER_RESET.update({SEGMENT_COUNT: 1, P11_CEILING: ALL_ONES, P22_CEILING: ALL_ONES, P12_LIMIT: ALL_ONES,
                       VALID_CEILING: ALL_ONES})

ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# arctangent lane

def cordic(sine, cosine):
    x = cosine << 2
    y = sine << 2
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 19
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        if not (-(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)):
            raise OverflowError(f"CORDIC word overflow for sine {sine}, cosine {cosine}")
    z &= (1 << 20) - 1
    return z >> 4, x >> 4


def correct_phase(phi, bins):
    b = phi >> 12
    f = phi & 0xFFF
    c0 = bins[b]
    c1 = bins[(b + 1) & 15]
    correction = c0 + (((c1 - c0) * f) >> 12)
    return (phi + correction) & 0xFFFF


def unwrap(phase, x_pred):
    d = signed(phase - (x_pred & 0xFFFF), 16)
    return (x_pred + d) & MASK32


def offset(x_pred, position):
    return signed(x_pred - (position << 16), 32)


# noise unit

def noise_bin(o):
    u = o + (1 << 17)
    return u >> 15, (u >> 7) & 0xFF


def noise_variance(o, bins, cov_width):
    b, g = noise_bin(o)
    variance, slope = bins[b]
    r = (variance << (cov_width - 16)) + ((slope * g) >> (24 - cov_width))
    return clamp(r, 1, (1 << cov_width) - 1)


# Kalman lane

@dataclass(frozen=True)
class MoverState:
    x: int
    v: int
    lost: bool
    p11: int
    p12: int
    p22: int

    def known(self):
        return None not in (self.x, self.v, self.lost, self.p11, self.p12, self.p22)


UNKNOWN = MoverState(None, None, None, None, None, None)


@dataclass(frozen=True)
class Limits:
    cov_width: int
    q11: int
    q12: int
    q22: int
    p11_ceiling: int
    p22_ceiling: int
    p12_limit: int
    valid_ceiling: int

    @classmethod
    def from_registers(cls, registers, cov_width):
        shift = 20 - cov_width
        return cls(cov_width,
                   (registers[Q11] & ALL_ONES) >> shift,
                   signed(registers[Q12], 20) >> shift,
                   (registers[Q22] & ALL_ONES) >> shift,
                   (registers[P11_CEILING] & ALL_ONES) >> shift,
                   (registers[P22_CEILING] & ALL_ONES) >> shift,
                   (registers[P12_LIMIT] & ALL_ONES) >> shift,
                   (registers[VALID_CEILING] & ALL_ONES) >> shift)

    @property
    def p12_bound(self):
        return min(self.p12_limit, (1 << (self.cov_width - 1)) - 1)


def predict(state, limits):
    x = (state.x + state.v) & MASK32
    p11 = clamp(state.p11 + 2 * state.p12 + state.p22 + limits.q11, 0, limits.p11_ceiling)
    p12 = clamp(state.p12 + state.p22 + limits.q12, -limits.p12_bound, limits.p12_bound)
    p22 = clamp(state.p22 + limits.q22, 0, limits.p22_ceiling)
    lost = state.lost or p11 > limits.valid_ceiling
    return MoverState(x, state.v, lost, p11, p12, p22)


def seed(m, cov_width):
    n = (cov_width + 1) // 2
    g = n + 3
    i = (m >> (cov_width - n)) & ((1 << n) - 1)
    return (((1 << (g + n + 2)) // ((1 << (n + 1)) + 2 * i + 1)) + 1) >> 1


def reciprocal(s, cov_width):
    """Return the normalizing shift and r1, which is 2^(C+2) / m for m = S << shift / 2^C."""
    c = cov_width
    if not 1 <= s < (1 << (c + 1)):
        raise ValueError(f"S = {s} is outside its {c + 1}-bit word")
    shift = c - (s.bit_length() - 1)
    m = s << shift
    g = (c + 1) // 2 + 3
    r0 = seed(m, c)
    t = (m * r0) >> (g - 2)
    h = (1 << (c + 3)) - t
    return shift, (r0 * h) >> g


def gains(p11, p12, r, cov_width):
    c = cov_width
    shift, r1 = reciprocal(p11 + r, c)
    p11n = p11 << shift
    p12n = clamp(p12 << shift, -(1 << (c + 2)), (1 << (c + 2)) - 1)
    k1 = min((p11n * r1) >> (c + 2), (1 << c) - 1)
    k2 = clamp((p12n * r1) >> (c + 2), -(1 << (c + 1)), (1 << (c + 1)) - 1)
    return k1, k2


def update(state, z, r, limits):
    c = limits.cov_width
    y = clamp(signed(z - state.x, 32), -(1 << 17), (1 << 17) - 1)
    k1, k2 = gains(state.p11, state.p12, r, c)
    x = (state.x + ((k1 * y) >> c)) & MASK32
    v = clamp(state.v + ((k2 * y) >> c), -(1 << 23), (1 << 23) - 1)
    p11 = clamp(state.p11 - ((k1 * state.p11) >> c), 0, limits.p11_ceiling)
    p12 = clamp(state.p12 - ((k1 * state.p12) >> c), -limits.p12_bound, limits.p12_bound)
    p22 = clamp(state.p22 - ((k2 * state.p12) >> c), 0, limits.p22_ceiling)
    return MoverState(x, v, state.lost, p11, p12, p22)


# beats

def estimate_beat(mover, x, v, valid):
    return ((x & MASK32) << 32) | ((v & 0xFFFFFF) << 8) | (mover << 1) | int(valid)


def state_beats(x, v, p11, p12, p22):
    """Host payload of one mover-state entry, covariance fields in host units (2^-24 pitch squared)."""
    beat0 = (x & MASK32) | ((v & 0xFFFFFF) << 32)
    beat1 = (p11 & ALL_ONES) | ((p12 & ALL_ONES) << 20) | ((p22 & ALL_ONES) << 40)
    return beat0, beat1


def header_beat(table, first, count):
    return table | (first << 16) | (count << 32)


# stream records

BEAT = 1
RESET = 2


@dataclass
class Record:
    kind: int
    data: int = 0
    tuser: int = 0
    tlast: bool = False
    not_before: int = 0
    first: bool = False
    delay: int = 0
    length: int = 0

    @property
    def config(self):
        return bool(self.tuser & 1)

    @property
    def header(self):
        return self.tuser & 3 == 3


def config_record(data, header=False, not_before=0):
    return Record(BEAT, data=data, tuser=3 if header else 1, not_before=not_before)


def sample_record(data, faults=0, tlast=False, not_before=0, first=False):
    return Record(BEAT, data=data, tuser=(faults & 3) << 1, tlast=tlast, not_before=not_before, first=first)


def reset_record(delay, length):
    return Record(RESET, delay=delay, length=length)


# readiness of the output stream

class ReadySchedule:
    """m_axis_tready from a list of (cycle, value) changes, high before the first."""

    def __init__(self, changes=()):
        self.changes = sorted(changes)

    def next_high(self, cycle):
        value = 1
        for start, new in self.changes:
            if start > cycle:
                if value:
                    return cycle
                if new:
                    return start
            value = new
        if value:
            return cycle
        raise ValueError("m_axis_tready stays low")


class ReadyPercent:
    """m_axis_tready high on an even share of the cycles, standing in for the bench's random pattern."""

    def __init__(self, percent):
        self.percent = percent

    def next_high(self, cycle):
        while ((cycle + 1) * self.percent) // 100 == (cycle * self.percent) // 100:
            cycle += 1
        return cycle


# timing

@dataclass(frozen=True)
class Timing:
    """Rough cycle estimates for the decisions that depend on time."""
    margin: int = 300
    walk_slack: int = 100
    exact_margin: int = 16
    timeout: int = 512
    predict_latency: int = 4
    loop: int = 14
    walk_latency: int = 20
    beat_cycles: int = 2
    close_latency: int = 40
    output_latency: int = 10
    buffer: int = 16
    reset_to_accept: int = 3


@dataclass(frozen=True)
class Stamp:
    """A cycle and how far the block's real cycle may be from it."""
    cycle: int
    slack: int = 0

    def plus(self, cycles):
        return Stamp(self.cycle + cycles, self.slack)


def latest(*stamps):
    cycle = max(stamp.cycle for stamp in stamps)
    slack = max(stamp.slack for stamp in stamps if stamp.cycle + stamp.slack > cycle or stamp.cycle == cycle)
    return Stamp(cycle, slack)


# frame control

IDLE, WALK, DROP_REST, DROP_OUTSIDE = "idle", "walk", "drop_rest", "drop_outside"


@dataclass
class Pending:
    time: Stamp
    overrun: bool
    coasts: int


@dataclass
class Packet:
    table: int
    first: int
    entries: int
    taken: int = 0

    def expects(self):
        return self.taken < self.entries * BEATS_PER_ENTRY[self.table]

    def take(self):
        per_entry = BEATS_PER_ENTRY[self.table]
        address = self.first + self.taken // per_entry
        beat = self.taken % per_entry
        self.taken += 1
        return address, beat


@dataclass
class Frame:
    number: int
    start: Stamp
    coasts: int
    overrun: bool
    movers: int
    limits: Limits
    beats_dropped: int
    config_errors: int
    x_pred: list = field(default_factory=list)
    excluded: list = field(default_factory=list)
    queues: list = field(default_factory=list)
    head: int = 0
    walk_beats: int = 0
    faults: int = 0
    fault: bool = False
    full_drops: int = 0
    weak: int = 0
    short: bool = False
    long: bool = False
    timeout: bool = False
    ready: Stamp = None
    predict_done: Stamp = None
    last_beat: Stamp = None
    walk_end: Stamp = None
    end: Stamp = None
    output: list = field(default_factory=list)
    estimates: list = field(default_factory=list)
    status: int = 0
    first_record: int = None
    strobe: int = None


@dataclass
class Result:
    output: list
    hazards: list
    frames: list
    end_cycle: int
    accepted: list


class TpeModel:
    def __init__(self, cov_width=16, timing=Timing()):
        if not 16 <= cov_width <= 20:
            raise ValueError("COV_WIDTH is 16 to 20")
        self.cov_width = cov_width
        self.timing = timing
        self.linearity = [[None] * 16 for _ in range(SENSORS)]
        self.noise = [[None] * 8 for _ in range(SENSORS)]
        self.state = [[UNKNOWN] * MOVERS for _ in range(2)]
        self.hazards = []
        self.output = []
        self.frames = []
        self.boundaries = []
        self.reset_windows = [(Stamp(-8), Stamp(timing.reset_to_accept))]
        self.strobe_log = []
        self.strobes = deque()
        self.ready = ReadySchedule()
        self.record_index = None
        self.last_write = None
        self.reset_until = -1
        self.reset_logic(Stamp(0))

    def reset_logic(self, time):
        self.registers = dict(REGISTER_RESET)
        self.packet = None
        self.loaded = [False] * MOVERS
        self.parity = 0
        self.pending = None
        self.dropped_strobes = 0
        self.frame = None
        self.mode = IDLE
        self.frame_number = 0
        self.beats_dropped = 0
        self.config_errors = 0
        self.last_stream = time
        self.last_head = time
        self.last_frame_end = time
        self.last_timeout = None

    def hazard(self, text):
        self.hazards.append(text)

    def near(self, a, b, what):
        """Record a hazard when two events are too close for their order to be certain."""
        margin = self.timing.exact_margin + max(a.slack, b.slack)
        if abs(a.cycle - b.cycle) < margin:
            self.hazard(f"{what}: cycles {a.cycle} and {b.cycle} are within {margin}")

    # registers

    def track_position(self, sensor):
        count = clamp(self.registers[SEGMENT_COUNT] & 0xF, 1, 8)
        chosen = 0
        for index in range(count):
            if self.registers[SEGMENT_BASE + index] & 0x1FF <= sensor:
                chosen = index
        word = self.registers[SEGMENT_BASE + chosen]
        first = word & 0x1FF
        position = (word >> 16) & 0xFFFF
        return (position + sensor - first) & 0xFFFF

    # whole run

    def run(self, records, strobes, ready=None, levels=()):
        """`strobes` are one-cycle pulses of frame_strobe and `levels` (first cycle, length) hold it high. A rise
        before cycle 0 comes before or during the initial reset and is no strobe."""
        rises = [first for first, length in levels if first >= 0]
        self.strobes = deque(sorted(list(strobes) + rises))
        self.ready = ready if ready is not None else ReadySchedule()
        free = Stamp(0)
        accepted = Stamp(0)
        times = []
        for index, record in enumerate(records):
            self.record_index = index
            if record.kind == RESET:
                low = accepted.plus(max(record.delay, 1))
                release = low.plus(record.length + self.timing.reset_to_accept)
                cut = self.last_write is not None and self.last_write[0] == index - 1 and record.delay < 8
                self.reset(low, release, cut)
                free = release
                times.append(None)
                continue
            offer = latest(Stamp(record.not_before), free)
            accepted = self.head(record, offer, records[index + 1:index + 3])
            free = accepted.plus(1)
            times.append(accepted.cycle)
        self.record_index = None
        self.advance(None)
        self.check_strobes()
        end = max([f.end.cycle for f in self.frames] + [free.cycle] + [s for s in self.strobe_log]
                  + [first + length for first, length in levels] + [0])
        return Result(self.output, self.hazards, self.frames, end, times)

    def advance(self, limit, sample_waiting=False):
        """Carry out strobes, frame ends and timeouts up to the cycle limit (None: all of them)."""
        while True:
            events = []
            if self.strobes and (limit is None or self.strobes[0] <= limit.cycle):
                events.append((self.strobes[0], 0))
            if self.frame is not None and self.frame.end is not None:
                if limit is None or self.frame.end.cycle <= limit.cycle:
                    events.append((self.frame.end.cycle, 1))
            if not sample_waiting:
                for kind, fire in ((2, self.gap_time()), (3, self.wait_time())):
                    if fire is not None and (limit is None or fire.cycle <= limit.cycle):
                        events.append((fire.cycle, kind))
            if not events:
                return
            cycle, kind = min(events)
            if kind == 0:
                self.strobes.popleft()
                self.strobe(Stamp(cycle))
            elif kind == 1:
                self.end_frame()
            elif kind == 2:
                self.timeout(self.gap_time())
            else:
                self.start_empty(self.wait_time())

    def gap_time(self):
        """Walk or drop timeout: cycles without a sample beat on offer, held in the input buffer or with a sensor
        waiting in the router. A walked beat is timed when the router matches it, so the first beat of a walk holds
        the timeout until the movers' predictions are ready."""
        if self.mode in (WALK, DROP_REST, DROP_OUTSIDE):
            return self.last_stream.plus(self.timing.timeout)
        return None

    def wait_time(self):
        """Start wait of a pending frame, from the later of its strobe, the last frame end and the last sample
        beat at the head."""
        if self.pending is not None and self.frame is None:
            return latest(self.pending.time, self.last_frame_end, self.last_head).plus(self.timing.timeout)
        return None

    def check_timeout(self, time, what):
        if self.last_timeout is not None:
            self.near(time, self.last_timeout, f"{what} after a timeout")
        for fire in (self.gap_time(), self.wait_time()):
            if fire is not None:
                self.near(time, fire, f"{what} before a timeout")

    def check_strobes(self):
        for cycle in self.strobe_log:
            strobe = Stamp(cycle)
            for time, what, after in self.boundaries:
                if cycle > after:
                    self.near(strobe, time, f"strobe against {what}")
            for low, release in self.reset_windows:
                margin = self.timing.exact_margin + low.slack
                if low.cycle - margin < cycle < release.cycle + margin:
                    self.hazard(f"strobe at {cycle} near the reset from {low.cycle} to {release.cycle}")

    # events

    def strobe(self, time):
        self.strobe_log.append(time.cycle)
        if time.cycle < self.reset_until:
            return
        fire = self.wait_time()
        if fire is not None:
            self.near(time, fire, "strobe before a frame's start wait ends")
        if self.pending is not None:
            self.dropped_strobes = min(15, self.dropped_strobes + 1)
        else:
            self.pending = Pending(time, self.frame is not None, self.dropped_strobes)
            self.dropped_strobes = 0

    def timeout(self, time):
        self.last_timeout = time
        self.boundaries.append((time, "a timeout", -1))
        wait = self.wait_time()
        if wait is not None:
            self.near(time, wait, "the walk or drop timeout against a frame's start wait")
        if self.mode == WALK:
            self.end_walk(time, short=True, timeout=True)
        self.mode = IDLE

    def start_empty(self, time):
        """The start wait ends: the pending frame starts with an empty walk, and any dropping goes on."""
        self.last_timeout = time
        self.boundaries.append((time, "a timeout", -1))
        mode = self.mode
        self.start_frame(time)
        self.end_walk(time, short=True, timeout=True)
        self.mode = mode

    def end_frame(self):
        frame = self.frame
        self.output.extend(frame.output)
        self.frames.append(frame)
        self.boundaries.append((frame.end, f"the end of frame {frame.number}", frame.start.cycle))
        self.frame = None
        self.last_frame_end = frame.end

    def reset(self, low, release, cut):
        self.advance(low)
        frame = self.frame
        if frame is not None and frame.walk_end is not None:
            self.hazard(f"reset at {low.cycle} while frame {frame.number} sends its estimates")
        if self.frames:
            self.near(low, self.frames[-1].end, "reset after a frame end")
        self.check_timeout(low, "reset")
        self.reset_windows.append((low, release))
        if cut:
            self.forget_write(self.last_write[1])
        self.reset_until = release.cycle
        self.reset_logic(release)

    def forget_write(self, write):
        table, address, beat = write
        if table == TABLE_LINEARITY:
            for i in range(4):
                self.linearity[address][4 * beat + i] = None
        elif table == TABLE_NOISE:
            for i in range(2):
                self.noise[address][2 * beat + i] = None
        elif table == TABLE_STATE:
            for parity in range(2):
                self.state[parity][address] = UNKNOWN

    # stream input

    def head(self, record, offer, behind=()):
        self.advance(offer)
        self.check_timeout(offer, "beat")
        if record.config:
            time = offer
            if self.config_waits(record):
                # A sample beat offered or buffered behind the waiting beat holds the walk or drop timeout
                sample = self.sample_behind(offer, behind)
                if sample is not None and sample.cycle < self.frame.end.cycle:
                    self.advance(sample)
                    self.check_timeout(sample, "sample beat behind a waiting configuration beat")
                else:
                    sample = None
                self.advance(self.frame.end, sample_waiting=sample is not None)
                time = latest(offer, self.last_frame_end.plus(1))
                self.advance(time, sample_waiting=sample is not None)
                if sample is not None:
                    self.last_stream = time
            self.configure(record, time)
            return time
        time = offer
        if self.mode == WALK:
            time = latest(offer, self.frame.ready, self.frame.last_beat.plus(self.timing.beat_cycles))
            self.advance(time, sample_waiting=True)
            self.walk_beat(record, time)
        elif self.mode in (DROP_REST, DROP_OUTSIDE):
            self.drop(record)
        elif self.pending is not None:
            if self.frame is not None:
                self.advance(self.frame.end, sample_waiting=True)
                time = latest(offer, self.last_frame_end.plus(1))
                self.advance(time, sample_waiting=True)
            self.start_frame(time)
            self.frame.first_record = self.record_index
            time = latest(time, self.frame.ready)
            self.walk_beat(record, time)
        else:
            self.boundaries.append((time, "a sample beat outside a frame", -1))
            self.mode = DROP_OUTSIDE
            self.drop(record)
        self.last_stream = time
        self.last_head = time
        return time

    def sample_behind(self, offer, behind):
        """When a sample beat joins the stream behind a configuration beat held at the head from `offer`. The
        input buffer holds two beats, so the second record behind is still offered at the port."""
        joined = offer
        for record in behind:
            if record.kind != BEAT:
                return None
            joined = latest(Stamp(record.not_before), joined.plus(1))
            if not record.config:
                return joined
        return None

    def config_waits(self, record):
        packet = self.packet
        if record.header or packet is None or not packet.expects():
            return False
        if packet.table not in (TABLE_REGISTERS, TABLE_STATE):
            return False
        return self.frame is not None and self.mode != WALK

    def drop(self, record):
        self.beats_dropped += 1
        if record.tlast:
            self.mode = IDLE

    # configuration

    def error(self):
        self.config_errors += 1

    def configure(self, record, time):
        data = record.data
        if record.header:
            if self.packet is not None and self.packet.expects():
                self.error()
            self.packet = None
            table = data & 0xF
            if table > TABLE_STATE:
                self.error()
                return
            self.packet = Packet(table, (data >> 16) & 0x1FF, (data >> 32) & 0x3FF)
            return
        packet = self.packet
        if packet is None or not packet.expects():
            self.error()
            return
        address, beat = packet.take()
        table = packet.table
        in_range = {TABLE_REGISTERS: address in REGISTER_INDICES, TABLE_LINEARITY: address < SENSORS,
                    TABLE_NOISE: address < SENSORS, TABLE_STATE: address < MOVERS}[table]
        if not in_range:
            self.error()
            return
        if table in (TABLE_REGISTERS, TABLE_STATE) and self.mode == WALK:
            self.error()
            return
        self.last_write = (self.record_index, (table, address, beat))
        if table == TABLE_REGISTERS:
            self.write_register(address, data)
        elif table == TABLE_LINEARITY:
            for i in range(4):
                self.linearity[address][4 * beat + i] = signed(data >> (16 * i), 16)
        elif table == TABLE_NOISE:
            for i in range(2):
                word = data >> (32 * i)
                self.noise[address][2 * beat + i] = (word & 0xFFFF, signed(word >> 16, 16))
        else:
            self.write_state(address, beat, data)

    def write_register(self, index, data):
        if index == MOVER_COUNT:
            if data & 0xFF > MOVERS:
                self.error()
                return
            self.registers[index] = data & 0xFF
        elif index == SEGMENT_COUNT:
            self.registers[index] = data & 0xF
        elif index == AMP_THRESHOLD:
            self.registers[index] = data & 0xFFFF
        elif index >= SEGMENT_BASE:
            self.registers[index] = data & 0xFFFF01FF
        else:
            self.registers[index] = data & ALL_ONES

    def write_state(self, mover, beat, data):
        """The position beat keeps the lost flag and the covariance beat clears it."""
        shift = 20 - self.cov_width
        current = self.state[self.parity][mover]
        if beat == 0:
            new = replace(current, x=data & MASK32, v=signed(data >> 32, 24))
        else:
            new = replace(current, lost=False, p11=(data & ALL_ONES) >> shift,
                          p12=signed(data >> 20, 20) >> shift, p22=((data >> 40) & ALL_ONES) >> shift)
            self.loaded[mover] = True
        self.state[self.parity][mover] = new

    # frames

    def start_frame(self, time):
        pending = self.pending
        self.pending = None
        movers = self.registers[MOVER_COUNT]
        limits = Limits.from_registers(self.registers, self.cov_width)
        frame = Frame(self.frame_number, time, pending.coasts, pending.overrun, movers, limits,
                      min(self.beats_dropped, 255), min(self.config_errors, 255), strobe=pending.time.cycle)
        self.frame_number = (self.frame_number + 1) % 256
        self.beats_dropped = 0
        self.config_errors = 0
        self.boundaries.append((time, f"the start of frame {frame.number}", -1))

        for _ in range(pending.coasts + 1):
            source = self.state[self.parity]
            target = self.state[self.parity ^ 1]
            for mover in range(movers):
                state = source[mover]
                target[mover] = predict(state, limits) if state.known() else UNKNOWN
            self.parity ^= 1

        # movers above the count keep a state that the host must load again before raising the count
        for parity in range(2):
            for mover in range(movers, MOVERS):
                self.state[parity][mover] = UNKNOWN

        current = self.state[self.parity]
        for mover in range(movers):
            state = current[mover]
            if self.loaded[mover] and not state.known():
                self.hazard(f"frame {frame.number}: mover {mover} is loaded but its state is unknown")
            frame.x_pred.append(state.x)
            frame.excluded.append(not self.loaded[mover] or state.lost is not False)
            frame.queues.append([])

        timing = self.timing
        pass_cycles = max(movers, timing.loop) if movers else 0
        slack = timing.walk_slack + pending.coasts * timing.loop
        frame.predict_done = Stamp(time.cycle + timing.predict_latency + (pending.coasts + 1) * pass_cycles, slack)
        frame.ready = Stamp(time.cycle + timing.predict_latency + pending.coasts * pass_cycles
                            + timing.walk_latency, slack)
        frame.last_beat = Stamp(time.cycle - timing.beat_cycles, time.slack)
        self.frame = frame
        self.mode = WALK

    def walk_beat(self, record, time):
        frame = self.frame
        beat = frame.walk_beats
        frame.walk_beats += 1
        frame.last_beat = time
        for half in range(2):
            word = record.data >> (32 * half)
            fault = (record.tuser >> (1 + half)) & 1
            self.walk_sensor(frame, 2 * beat + half, signed(word, 16), signed(word >> 16, 16), fault)
        if record.tlast:
            self.mode = IDLE
            self.end_walk(time.plus(self.timing.beat_cycles), short=frame.walk_beats < WALK_BEATS)
        elif frame.walk_beats == WALK_BEATS:
            frame.long = True
            self.mode = DROP_REST
            self.end_walk(time.plus(self.timing.beat_cycles))

    def walk_sensor(self, frame, sensor, sine, cosine, fault):
        position = self.track_position(sensor)
        while frame.head < frame.movers and (frame.excluded[frame.head]
                                             or offset(frame.x_pred[frame.head], position) <= -(1 << 17)):
            frame.head += 1
        if fault:
            frame.faults += 1
            frame.fault = True
            return
        if frame.head >= frame.movers:
            return
        mover = frame.head
        x_pred = frame.x_pred[mover]
        o = offset(x_pred, position)
        if not -(1 << 17) < o < (1 << 17):
            return
        phi, amplitude = cordic(sine, cosine)
        if amplitude < self.registers[AMP_THRESHOLD]:
            frame.weak += 1
            return
        bins = self.linearity[sensor]
        b = phi >> 12
        noise_index, _ = noise_bin(o)
        if bins[b] is None or bins[(b + 1) & 15] is None or self.noise[sensor][noise_index] is None:
            self.hazard(f"frame {frame.number}: sensor {sensor} measures with a map word never written")
            return
        z = unwrap(correct_phase(phi, bins), x_pred)
        r = noise_variance(o, self.noise[sensor], self.cov_width)
        queue = frame.queues[mover]
        if len(queue) == 4:
            frame.full_drops += 1
        else:
            queue.append((z, r))

    def end_walk(self, time, short=False, timeout=False):
        frame = self.frame
        frame.walk_end = time
        frame.short = frame.short or short
        frame.timeout = frame.timeout or timeout
        limits = frame.limits
        current = self.state[self.parity]
        valid_count = 0
        fault = int(frame.fault)
        for mover in range(frame.movers):
            state = current[mover]
            if frame.queues[mover]:
                for z, r in frame.queues[mover]:
                    state = update(state, z, r, limits)
                current[mover] = state
            if self.loaded[mover] and state.known():
                valid = not state.lost
                x, v = state.x, state.v
            else:
                valid, x, v = False, 0, 0
            valid_count += valid
            frame.estimates.append((mover, x, v, valid))
            frame.output.append((0, fault, estimate_beat(mover, x, v, valid)))
        frame.status = (frame.number | min(frame.faults, 255) << 8 | min(frame.full_drops, 255) << 16
                        | min(frame.weak, 255) << 24 | frame.coasts << 32 | int(frame.short) << 36
                        | int(frame.long) << 37 | int(frame.timeout) << 38 | int(frame.overrun) << 39
                        | frame.beats_dropped << 40 | frame.config_errors << 48 | valid_count << 56)
        frame.output.append((1, fault | 2, frame.status))

        timing = self.timing
        first = max(time.cycle + timing.close_latency, frame.predict_done.cycle + timing.loop) + timing.output_latency
        end = self.last_move(first, frame.movers)
        slack = timing.margin + frame.coasts * timing.loop

        # When m_axis_tready holds back every beat of a frame that fits the output buffer, the beats move one a
        # cycle from its rise, and the frame's end is exact.
        if frame.movers < timing.buffer and all(self.last_move(first + shift, frame.movers) == end
                                                for shift in (-slack, slack)):
            slack = 0
        frame.end = Stamp(end, slack)

    def last_move(self, first, movers):
        """Cycle at which the status beat moves, when the first estimate is ready at `first`."""
        timing = self.timing
        moves = []
        for k in range(movers + 1):
            available = first + k
            if k >= timing.buffer:
                available = max(available, moves[k - timing.buffer] + timing.buffer)
            if moves:
                available = max(available, moves[-1] + 1)
            moves.append(self.ready.next_high(available))
        return moves[-1]

