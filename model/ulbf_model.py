# ============================================================================
# ulbf_model.py -- bit-exact slot-level model of the beamformer
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

ANTENNAS = 16
BEAMS = 4
SAMPLE_BITS = 12
WEIGHT_BITS = 10
FRACTION_BITS = 8
GUARD_LOG2_MIN = 4
GUARD_LOG2_MAX = 8
DUE_MAX = 7
GAIN_MAX = 4095
GAIN_DELAY = 3
AGC_WINDOW = 176
INDEX_MAX = 255
GUARD_MARKER_DELAY = 8
GUARD_SPACING = 8
PARTITION_LATENCY = 5
VECTOR_WORDS = 5
WEIGHT_STAGES_DEFAULT = 2

ID_VALUE = 0x554C4246
ADDR_ID = 0x0000
ADDR_CONTROL = 0x0004
ADDR_STATUS = 0x0008
ADDR_AGC_CONFIG = 0x000C
ADDR_SYMBOL = 0x0010
ADDR_AGC_GAIN = 0x0020
ADDR_WDATA_LOW = 0x0040
ADDR_SCHEDULE = 0x1000
ADDR_CODEBOOK = 0x8000

RESP_OKAY = 0
RESP_SLVERR = 2
RESP_DECERR = 3


# ----------------------------------------------------------------------------
# Bit fields
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def divide_toward_zero(value, log2):
    if value < 0:
        return -((-value) >> log2)
    return value >> log2


def unpack_pairs(word, count, bits):
    pairs = []
    for n in range(count):
        pair = word >> (2 * bits * n)
        pairs.append((signed(pair, bits), signed(pair >> bits, bits)))
    return pairs


def pack_pairs(pairs, bits):
    mask = (1 << bits) - 1
    word = 0
    for n, (value_i, value_q) in enumerate(pairs):
        word |= ((value_i & mask) | ((value_q & mask) << bits)) << (2 * bits * n)
    return word


def unpack_samples(word):
    return unpack_pairs(word, ANTENNAS, SAMPLE_BITS)


def pack_samples(samples):
    return pack_pairs(samples, SAMPLE_BITS)


def unpack_vector(word):
    return unpack_pairs(word, ANTENNAS, WEIGHT_BITS)


def pack_vector(weights):
    return pack_pairs(weights, WEIGHT_BITS)


def vector_words(vector_bits):
    return [(vector_bits >> (64 * w)) & ((1 << 64) - 1) for w in range(VECTOR_WORDS)]


# ----------------------------------------------------------------------------
# AGC arithmetic
# ----------------------------------------------------------------------------

def saturate16(value):
    return clamp(value, -32768, 32767)


def apply_gain(value, gain):
    mantissa = 256 + (gain & 0xFF)
    shift = 20 - ((gain >> 8) & 0xF)
    product = value * mantissa
    return saturate16((product + (1 << (shift - 1))) >> shift)


def detector_level(power):
    if power == 0:
        return 0
    leading = power.bit_length() - 1
    if leading >= 3:
        below = (power >> (leading - 3)) & 7
    else:
        below = (power << (3 - leading)) & 7
    return 8 * leading + below


def pack_beam_sample(value_i, value_q):
    return (value_i & 0xFFFF) | ((value_q & 0xFFFF) << 16)


# ----------------------------------------------------------------------------
# Slot and settings
# ----------------------------------------------------------------------------

@dataclass
class Slot:
    samples: list = field(default_factory=lambda: [(0, 0)] * ANTENNAS)
    valid: bool = False
    first: bool = False
    guard: bool = False
    uplink: bool = False


@dataclass
class Settings:
    guard_log2: int = 4
    agc_target: int = 192
    agc_shift: int = 4


@dataclass
class BeamOutput:
    valid: bool
    first: bool
    data: int
    value_i: int
    value_q: int
    gain: int
    applied_gain: int
    active: bool
    ramp_started: bool


# ----------------------------------------------------------------------------
# Beam partition, one slot per step
# ----------------------------------------------------------------------------

