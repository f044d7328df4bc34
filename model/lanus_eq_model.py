import functools
import heapq
import math

import numpy as np

FRAME_CHIPS = 38400
SYMBOL_CHIPS = 16
PERIOD_SYMBOLS = 16
HALF_SLOT_SYMBOLS = 80
HALF_SLOT_CHIPS = 1280
SUBFRAME_OFFSET = 5120
SUBFRAME_CHIPS = 7680
CODES = 16
SLOT_CYCLES = 20

CTRL = 0x00
FLAGS = 0x01
STATUS = 0x02
DELAY = 0x03
STEP = 0x04
REGULARIZER = 0x05
CODE_MASK = 0x06
MODULATION = 0x07
SCRAMBLING_CODE = 0x08
PILOT = 0x09
SLICER_SCALE = 0x0A
CHIP_COUNT = 0x0B
LAST_COMMIT = 0x0C
COMMIT_COUNT = 0x0D
TAP_BASE = 0x40

CTRL_ADAPT = 1
CTRL_APPLY = 2
CTRL_ARM = 4

FLAG_TAP_REJECTED = 1
FLAG_APPLY_REJECTED = 2
FLAG_SHADOW_REJECTED = 4
FLAG_SYM_OVERRUN = 8
FLAG_CHIP_EARLY = 16

STATUS_SCRAMBLER_BUSY = 1
STATUS_FRAME_RUNNING = 2

OP_WRITE = 1
OP_READ = 2
OP_POLL = 3
OP_CORE_RESET = 4
OP_PORT_RESET = 5
OP_SINK = 6
OP_WAIT = 7

SINK_READY = 0
SINK_STALLED = 1
SINK_RANDOM = 2
SINK_AFTER_VALID = 3

# core cycles an action may take, shortest and longest; the generator sizes every gap from the longest
ACCESS_CYCLES = (25, 80)
POLL_READ_CYCLES = (25, 80)
POLL_READ_LIMIT = 200
CORE_RESET_EXTRA_CYCLES = (2, 12)
PORT_CYCLE = 76.8 / 20.0
PORT_RESET_EXTRA_CYCLES = (4, 24)
GAP_MARGIN_CYCLES = 40

# update schedule in slots after the FIR slot of the symbol's last chip
DIVIDE_SLOTS = 3
ADAPT_CHECK_SLOTS = 4
COMMIT_SLOTS = 17

# slots from a symbol's last chip until its words are in the store
SYMBOL_STORE_SLOTS = 17

# slots a half-slot takes on the link, fastest and slowest, for each sink mode
LINK_SLOTS = {
    SINK_READY: (64.0, 72.0),
    SINK_STALLED: (math.inf, math.inf),
    SINK_RANDOM: (64.0, 1000.0),
    SINK_AFTER_VALID: (64.0, 200.0),
}

DECISION_MARGIN_SLOTS = 2.0

CHIP_LIMIT = 2047