class Beam:
    def __init__(self, weight_stages=WEIGHT_STAGES_DEFAULT):
        if not 1 <= weight_stages <= 4:
            raise ValueError("WEIGHT_STAGES must be 1 to 4")
        self.weight_stages = weight_stages
        self.reset_half()

    def reset_half(self):
        self.accumulators = [0] * (2 * ANTENNAS)
        self.ramp_left = 0
        self.ramp_step = [0] * (2 * ANTENNAS)
        self.ramp_target = [0] * (2 * ANTENNAS)
        self.stage_buffer = deque()
        self.due = 0
        self.overflow = False
        self.word_registers = [0] * 4
        self.gain = 0
        self.filter_state = 0
        self.gain_history = deque([0] * GAIN_DELAY)
        self.symbol_index = INDEX_MAX

    def weights(self):
        shifted = [a >> FRACTION_BITS for a in self.accumulators]
        return list(zip(shifted[0::2], shifted[1::2]))

    def bus_word(self, word, data, preset):
        """One valid weight bus word; returns a completed load or None."""
        if word < 4:
            self.word_registers[word] = data
            return None
        if word == 4:
            vector = 0
            for w in range(4):
                vector |= self.word_registers[w] << (64 * w)
            vector |= data << 256
            return (vector, preset)
        return None

    def _start_ramp(self, vector, guard_log2):
        length_log2 = clamp(guard_log2, GUARD_LOG2_MIN, GUARD_LOG2_MAX)
        targets = []
        for value_i, value_q in unpack_vector(vector):
            targets.append(value_i << FRACTION_BITS)
            targets.append(value_q << FRACTION_BITS)
        self.ramp_target = targets
        self.ramp_step = [divide_toward_zero(t - a, length_log2)
                          for t, a in zip(targets, self.accumulators)]
        self.ramp_left = 1 << length_log2

    def interpolator_step(self, slot, load, settings):
        # request
        if slot.guard:
            self.due = min(self.due + 1, DUE_MAX)

        # start
        preset = None
        if self.ramp_left == 0 and self.due:
            self.due -= 1
            if self.stage_buffer:
                vector, preset = self.stage_buffer.popleft()
                self._start_ramp(vector, settings.guard_log2)

        # ramp
        if self.ramp_left:
            if self.ramp_left == 1:
                self.accumulators = list(self.ramp_target)
            else:
                self.accumulators = [a + s for a, s in zip(self.accumulators, self.ramp_step)]
            self.ramp_left -= 1

        # load
        if load is not None:
            if len(self.stage_buffer) >= self.weight_stages:
                self.overflow = True
            else:
                self.stage_buffer.append(load)
        return preset

    def step(self, slot, load=None, settings=Settings()):
        preset = self.interpolator_step(slot, load, settings)

        # beam sum
        sum_i = 0
        sum_q = 0
        for (sample_i, sample_q), (weight_i, weight_q) in zip(slot.samples, self.weights()):
            sum_i += sample_i * weight_i - sample_q * weight_q
            sum_q += sample_i * weight_q + sample_q * weight_i

        # gain multiply
        applied_gain = self.gain_history[0]
        value_i = apply_gain(sum_i, applied_gain)
        value_q = apply_gain(sum_q, applied_gain)

        # active window
        if slot.first:
            self.symbol_index = 0
        else:
            self.symbol_index = min(self.symbol_index + 1, INDEX_MAX)
        active = slot.valid and slot.uplink and self.symbol_index < AGC_WINDOW

        # loop filter and integrator
        if preset is not None:
            self.gain = preset << 4
            self.filter_state = 0
        elif active:
            level = detector_level(value_i * value_i + value_q * value_q)
            error = settings.agc_target - level
            self.filter_state += ((error << 4) - self.filter_state) >> 1
            self.gain = clamp(self.gain + (self.filter_state >> settings.agc_shift), 0, GAIN_MAX)
        else:
            self.filter_state = 0
        self.gain_history.popleft()
        self.gain_history.append(self.gain)

        valid = slot.valid and slot.uplink
        first = valid and slot.first
        data = pack_beam_sample(value_i, value_q) if valid else 0
        return BeamOutput(valid, first, data, value_i, value_q, self.gain,
                          applied_gain, active, preset is not None)