class TimingError(Exception):
    pass


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def saturate_array(values, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return np.clip(values, low, high)


def check_width(values, bits, name):
    values = np.asarray(values)
    if values.size and (values.max() >= 1 << (bits - 1) or values.min() < -(1 << (bits - 1))):
        raise ValueError("%s leaves its %d bits" % (name, bits))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bit_reverse4(value):
    result = 0
    for bit in range(4):
        if value >> bit & 1:
            result |= 1 << (3 - bit)
    return result


HADAMARD = np.array([[(-1) ** bin(row & column).count("1") for column in range(16)] for row in range(16)], dtype=np.int64)
OVSF16 = np.array([HADAMARD[bit_reverse4(code)] for code in range(CODES)], dtype=np.int64)


def action_cycles(kind, data):
    if kind in (OP_WRITE, OP_READ):
        return ACCESS_CYCLES
    if kind == OP_POLL:
        return POLL_READ_CYCLES
    if kind == OP_CORE_RESET:
        return (data + CORE_RESET_EXTRA_CYCLES[0], data + CORE_RESET_EXTRA_CYCLES[1])
    if kind == OP_PORT_RESET:
        return (data * PORT_CYCLE + PORT_RESET_EXTRA_CYCLES[0], data * PORT_CYCLE + PORT_RESET_EXTRA_CYCLES[1])
    if kind == OP_WAIT:
        return (data, data)
    return (0, 2)


def gap_for_cycles(cycles):
    # chips are driven 20 * (gap + 1) cycles apart and the actions between them must end before the next one
    return max(0, math.ceil((cycles + GAP_MARGIN_CYCLES) / SLOT_CYCLES) - 1)


def step_x(register):
    feedback = (register ^ (register >> 7)) & 1
    return (register >> 1) | (feedback << 17)


def step_y(register):
    feedback = (register ^ (register >> 5) ^ (register >> 7) ^ (register >> 10)) & 1
    return (register >> 1) | (feedback << 17)


Y_QUADRATURE_MASK = sum(1 << bit for bit in (5, 6, 8, 9, 10, 11, 12, 13, 14, 15))
X_QUADRATURE_MASK = sum(1 << bit for bit in (4, 6, 15))


@functools.lru_cache(maxsize=None)
def start_state(number):
    register = 1
    for _ in range(number):
        register = step_x(register)
    return register


@functools.lru_cache(maxsize=16)
def frame_code(start):
    # code chips of a whole frame from the generator registers
    x_register = start
    y_register = (1 << 18) - 1
    in_phase = np.empty(FRAME_CHIPS, dtype=np.int64)
    quadrature = np.empty(FRAME_CHIPS, dtype=np.int64)
    for chip in range(FRAME_CHIPS):
        in_phase[chip] = 1 - 2 * ((x_register ^ y_register) & 1)
        parity = bin((x_register & X_QUADRATURE_MASK) | ((y_register & Y_QUADRATURE_MASK) << 18)).count("1") & 1
        quadrature[chip] = 1 - 2 * parity
        x_register = step_x(x_register)
        y_register = step_y(y_register)
    return in_phase, quadrature


def slice_part(value, modulation, scale):
    if modulation == 0:
        thresholds = (0,)
    elif modulation == 1:
        thresholds = (-2 * scale, 0, 2 * scale)
    else:
        thresholds = tuple(level * scale for level in (-6, -4, -2, 0, 2, 4, 6))
    levels = len(thresholds) + 1
    count = sum(1 for threshold in thresholds if threshold <= value)
    level = 2 * count - levels + 1
    return level * scale


def symbol_errors(symbols, mask, modulation, scale):
    errors = [(0, 0)] * CODES
    for code in range(1, CODES):
        if not mask >> code & 1:
            continue
        kind = modulation >> (2 * code) & 3
        in_phase, quadrature = symbols[code]
        error_in_phase = saturate(slice_part(in_phase, kind, scale) - in_phase, 16)
        error_quadrature = saturate(slice_part(quadrature, kind, scale) - quadrature, 16)
        errors[code] = (error_in_phase, error_quadrature)
    return errors


class Link:
    def __init__(self, mode):
        self.initial_mode = mode
        self.requests = []
        self.completes = []
        self.drops = []
        self.modes = []

    def simulate(self, bound):
        fast = bound == "fast"
        events = []
        # a half-slot takes its bank at its first symbol, somewhere between that symbol's first chip and the write of
        # its words
        for half_slot, first, last in self.requests:
            moment = last + SYMBOL_STORE_SLOTS if fast else first
            events.append((moment, 2 if fast else 0, "request", half_slot))
        for half_slot, time in self.completes:
            moment = time + (0.0 if fast else SYMBOL_STORE_SLOTS + 3.0)
            events.append((moment, 1, "complete", half_slot))
        for half_slot, time in self.drops:
            events.append((time, 1, "drop", half_slot))
        previous = self.initial_mode
        for low, high, mode in self.modes:
            quicker = LINK_SLOTS[mode][1] < LINK_SLOTS[previous][1]
            moment = low if quicker == fast else high
            events.append((moment, 1, "mode", mode))
            previous = mode
        events.sort(key=lambda event: (event[0], event[1]))
        mode = self.initial_mode
        banks = set()
        queue = []
        reading = None
        remaining = 0.0
        now = 0.0
        discarded = {}

        def slots_per_half_slot():
            return LINK_SLOTS[mode][0 if fast else 1]

        def advance(target):
            nonlocal now, reading, remaining
            while reading is not None:
                duration = slots_per_half_slot()
                if math.isinf(duration):
                    break
                finish = now + remaining * duration
                if finish > target:
                    remaining -= (target - now) / duration
                    break
                now = finish
                banks.discard(reading)
                reading = None
                if queue:
                    reading = queue.pop(0)
                    remaining = 1.0
            now = max(now, target)

        for moment, _, kind, value in events:
            advance(moment)
            if kind == "mode":
                mode = value
            elif kind == "request":
                if len(banks) >= 2:
                    discarded[value] = moment
                else:
                    banks.add(value)
            elif kind == "complete":
                if value in discarded:
                    continue
                if reading is None:
                    reading = value
                    remaining = 1.0
                else:
                    queue.append(value)
            elif kind == "drop":
                banks.discard(value)
        return discarded

    def discards(self):
        fast = self.simulate("fast")
        slow = self.simulate("slow")
        if set(fast) != set(slow):
            raise TimingError("half-slot discard depends on link timing: %s against %s" % (sorted(fast), sorted(slow)))
        return {half_slot: (fast[half_slot], slow[half_slot]) for half_slot in fast}


class Segment:
    def __init__(self, model, number, sink_mode, capacity):
        self.number = number
        self.padding = 2 * (model.pairs + 40)
        size = self.padding + 2 * capacity + 2
        self.samples_real = np.zeros((2, size), dtype=np.int64)
        self.samples_imaginary = np.zeros((2, size), dtype=np.int64)
        self.chip_count = 0
        self.fir_slots = []
        self.markers = []
        self.live_real = np.zeros((2, model.taps), dtype=np.int64)
        self.live_imaginary = np.zeros((2, model.taps), dtype=np.int64)
        self.staging_real = np.zeros((2, model.taps), dtype=np.int64)
        self.staging_imaginary = np.zeros((2, model.taps), dtype=np.int64)
        self.live_delay = 0
        self.staging_delay = 0
        self.adapt = False
        self.step = 0
        self.regularizer = 0
        self.pilot = 0
        self.slicer_scale = 0
        self.shadow_mask = 0
        self.shadow_modulation = 0
        self.live_mask = 0
        self.live_modulation = 0
        self.armed = False
        self.shadow_load_times = []
        self.code_number = 0
        self.stored_start = start_state(0)
        self.pending_start = None
        self.busy_until = None
        self.flags = 0
        self.overrun_cleared = -math.inf
        self.last_commit = 0
        self.commit_count = 0
        self.update_times = []
        self.frame_running = False
        self.frame_pending = False
        self.frame_start_times = []
        self.symbol_start_times = []
        self.frame_chip = None
        self.frame_index = -1
        self.frame_marker_chip = None
        self.code_real = None
        self.code_imaginary = None
        self.symbol_chips = []
        self.symbol_settings = None
        self.period_sum = (0, 0)
        self.half_slot = None
        self.half_slot_counter = 0
        self.half_slots = {}
        self.link = Link(sink_mode)
        self.discarded = []


class Model:
    def __init__(self, taps=24):
        if taps < 16 or taps > 32 or taps % 4:
            raise ValueError("TAPS is 16 to 32 in steps of 4")
        self.taps = taps
        self.pairs = taps // 2
        self.maximum_delay = self.pairs - 1
        self.tap_index = np.arange(taps)
        # The divider takes STEP and REGULARIZER at phase 5 of slot s0 + 3, or once the input power is complete:
        # its rows are read one a phase from phase 8 of slot s0 + 1, phase 0 of each slot left out, and the
        # newest row's energy reaches the sum 7 cycles after its read.
        later_reads = self.pairs + 15 - (SLOT_CYCLES - 8)
        last_read = (2 + (later_reads - 1) // (SLOT_CYCLES - 1)) * SLOT_CYCLES + 1 + (later_reads - 1) % (SLOT_CYCLES - 1)
        self.divide_start = max(last_read + 7, DIVIDE_SLOTS * SLOT_CYCLES + 5) / SLOT_CYCLES

    def run(self, lines, operations):
        self.lines = lines
        self.operations = operations
        self.results = [None] * len(operations)
        self.words = []
        self.commits = []
        self.trace_chips = []
        self.trace_clipped = []
        self.trace_symbols = []
        self.trace_taps = []
        self.events = []
        self.event_counter = 0
        self.sink_mode = SINK_READY
        self.capacity = len(lines)
        self.segment = Segment(self, 0, self.sink_mode, self.capacity)
        self.segments = [self.segment]
        by_line = {}
        for index, operation in enumerate(operations):
            by_line.setdefault(operation["line"], []).append(index)
        base = 0.0
        for line_number in range(len(lines) + 1):
            low = base - 1.05
            high = base - 0.05
            for index in by_line.get(line_number, []):
                low, high = self.run_operation(index, low, high, base)
            if line_number == len(lines):
                break
            line = lines[line_number]
            if line.get("early"):
                if by_line.get(line_number) or by_line.get(line_number + 1):
                    raise TimingError("line %d: no action may come next to an early chip" % line_number)
                self.drain(base + 0.4)
                self.segment.flags |= FLAG_CHIP_EARLY
                continue
            fir_slot = base + line["gap"] + 1
            used = (high - (base - 0.05)) * SLOT_CYCLES
            if by_line.get(line_number) and used > SLOT_CYCLES * (line["gap"] + 1) - GAP_MARGIN_CYCLES + 1e-6:
                raise TimingError("line %d: actions overrun the gap of %d slots" % (line_number, line["gap"]))
            self.drain(fir_slot + 0.5)
            self.process_chip(line, fir_slot)
            base = fir_slot
        self.drain(math.inf)
        self.close_segment()
        return self

    def push(self, time, kind, payload):
        self.event_counter += 1
        heapq.heappush(self.events, (time, self.event_counter, self.segment.number, kind, payload))

    def drain(self, until):
        while self.events and self.events[0][0] <= until:
            time, _, number, kind, payload = heapq.heappop(self.events)
            if number != self.segment.number:
                continue
            if kind == "step_read":
                payload["step"] = self.segment.step
                payload["regularizer"] = self.segment.regularizer
            elif kind == "adapt_check":
                self.adapt_check(time, payload)
            elif kind == "commit":
                self.update_commit(time, payload)
            elif kind == "apply":
                self.apply_commit(time)

    def check_quiet(self, low, high, what, enabling=False):
        # an apply is ordered with the host's own accesses, so only the updater can race with one
        for time, _, number, kind, _ in self.events:
            if number != self.segment.number or kind == "apply" or time < low - 1.0:
                continue
            if kind in ("adapt_check", "step_read") and not (self.segment.adapt or enabling):
                continue
            raise TimingError("%s at slot %.1f meets an update in flight at slot %.1f" % (what, low, time))
        for time in self.segment.update_times[-4:]:
            if low - 1.0 <= time <= high + 1.0:
                raise TimingError("%s at slot %.1f meets a commit at slot %.1f" % (what, low, time))

    def check_apart(self, low, high, times, what):
        for time in times:
            if low - DECISION_MARGIN_SLOTS <= time <= high + DECISION_MARGIN_SLOTS:
                raise TimingError("%s between slots %.1f and %.1f meets an event at slot %.1f" % (what, low, high, time))

    def run_operation(self, index, low, high, base):
        operation = self.operations[index]
        kind = operation["kind"]
        data = operation.get("data", 0)
        shortest, longest = action_cycles(kind, data)
        end_low = low + shortest / SLOT_CYCLES
        end_high = high + longest / SLOT_CYCLES
        moment = (low + end_high) / 2.0
        if kind == OP_WRITE:
            self.drain(moment)
            if self.segment.chip_count and low < base + 18.9:
                raise TimingError("write of %#x less than 400 cycles after a chip" % operation["address"])
            self.register_write(operation["address"], data & 0xFFFFFFFF, moment, low, end_high)
            return end_low, end_high
        if kind == OP_READ:
            self.drain(moment)
            self.results[index] = self.register_read(operation["address"], moment, low, end_high)
            return end_low, end_high
        if kind == OP_POLL:
            return self.poll(index, low, high)
        if kind == OP_CORE_RESET:
            self.drain(moment)
            self.close_segment()
            self.events = []
            self.segment = Segment(self, self.segment.number + 1, self.sink_mode, self.capacity)
            self.segments.append(self.segment)
            return end_low, end_high
        if kind == OP_SINK:
            self.drain(moment)
            self.sink_mode = data
            self.segment.link.modes.append((low, end_high, data))
            return end_low, end_high
        return end_low, end_high

    def poll(self, index, low, high):
        operation = self.operations[index]
        data = operation["data"]
        mask = operation.get("mask", 0xFFFFFFFF)
        spacing = sum(POLL_READ_CYCLES) / 2.0 / SLOT_CYCLES
        reads = 0
        while True:
            reads += 1
            if reads > POLL_READ_LIMIT:
                raise TimingError("poll of %#x never matches" % operation["address"])
            moment = (low + high) / 2.0 + (reads - 0.5) * spacing
            self.drain(moment)
            value = self.register_read(operation["address"], moment, moment, moment, polled=True)
            if (value ^ data) & mask == 0:
                break
        self.results[index] = value
        end_low = low + POLL_READ_CYCLES[0] / SLOT_CYCLES
        end_high = high + reads * POLL_READ_CYCLES[1] / SLOT_CYCLES
        if operation["address"] == STATUS and self.segment.busy_until is not None:
            busy_low, busy_high = self.segment.busy_until
            end_low = max(end_low, busy_low)
            end_high = max(end_high, busy_high + 2 * POLL_READ_CYCLES[1] / SLOT_CYCLES)
            if not value & STATUS_SCRAMBLER_BUSY:
                self.segment.busy_until = None
        return end_low, end_high

    def register_write(self, address, data, moment, low, high):
        segment = self.segment
        if address == CTRL:
            adapt = bool(data & CTRL_ADAPT)
            if (data & CTRL_APPLY) or adapt != segment.adapt:
                self.check_quiet(low, high, "CTRL write", enabling=adapt)
            if data & CTRL_APPLY:
                if segment.adapt or adapt:
                    segment.flags |= FLAG_APPLY_REJECTED
                else:
                    self.push(math.floor(moment) + 1.0, "apply", None)
            if segment.adapt and not adapt:
                self.events = [event for event in self.events if event[2] != segment.number or event[3] == "apply"]
                heapq.heapify(self.events)
                segment.staging_real = segment.live_real.copy()
                segment.staging_imaginary = segment.live_imaginary.copy()
                segment.staging_delay = segment.live_delay
            segment.adapt = adapt
            if data & CTRL_ARM:
                self.check_frame_start(low, high, "ARM write")
                self.check_apart(low, high, segment.shadow_load_times, "ARM write")
                if segment.frame_running:
                    segment.armed = True
                else:
                    segment.live_mask = segment.shadow_mask
                    segment.live_modulation = segment.shadow_modulation
            return
        if address == FLAGS:
            if data & FLAG_SYM_OVERRUN:
                self.check_overrun(low, high, "FLAGS write")
                segment.overrun_cleared = (low + high) / 2.0
            segment.flags &= ~(data & 0x1F)
            return
        if TAP_BASE <= address < TAP_BASE + 64 and (address - TAP_BASE) % 32 >= self.taps:
            return
        if address == DELAY or TAP_BASE <= address < TAP_BASE + 64:
            self.check_quiet(low, high, "tap write")
            if segment.adapt:
                segment.flags |= FLAG_TAP_REJECTED
                return
            if address == DELAY:
                segment.staging_delay = min(data & 0x1F, self.maximum_delay)
                return
            antenna = (address - TAP_BASE) // 32
            tap = (address - TAP_BASE) % 32
            segment.staging_real[antenna, tap] = signed(data, 16)
            segment.staging_imaginary[antenna, tap] = signed(data >> 16, 16)
            return
        if address == STEP:
            self.check_quiet(low, high, "STEP write")
            segment.step = data & 0xFFFF
            return
        if address == REGULARIZER:
            self.check_quiet(low, high, "REGULARIZER write")
            segment.regularizer = data & 0xFFFFFF
            return
        if address in (CODE_MASK, MODULATION):
            if segment.armed:
                self.check_apart(low, high, segment.shadow_load_times, "shadow write while armed")
                segment.flags |= FLAG_SHADOW_REJECTED
                return
            if address == CODE_MASK:
                segment.shadow_mask = data & 0xFFFF
            else:
                segment.shadow_modulation = data
            return
        if address == SCRAMBLING_CODE:
            number = data & 0x1FFF
            segment.code_number = number
            busy_low = low + number / SLOT_CYCLES
            busy_high = high + number / SLOT_CYCLES + 0.5
            segment.pending_start = (start_state(number), busy_low, busy_high)
            segment.busy_until = (busy_low, busy_high)
            return
        if address == PILOT:
            self.check_apart(low, high, segment.symbol_start_times[-1:], "PILOT write")
            segment.pilot = signed(data, 16)
            return
        if address == SLICER_SCALE:
            self.check_apart(low, high, segment.symbol_start_times[-1:], "SLICER_SCALE write")
            segment.slicer_scale = data & 0xFFF
            return

    def check_frame_start(self, low, high, what):
        # FRAME_RUNNING rises with frame chip 0 at the equalizer output. An access between the first marker and that
        # chip would depend on where the design takes the marker, so the cases keep clear of that stretch.
        if self.segment.frame_pending:
            raise TimingError("%s between the first frame marker and the frame start" % what)
        self.check_apart(low, high, self.segment.frame_start_times[:1], what)

    def check_overrun(self, low, high, what):
        for first, last in self.segment.link.discards().values():
            if low - DECISION_MARGIN_SLOTS <= max(first, last) and high + DECISION_MARGIN_SLOTS >= min(first, last):
                raise TimingError("%s meets a half-slot discard" % what)

    def register_read(self, address, moment, low, high, polled=False):
        segment = self.segment
        if address == CTRL:
            self.check_apart(low, high, segment.shadow_load_times, "CTRL read")
            return (CTRL_ADAPT if segment.adapt else 0) | (CTRL_ARM if segment.armed else 0)
        if address == FLAGS:
            self.check_overrun(low, high, "FLAGS read")
            flags = segment.flags & ~FLAG_SYM_OVERRUN
            for first, last in segment.link.discards().values():
                if segment.overrun_cleared < min(first, last) and max(first, last) < low:
                    flags |= FLAG_SYM_OVERRUN
            return flags
        if address == STATUS:
            self.check_frame_start(low, high, "STATUS read")
            busy = 0
            if segment.busy_until is not None:
                busy_low, busy_high = segment.busy_until
                if not polled and low - DECISION_MARGIN_SLOTS <= busy_high and high + DECISION_MARGIN_SLOTS >= busy_low:
                    raise TimingError("STATUS read meets the end of the scrambler's busy time")
                if moment < (busy_low + busy_high) / 2.0:
                    busy = STATUS_SCRAMBLER_BUSY
            return busy | (STATUS_FRAME_RUNNING if segment.frame_running else 0)
        if address == DELAY:
            self.check_quiet(low, high, "DELAY read")
            return segment.live_delay
        if address == STEP:
            return segment.step
        if address == REGULARIZER:
            return segment.regularizer
        if address == CODE_MASK:
            self.check_apart(low, high, segment.shadow_load_times, "CODE_MASK read")
            return segment.live_mask
        if address == MODULATION:
            self.check_apart(low, high, segment.shadow_load_times, "MODULATION read")
            return segment.live_modulation
        if address == SCRAMBLING_CODE:
            return segment.code_number
        if address == PILOT:
            return segment.pilot & 0xFFFF
        if address == SLICER_SCALE:
            return segment.slicer_scale
        if address == CHIP_COUNT:
            return segment.chip_count
        if address == LAST_COMMIT:
            self.check_quiet(low, high, "LAST_COMMIT read")
            return segment.last_commit
        if address == COMMIT_COUNT:
            self.check_quiet(low, high, "COMMIT_COUNT read")
            return segment.commit_count
        if TAP_BASE <= address < TAP_BASE + 64:
            antenna = (address - TAP_BASE) // 32
            tap = (address - TAP_BASE) % 32
            if tap >= self.taps:
                return 0
            self.check_quiet(low, high, "tap read")
            real = int(segment.live_real[antenna, tap]) & 0xFFFF
            imaginary = int(segment.live_imaginary[antenna, tap]) & 0xFFFF
            return imaginary << 16 | real
        return 0

    def process_chip(self, line, fir_slot):
        segment = self.segment
        chip = segment.chip_count
        data = line["data"]
        position = segment.padding + 2 * chip
        for antenna in range(2):
            word = data >> (32 * antenna) & 0xFFFFFFFF
            segment.samples_real[antenna, position] = signed(word, 8)
            segment.samples_imaginary[antenna, position] = signed(word >> 8, 8)
            segment.samples_real[antenna, position + 1] = signed(word >> 16, 8)
            segment.samples_imaginary[antenna, position + 1] = signed(word >> 24, 8)
        segment.chip_count += 1
        segment.fir_slots.append(fir_slot)
        segment.markers.append(bool(line.get("frame")))
        if line.get("frame") and not segment.frame_running:
            segment.frame_pending = True
        window_end = chip - (self.maximum_delay - segment.live_delay)
        indices = 2 * window_end + 1 - self.tap_index + segment.padding
        real = segment.samples_real[:, indices]
        imaginary = segment.samples_imaginary[:, indices]
        accumulator_real = int(np.sum(segment.live_real * real - segment.live_imaginary * imaginary))
        accumulator_imaginary = int(np.sum(segment.live_real * imaginary + segment.live_imaginary * real))
        rounded_real = (accumulator_real + (1 << 9)) >> 10
        rounded_imaginary = (accumulator_imaginary + (1 << 9)) >> 10
        output_real = min(max(rounded_real, -CHIP_LIMIT), CHIP_LIMIT)
        output_imaginary = min(max(rounded_imaginary, -CHIP_LIMIT), CHIP_LIMIT)
        if (output_real, output_imaginary) != (rounded_real, rounded_imaginary):
            self.trace_clipped.append((segment.number, chip, rounded_real, rounded_imaginary))
        self.despread_chip(chip, window_end, fir_slot, output_real, output_imaginary)

    def despread_chip(self, chip, window_end, fir_slot, output_real, output_imaginary):
        segment = self.segment
        source = chip - self.maximum_delay
        marker = source >= 0 and segment.markers[source]
        wrap = segment.frame_chip == FRAME_CHIPS - 1
        if marker and segment.frame_chip is not None and not wrap:
            self.restart_drop(fir_slot)
        if marker or wrap:
            self.start_frame(fir_slot, source if marker else None)
            segment.frame_chip = 0
        elif segment.frame_chip is not None:
            segment.frame_chip += 1
        else:
            self.trace_chips.append((segment.number, chip, None, output_real, output_imaginary))
            return
        frame_chip = segment.frame_chip
        self.trace_chips.append((segment.number, chip, (segment.frame_index, frame_chip), output_real, output_imaginary))
        code_real = int(segment.code_real[frame_chip])
        code_imaginary = int(segment.code_imaginary[frame_chip])
        if frame_chip % SYMBOL_CHIPS == 0:
            segment.symbol_chips = []
            segment.symbol_settings = (segment.live_mask, segment.live_modulation, segment.pilot, segment.slicer_scale)
            segment.symbol_start_times.append(fir_slot)
        descrambled_real = output_real * code_real + output_imaginary * code_imaginary
        descrambled_imaginary = output_imaginary * code_real - output_real * code_imaginary
        segment.symbol_chips.append((descrambled_real, descrambled_imaginary, code_real, code_imaginary, window_end, segment.live_delay, chip))
        boundary = frame_chip - (SUBFRAME_OFFSET - 1)
        if boundary >= 0 and boundary % SUBFRAME_CHIPS == 0:
            segment.shadow_load_times.append(fir_slot)
            if segment.armed:
                segment.live_mask = segment.shadow_mask
                segment.live_modulation = segment.shadow_modulation
                segment.armed = False
        if frame_chip % SYMBOL_CHIPS == SYMBOL_CHIPS - 1:
            self.finish_symbol(fir_slot)

    def restart_drop(self, fir_slot):
        segment = self.segment
        if segment.half_slot is not None:
            segment.half_slots[segment.half_slot]["dropped"] = True
            segment.link.drops.append((segment.half_slot, fir_slot))
        segment.half_slot = None

    def start_frame(self, fir_slot, marker_chip):
        segment = self.segment
        if segment.pending_start is not None:
            state, busy_low, busy_high = segment.pending_start
            if busy_low - DECISION_MARGIN_SLOTS <= fir_slot <= busy_high + DECISION_MARGIN_SLOTS:
                raise TimingError("frame start at slot %.1f meets the end of the scrambler's busy time" % fir_slot)
            if busy_high < fir_slot:
                segment.stored_start = state
                segment.pending_start = None
        segment.code_real, segment.code_imaginary = frame_code(segment.stored_start)
        segment.frame_running = True
        segment.frame_pending = False
        segment.frame_start_times.append(fir_slot)
        segment.frame_index += 1
        segment.frame_marker_chip = marker_chip
        segment.symbol_chips = []
        segment.period_sum = (0, 0)
        segment.half_slot = None

    def finish_symbol(self, fir_slot):
        segment = self.segment
        symbol = segment.frame_chip // SYMBOL_CHIPS
        chips = segment.symbol_chips
        mask, modulation, pilot, scale = segment.symbol_settings
        descrambled_real = np.array([entry[0] for entry in chips], dtype=np.int64)
        descrambled_imaginary = np.array([entry[1] for entry in chips], dtype=np.int64)
        transform_real = HADAMARD @ descrambled_real
        transform_imaginary = HADAMARD @ descrambled_imaginary
        check_width([descrambled_real, descrambled_imaginary], 13, "descrambled chip")
        check_width([transform_real, transform_imaginary], 17, "FHT output")
        symbols = []
        for code in range(CODES):
            row = bit_reverse4(code)
            symbols.append((saturate((int(transform_real[row]) + 1) >> 1, 16), saturate((int(transform_imaginary[row]) + 1) >> 1, 16)))
        if symbol % PERIOD_SYMBOLS == 0:
            segment.period_sum = (0, 0)
        segment.period_sum = (segment.period_sum[0] + int(transform_real[0]), segment.period_sum[1] + int(transform_imaginary[0]))
        check_width(segment.period_sum, 21, "CPICH sum")
        errors = symbol_errors(symbols, mask, modulation, scale)
        if symbol % PERIOD_SYMBOLS == PERIOD_SYMBOLS - 1:
            pilot_real = (segment.period_sum[0] + 16) >> 5
            pilot_imaginary = (segment.period_sum[1] + 16) >> 5
            errors[0] = (saturate(pilot - pilot_real, 16), saturate(pilot - pilot_imaginary, 16))
        error_real = np.array([error[0] for error in errors], dtype=np.int64)
        error_imaginary = np.array([error[1] for error in errors], dtype=np.int64)
        respread_real = OVSF16.T @ error_real
        respread_imaginary = OVSF16.T @ error_imaginary
        code_real = np.array([entry[2] for entry in chips], dtype=np.int64)
        code_imaginary = np.array([entry[3] for entry in chips], dtype=np.int64)
        scrambled_real = respread_real * code_real - respread_imaginary * code_imaginary
        scrambled_imaginary = respread_real * code_imaginary + respread_imaginary * code_real
        check_width([respread_real, respread_imaginary], 20, "respread sum")
        check_width([scrambled_real, scrambled_imaginary], 21, "scrambled error")
        chip_error_real = saturate_array((scrambled_real + 16) >> 5, 12)
        chip_error_imaginary = saturate_array((scrambled_imaginary + 16) >> 5, 12)
        record = {
            "segment": segment.number,
            "frame": segment.frame_index,
            "marker": segment.frame_marker_chip,
            "symbol": symbol,
            "symbols": symbols,
            "errors": errors,
            "transform": (transform_real, transform_imaginary),
            "period_sum": segment.period_sum,
            "respread": (respread_real, respread_imaginary),
            "scrambled": (scrambled_real, scrambled_imaginary),
            "chip_errors": (chip_error_real, chip_error_imaginary),
            "window_ends": [entry[4] for entry in chips],
            "delay_changed": len({entry[5] for entry in chips}) > 1,
            "last_chip": chips[-1][6],
            "fir_slot": fir_slot,
            "used": False,
        }
        self.trace_symbols.append(record)
        self.store_symbol(symbol, symbols, fir_slot)
        self.push(fir_slot + self.divide_start, "step_read", record)
        self.push(fir_slot + ADAPT_CHECK_SLOTS, "adapt_check", record)

    def store_symbol(self, symbol, symbols, fir_slot):
        segment = self.segment
        index = symbol % HALF_SLOT_SYMBOLS
        if index == 0:
            segment.half_slot_counter += 1
            segment.half_slot = segment.half_slot_counter
            segment.half_slots[segment.half_slot] = {
                "number": symbol // HALF_SLOT_SYMBOLS,
                "frame": segment.frame_index,
                "symbols": [],
                "complete": False,
                "dropped": False,
            }
            segment.link.requests.append((segment.half_slot, segment.symbol_start_times[-1], fir_slot))
        if segment.half_slot is None:
            return
        entry = segment.half_slots[segment.half_slot]
        entry["symbols"].append(symbols)
        if index == HALF_SLOT_SYMBOLS - 1:
            entry["complete"] = True
            segment.link.completes.append((segment.half_slot, fir_slot))
            segment.half_slot = None

    def adapt_check(self, time, record):
        segment = self.segment
        if not segment.adapt or record["delay_changed"]:
            return
        record["used"] = True
        self.push(record["fir_slot"] + COMMIT_SLOTS, "commit", record)

    def gradient(self, record):
        segment = self.segment
        chip_error_real, chip_error_imaginary = record["chip_errors"]
        window_ends = np.array(record["window_ends"], dtype=np.int64)
        positions = 2 * window_ends[:, None] + 1 - self.tap_index[None, :] + segment.padding
        gradient_real = np.zeros((2, self.taps), dtype=np.int64)
        gradient_imaginary = np.zeros((2, self.taps), dtype=np.int64)
        for antenna in range(2):
            real = segment.samples_real[antenna][positions]
            imaginary = segment.samples_imaginary[antenna][positions]
            gradient_real[antenna] = chip_error_real @ real + chip_error_imaginary @ imaginary
            gradient_imaginary[antenna] = chip_error_imaginary @ real - chip_error_real @ imaginary
        begin = segment.padding + 2 * max(int(window_ends[0]) - self.maximum_delay, 0)
        end = segment.padding + 2 * int(window_ends[-1]) + 2
        power = 0
        if end > begin:
            real = segment.samples_real[:, begin:end]
            imaginary = segment.samples_imaginary[:, begin:end]
            power = int(np.sum(real * real + imaginary * imaginary))
        check_width([gradient_real, gradient_imaginary], 25, "gradient")
        check_width(power, 23, "input power")
        return gradient_real, gradient_imaginary, power

    def update_commit(self, time, record):
        segment = self.segment
        gradient_real, gradient_imaginary, power = self.gradient(record)
        denominator = record["regularizer"] + power
        if denominator == 0:
            denominator = 1
        step = min((record["step"] << 16) // denominator, 65535)
        delta_real = (step * gradient_real + (1 << 17)) >> 18
        delta_imaginary = (step * gradient_imaginary + (1 << 17)) >> 18
        segment.live_real = saturate_array(segment.live_real + delta_real, 16)
        segment.live_imaginary = saturate_array(segment.live_imaginary + delta_imaginary, 16)
        segment.staging_real = segment.live_real.copy()
        segment.staging_imaginary = segment.live_imaginary.copy()
        record["gradient"] = (gradient_real, gradient_imaginary)
        record["power"] = power
        record["normalized_step"] = step
        segment.update_times.append(time)
        self.record_commit(time, record["last_chip"])

    def apply_commit(self, time):
        segment = self.segment
        segment.live_real = segment.staging_real.copy()
        segment.live_imaginary = segment.staging_imaginary.copy()
        segment.live_delay = segment.staging_delay
        self.record_commit(time, 0xFFFFFFFF)

    def record_commit(self, time, last_chip):
        segment = self.segment
        first_chip = segment.chip_count
        while first_chip > 0 and segment.fir_slots[first_chip - 1] >= time:
            first_chip -= 1
        segment.last_commit = first_chip
        segment.commit_count = (segment.commit_count + 1) & 0xFFFF
        self.commits.append((segment.number, first_chip, last_chip))
        self.trace_taps.append((segment.number, time, first_chip, segment.live_real.copy(), segment.live_imaginary.copy(), segment.live_delay))

    def close_segment(self):
        segment = self.segment
        discards = segment.link.discards()
        segment.discarded = sorted(discards)
        for identity in sorted(segment.half_slots):
            entry = segment.half_slots[identity]
            if entry["dropped"] or not entry["complete"] or identity in discards:
                continue
            for code in range(CODES):
                for index in range(HALF_SLOT_SYMBOLS):
                    real, imaginary = entry["symbols"][index][code]
                    last = code == CODES - 1 and index == HALF_SLOT_SYMBOLS - 1
                    self.words.append((segment.number, last, entry["number"], (real & 0xFFFF) << 16 | (imaginary & 0xFFFF)))


def read_hex(path, digits):
    records = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                records.append(int(text, 16))
    return records


def load_case(folder):
    lines = []
    for value in read_hex(folder + "/chips.hex", 24):
        lines.append({
            "gap": value >> 80 & 0xFFFF,
            "early": bool(value >> 65 & 1),
            "frame": bool(value >> 64 & 1),
            "data": value & ((1 << 64) - 1),
        })
    operations = []
    for value in read_hex(folder + "/ops.hex", 32):
        operations.append({
            "line": value >> 96 & 0xFFFFFFFF,
            "data": value >> 64 & 0xFFFFFFFF,
            "mask": value >> 32 & 0xFFFFFFFF,
            "kind": value >> 24 & 0xFF,
            "address": value >> 16 & 0xFF,
        })
    return lines, operations