# ----------------------------------------------------------------------------
# Partition at its ports, with clock gating and resets
# ----------------------------------------------------------------------------

@dataclass
class BusWord:
    word: int
    data: int
    preset: int


@dataclass
class PartitionLine:
    slot: Slot
    run: bool = True
    rst_fast_n: bool = True
    rst_half_n: bool = True
    rst_smp_n: bool = True
    word_a: BusWord = None
    word_b: BusWord = None
    settings: Settings = field(default_factory=Settings)
    fast_delay: int = 0

    def clocked(self):
        return self.run or not (self.rst_fast_n and self.rst_half_n and self.rst_smp_n)


@dataclass
class PartitionResult:
    valid: bool
    first: bool
    data: int
    gain: int
    overflow: bool
    position: int


def fast_reset_edges(lines, passed):
    """clk_fast edges that see rst_fast_n low, numbered 4p at passing clk_smp edge p.

    Next to a gated line a delay of 1 is accepted, which moves clk_fast edges
    alone. Released into a gated line, rst_fast_n holds the gate open for one
    clk_fast edge past the last passing clk_smp edge. That edge is off the
    slot grid and is left out, since the clk_fast domain is in reset there.
    """
    for i, line in enumerate(lines):
        if not 0 <= line.fast_delay <= 3:
            raise ValueError(f"line {i}: fast_delay must be 0 to 3")
        if not line.fast_delay:
            continue
        both = i > 0 and line.clocked() and lines[i - 1].clocked()
        either = i > 0 and (line.clocked() or lines[i - 1].clocked())
        if not (both or (either and line.fast_delay == 1)):
            raise ValueError(f"line {i}: a delayed rst_fast_n needs this line and the one before clocked,"
                             " or one of them and a delay of 1")

    # rst_fast_n follows the line's other inputs by fast_delay clk_fast cycles
    low = set()
    for position, i in enumerate(passed):
        if lines[i].rst_fast_n:
            continue
        following = lines[i + 1].fast_delay if i + 1 < len(lines) and lines[i + 1].clocked() else 0
        low.update(range(4 * position - 3 + lines[i].fast_delay, 4 * position + following + 1))
    return low


def unoffered_slots(fast_low):
    """Slots whose clk_fast stages (edges 4k+5 to 4k+12) see rst_fast_n low."""
    return {(edge - stage) // 4 for edge in fast_low for stage in range(5, 13)
            if (edge - stage) % 4 == 0}


def run_partition(lines, weight_stages=WEIGHT_STAGES_DEFAULT):
    """Output after each line's clk_smp edge, with gated edges removed."""
    beam = Beam(weight_stages)
    passed = [i for i, line in enumerate(lines) if line.clocked()]
    fast_low = fast_reset_edges(lines, passed)
    unoffered = unoffered_slots(fast_low)

    # slots that an smp reset clears in the sample or second register
    cleared = set()
    for position, i in enumerate(passed):
        if not lines[i].rst_smp_n:
            cleared.add(position)
            cleared.add(position - 1)

    outputs = []
    states = []
    for position, i in enumerate(passed):
        line = lines[i]
        if not line.rst_half_n:
            beam.reset_half()

        # bus words before this slot's step
        loads = []
        candidates = []
        if line.rst_half_n and line.word_b:
            candidates.append(line.word_b)
        if position + 1 < len(passed):
            following = lines[passed[position + 1]]
            if following.rst_half_n and following.word_a:
                candidates.append(following.word_a)
        for bus in candidates:
            load = beam.bus_word(bus.word, bus.data, bus.preset)
            if load is not None:
                loads.append(load)
        if len(loads) > 1:
            raise ValueError(f"line {i}: two loads complete before one step")

        slot = Slot() if position in cleared else line.slot
        result = beam.step(slot, loads[0] if loads else None, line.settings)
        outputs.append(result)
        states.append((beam.gain, beam.overflow))

    # output register, loaded at the fifth passing edge after the slot's own,
    # and the port gate with rst_fast_n as seen at that clk_half edge
    results = []
    position = -1
    for i, line in enumerate(lines):
        if line.clocked():
            position += 1
        source = position - PARTITION_LATENCY
        closed = not line.rst_smp_n or 4 * position in fast_low
        if position < 0 or source < 0 or closed or source in unoffered:
            valid, first, data = False, False, 0
        else:
            out = outputs[source]
            valid, first, data = out.valid, out.first, out.data
        gain, overflow = states[position] if position >= 0 else (0, False)
        results.append(PartitionResult(valid, first, data, gain, overflow, position))
    return results, outputs, states, passed


# ----------------------------------------------------------------------------
# Top: register file, sequencer and four partitions
# ----------------------------------------------------------------------------

@dataclass
class TopSlot:
    samples_word: int = 0
    tvalid: bool = False
    uplink: bool = False
    guard: bool = False
    symbol: bool = False
    frame: bool = False


class Top:
    def __init__(self, weight_stages=WEIGHT_STAGES_DEFAULT):
        self.weight_stages = weight_stages
        self.beams = [Beam(weight_stages) for _ in range(BEAMS)]
        self.guard_log2 = 4
        self.swap_pending = False
        self.active_bank = 0
        self.sysref_error = False
        self.guard_overrun = False
        self.agc_target = 192
        self.agc_shift = 4
        self.symbol_index = 0
        self.wdata_low = 0
        self.schedule = {}
        self.codebook = [{}, {}]
        self.last_guard = None
        self.slot_count = 0
        self.guard_history = deque([False] * GUARD_MARKER_DELAY)
        self.pending_loads = {}
        self.load_log = []

    # host port

    def settings(self):
        return Settings(self.guard_log2, self.agc_target, self.agc_shift)

    def status(self):
        overflow = 0
        for b, beam in enumerate(self.beams):
            overflow |= int(beam.overflow) << b
        return (self.active_bank
                | int(self.swap_pending) << 1
                | int(self.sysref_error) << 2
                | int(self.guard_overrun) << 3
                | overflow << 8)

    @staticmethod
    def decode_sram(addr):
        if ADDR_SCHEDULE <= addr < ADDR_SCHEDULE + 0x800:
            offset = addr - ADDR_SCHEDULE
            return ("schedule", None, offset >> 3, 0, (offset >> 2) & 1)
        if addr >= ADDR_CODEBOOK:
            offset = addr - ADDR_CODEBOOK
            bank = offset >> 14
            vector = (offset >> 6) & 0xFF
            word = (offset >> 3) & 7
            return ("codebook", bank, vector, word, (offset >> 2) & 1)
        return None

    def write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr & 3:
            return RESP_DECERR
        sram = self.decode_sram(addr)
        if sram is not None:
            kind, bank, entry, word, high = sram
            if kind == "codebook" and word >= VECTOR_WORDS:
                return RESP_DECERR
            if not high:
                self.wdata_low = data
                return RESP_OKAY
            value = (data << 32) | self.wdata_low
            if kind == "schedule":
                self.schedule[entry] = value
                return RESP_OKAY
            if bank == self.active_bank:
                return RESP_SLVERR
            self.codebook[bank][(entry, word)] = value
            return RESP_OKAY
        if addr == ADDR_CONTROL:
            if data & 1:
                self.swap_pending = True
            self.guard_log2 = (data >> 4) & 0xF
            return RESP_OKAY
        if addr == ADDR_STATUS:
            if data & 4:
                self.sysref_error = False
            if data & 8:
                self.guard_overrun = False
            return RESP_OKAY
        if addr == ADDR_AGC_CONFIG:
            self.agc_target = data & 0xFF
            self.agc_shift = (data >> 8) & 7
            return RESP_OKAY
        if addr == ADDR_WDATA_LOW:
            self.wdata_low = data
            return RESP_OKAY
        if addr in (ADDR_ID, ADDR_SYMBOL) or ADDR_AGC_GAIN <= addr < ADDR_AGC_GAIN + 16:
            return RESP_OKAY
        return RESP_DECERR

    def read(self, addr):
        if addr & 3:
            return RESP_DECERR, 0
        sram = self.decode_sram(addr)
        if sram is not None:
            kind, bank, entry, word, high = sram
            if kind == "codebook":
                if word >= VECTOR_WORDS:
                    return RESP_DECERR, 0
                if bank == self.active_bank:
                    return RESP_SLVERR, 0
                value = self.codebook[bank][(entry, word)]
            else:
                value = self.schedule[entry]
            return RESP_OKAY, (value >> (32 * high)) & 0xFFFFFFFF
        registers = {
            ADDR_ID: ID_VALUE,
            ADDR_CONTROL: self.guard_log2 << 4,
            ADDR_STATUS: self.status(),
            ADDR_AGC_CONFIG: self.agc_target | (self.agc_shift << 8),
            ADDR_SYMBOL: self.symbol_index,
            ADDR_WDATA_LOW: self.wdata_low,
        }
        for b in range(BEAMS):
            registers[ADDR_AGC_GAIN + 4 * b] = self.beams[b].gain
        if addr in registers:
            return RESP_OKAY, registers[addr]
        return RESP_DECERR, 0

    # sequencer

    def _sequence(self, slot, index):
        if slot.symbol:
            self.symbol_index = 0 if slot.frame else (self.symbol_index + 1) & 0xFF
        if not slot.guard:
            return
        if self.last_guard is not None and index - self.last_guard < GUARD_SPACING:
            self.guard_overrun = True
            self.last_guard = index
            return
        self.last_guard = index
        if self.swap_pending:
            self.active_bank ^= 1
            self.swap_pending = False
        entry_index = (self.symbol_index + 1) & 0xFF
        if entry_index not in self.schedule:
            raise ValueError(f"slot {index}: schedule entry {entry_index} was never written")
        entry = self.schedule[entry_index]
        bank = self.codebook[self.active_bank]
        for b in range(BEAMS):
            vector_index = (entry >> (16 * b)) & 0xFF
            preset = (entry >> (16 * b + 8)) & 0xFF
            vector = 0
            for w in range(VECTOR_WORDS):
                if (vector_index, w) not in bank:
                    raise ValueError(f"slot {index}: bank {self.active_bank} vector "
                                     f"{vector_index} word {w} was never written")
                vector |= bank[(vector_index, w)] << (64 * w)
            arrival = index + (4 if b < 2 else 5)
            self.pending_loads.setdefault((arrival, b), []).append((vector, preset))
            self.load_log.append((index, b, entry_index, vector_index, preset))

    def step(self, slot):
        index = self.slot_count
        self.slot_count += 1
        self._sequence(slot, index)

        guard_marker = self.guard_history.popleft()
        self.guard_history.append(slot.guard)
        beam_slot = Slot(unpack_samples(slot.samples_word), slot.tvalid, slot.symbol,
                         guard_marker, slot.uplink)

        outputs = []
        settings = self.settings()
        for b, beam in enumerate(self.beams):
            loads = self.pending_loads.pop((index, b), [])
            if len(loads) > 1:
                raise ValueError(f"slot {index}: two loads for beam {b} in one step")
            outputs.append(beam.step(beam_slot, loads[0] if loads else None, settings))
        return outputs

    def run(self, slots):
        return [self.step(slot) for slot in slots]


def beam_stream_word(outputs):
    """{tuser, tvalid, tdata} of one slot, as in expect.hex."""
    data = 0
    for b, out in enumerate(outputs):
        data |= out.data << (32 * b)
    valid = outputs[0].valid
    first = outputs[0].first
    return data | int(valid) << 128 | int(first) << 129
