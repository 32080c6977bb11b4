"""Bit-exact reference model of the Redwing-DPD lane, sequencer and capture."""

from dataclasses import dataclass

NUM_SEGMENTS = 7
NUM_THRESHOLDS = 6
WORDS_PER_TAP = 2 * NUM_SEGMENTS
NUM_CONFIGURATIONS = 6
THRESHOLD_ADDRESS = 48
THRESHOLD_SRAM_WORD = 254
SRAM_WORDS = 256

CORDIC_ITERATIONS = 12
CORDIC_INPUT_SHIFT = 4
CORDIC_SCALE = 39797  # 2^16 / K for twelve iterations, rounded

CAPTURE_SAMPLES = 1024
CAPTURE_WORDS = 256
SAMPLES_PER_WORD = 4

ONE_Q2_14 = 1 << 14


# NUMBER FORMATS

def sat16(value):
    return max(-32768, min(32767, value))


def check_signed16(value, name):
    if not -32768 <= value <= 32767:
        raise ValueError(f"{name} {value} is not a signed 16-bit value")
    return value


def check_unsigned16(value, name):
    if not 0 <= value <= 65535:
        raise ValueError(f"{name} {value} is not an unsigned 16-bit value")
    return value


def signed16(field):
    field &= 0xFFFF
    return field - 0x10000 if field & 0x8000 else field


def pack_pair(low, high):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def unpack_pair(word):
    return signed16(word), signed16(word >> 16)


# ENVELOPE

def cordic_stages(i, q):
    check_signed16(i, "I")
    check_signed16(q, "Q")
    x = abs(i) << CORDIC_INPUT_SHIFT
    y = abs(q) << CORDIC_INPUT_SHIFT
    stages = [(x, y)]
    for step in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
        else:
            x, y = x - (y >> step), y + (x >> step)
        stages.append((x, y))
    return stages


def envelope(i, q):
    x = cordic_stages(i, q)[-1][0]
    return (x * CORDIC_SCALE + (1 << 19)) >> 20


# SEGMENTS

def segment(m, thresholds):
    for index in range(NUM_THRESHOLDS - 1, -1, -1):
        if m >= thresholds[index]:
            return index + 1
    return 0


# COEFFICIENT SETS

@dataclass
class CoefSet:
    offsets: list     # offsets[t][s] = (I, Q), Q2.14
    slopes: list      # slopes[t][s] = (I, Q), Q2.14
    thresholds: list  # th[0..5], unsigned Q1.15

    def __post_init__(self):
        if len(self.offsets) != len(self.slopes) or not 1 <= len(self.offsets) <= 3:
            raise ValueError("offsets and slopes must cover one to three taps")
        for table in (self.offsets, self.slopes):
            for row in table:
                if len(row) != NUM_SEGMENTS:
                    raise ValueError("every tap needs seven segments")
                for part_i, part_q in row:
                    check_signed16(part_i, "coefficient")
                    check_signed16(part_q, "coefficient")
        if len(self.thresholds) != NUM_THRESHOLDS:
            raise ValueError("a set has six thresholds")
        for value in self.thresholds:
            check_unsigned16(value, "threshold")

    @property
    def num_taps(self):
        return len(self.offsets)

    @classmethod
    def identity(cls, num_taps):
        offsets = [[(ONE_Q2_14 if tap == 0 else 0, 0)] * NUM_SEGMENTS for tap in range(num_taps)]
        slopes = [[(0, 0)] * NUM_SEGMENTS for tap in range(num_taps)]
        return cls(offsets, slopes, [0] * NUM_THRESHOLDS)

    def to_shadow_words(self):
        words = {}
        for tap in range(self.num_taps):
            for seg in range(NUM_SEGMENTS):
                address = WORDS_PER_TAP * tap + 2 * seg
                words[address] = pack_pair(*self.offsets[tap][seg])
                words[address + 1] = pack_pair(*self.slopes[tap][seg])
        for pair in range(NUM_THRESHOLDS // 2):
            low, high = self.thresholds[2 * pair], self.thresholds[2 * pair + 1]
            words[THRESHOLD_ADDRESS + pair] = pack_pair(low, high)
        return words

    @classmethod
    def from_shadow_words(cls, words, num_taps):
        offsets = []
        slopes = []
        for tap in range(num_taps):
            base = WORDS_PER_TAP * tap
            offsets.append([unpack_pair(words[base + 2 * seg]) for seg in range(NUM_SEGMENTS)])
            slopes.append([unpack_pair(words[base + 2 * seg + 1]) for seg in range(NUM_SEGMENTS)])
        thresholds = []
        for pair in range(NUM_THRESHOLDS // 2):
            word = words[THRESHOLD_ADDRESS + pair]
            thresholds += [word & 0xFFFF, (word >> 16) & 0xFFFF]
        return cls(offsets, slopes, thresholds)


# GAIN AND PRODUCTS

def gain(o, s, m):
    gain_i = (s[0] * m + (o[0] << 15) + (1 << 14)) >> 15
    gain_q = (s[1] * m + (o[1] << 15) + (1 << 14)) >> 15
    return gain_i, gain_q


def output_sample(history, coef_set):
    accumulator_i = 0
    accumulator_q = 0
    for tap, (x_i, x_q, m) in enumerate(history):
        seg = segment(m, coef_set.thresholds)
        gain_i, gain_q = gain(coef_set.offsets[tap][seg], coef_set.slopes[tap][seg], m)
        accumulator_i += gain_i * x_i - gain_q * x_q
        accumulator_q += gain_i * x_q + gain_q * x_i
    y_i = sat16((accumulator_i + (1 << 13)) >> 14)
    y_q = sat16((accumulator_q + (1 << 13)) >> 14)
    return y_i, y_q


def lane_output(samples, coef_sets, num_taps):
    if not 1 <= num_taps <= 3:
        raise ValueError(f"NUM_TAPS {num_taps} is outside 1 to 3")
    changes = list(coef_sets)
    for earlier, later in zip(changes, changes[1:]):
        if later[0] < earlier[0]:
            raise ValueError("coefficient sets must be sorted by first sample index")
    for first, coef_set in changes:
        if coef_set.num_taps != num_taps:
            raise ValueError(f"set from sample {first} has {coef_set.num_taps} taps, not {num_taps}")

    # Outputs ahead of the first listed set use the reset state of the active bank.
    active = CoefSet.identity(num_taps)
    next_change = 0

    history = [(0, 0, 0)] * num_taps
    outputs = []
    for index, (i, q, valid) in enumerate(samples):
        while next_change < len(changes) and changes[next_change][0] <= index:
            active = changes[next_change][1]
            next_change += 1

        if valid:
            x_i, x_q = check_signed16(i, "I"), check_signed16(q, "Q")
        else:
            x_i, x_q = 0, 0
        history = [(x_i, x_q, envelope(x_i, x_q))] + history[:-1]

        y_i, y_q = output_sample(history, active)
        outputs.append((y_i, y_q, bool(valid)))
    return outputs


# POWER AVERAGE

class PowerAverage:
    def __init__(self, k=10):
        self.k = k
        self.accumulator = 0

    @property
    def k(self):
        return self._k

    @k.setter
    def k(self, value):
        if not 4 <= value <= 15:
            raise ValueError(f"power shift {value} is outside 4 to 15")
        self._k = value

    def update(self, m, valid):
        if valid:
            self.accumulator += (m << (15 - self.k)) - (self.accumulator >> self.k)
        return self.value

    @property
    def value(self):
        return min((self.accumulator + (1 << 14)) >> 15, 65535)


def power_trace(samples, k):
    average = PowerAverage(k)
    trace = []
    for i, q, valid in samples:
        m = envelope(i, q) if valid else 0
        trace.append(average.update(m, valid))
    return trace


# SEQUENCER

def weight(base, delta, p, p_ref):
    return sat16(base + (((p - p_ref) * delta + (1 << 14)) >> 15))


def pack_coefficient_word(base, delta):
    return (pack_pair(*delta) << 32) | pack_pair(*base)


def pack_threshold_words(thresholds):
    low = 0
    for index in range(4):
        low |= (thresholds[index] & 0xFFFF) << (16 * index)
    high = pack_pair(thresholds[4], thresholds[5])
    return low, high


def sequencer_set(sram_words, cfg, p, p_ref, num_taps):
    if len(sram_words) != SRAM_WORDS:
        raise ValueError("a coefficient memory holds 256 words")
    if not 0 <= cfg < NUM_CONFIGURATIONS:
        raise ValueError(f"configuration {cfg} is outside 0 to 5")
    check_unsigned16(p, "p")
    check_unsigned16(p_ref, "p_ref")

    first = WORDS_PER_TAP * num_taps * cfg
    shadow = {}
    for address in range(WORDS_PER_TAP * num_taps):
        word = sram_words[first + address]
        base = unpack_pair(word)
        delta = unpack_pair(word >> 32)
        weighted_i = weight(base[0], delta[0], p, p_ref)
        weighted_q = weight(base[1], delta[1], p, p_ref)
        shadow[address] = pack_pair(weighted_i, weighted_q)

    # thresholds copied unweighted
    low = sram_words[THRESHOLD_SRAM_WORD]
    high = sram_words[THRESHOLD_SRAM_WORD + 1]
    shadow[THRESHOLD_ADDRESS] = low & 0xFFFFFFFF
    shadow[THRESHOLD_ADDRESS + 1] = (low >> 32) & 0xFFFFFFFF
    shadow[THRESHOLD_ADDRESS + 2] = high & 0xFFFFFFFF
    return CoefSet.from_shadow_words(shadow, num_taps)


# CAPTURE

def capture_word(samples):
    word = 0
    for position, (i, q) in enumerate(samples):
        word |= pack_pair(i, q) << (32 * position)
    return word


def capture_words(in_samples, out_samples, first_index):
    last = first_index + CAPTURE_SAMPLES
    if first_index < 0 or last > len(in_samples) or last > len(out_samples):
        raise ValueError("capture runs past the supplied samples")

    # input side is the R stage, which holds zero in invalid slots
    inputs = [(i, q) if valid else (0, 0) for i, q, valid in in_samples[first_index:last]]
    outputs = [(i, q) for i, q, valid in out_samples[first_index:last]]

    in_words = []
    out_words = []
    for word in range(CAPTURE_WORDS):
        start = SAMPLES_PER_WORD * word
        in_words.append(capture_word(inputs[start:start + SAMPLES_PER_WORD]))
        out_words.append(capture_word(outputs[start:start + SAMPLES_PER_WORD]))
    return in_words, out_words


# COMMAND AGAINST THE CORE RESET
# Edges are counted in core_clk cycles from C, the cfg_clk edge that starts a
# command's pulse, so even edges are cfg_clk edges too. core_rst_n is first low
# on edge C+k, and the synchronizer's two domain flops pass it on, so a core
# register sees the reset on edge C+k+2 and every later edge.

RESET_DOMAIN_FLOPS = 2


def command_outcome(k, latch_gated=True, count_gated=True):
    def sees_reset(edge):
        return edge >= k + RESET_DOMAIN_FLOPS

    # The slave passes the command on C unless its copy of the core reset,
    # loaded on C-2, already shows the reset.
    if sees_reset(-2):
        return {"passed": False, "taken": False, "answer": "SLVERR", "answer_edge": 0, "stop_edge": None,
                "latches_powers": False, "counted_if_busy": False}

    # The core side takes the command on C+1, and the answer comes from a core
    # register that records on that edge whether the takers were out of reset.
    # The trigger's latch registers have no reset and load on C+1 while the
    # lock flag loaded on C still shows the core side locked. Their load is
    # gated by the sequencer's reset, so they load only with a taken command.
    # Release 2.0 (latch_gated False) loaded them at k = -1 as well. An UPDATE
    # that meets a running update counts in TRIG_IGNORED only when taken.
    # Release 2.0 (count_gated False) counted it at k = -1 as well.
    taken = not sees_reset(1)
    return {
        "passed": True,
        "taken": taken,
        "answer": "OKAY" if taken else "SLVERR",
        "answer_edge": 2,
        "stop_edge": k + RESET_DOMAIN_FLOPS if taken else None,
        "latches_powers": taken if latch_gated else not sees_reset(0),
        "counted_if_busy": taken if count_gated else not sees_reset(0),
    }


# SWAP AGAINST THE CORE RESET
# core_rst_n is first low on edge X+1, so a core register sees the reset from
# X+3. The strobe that releases a waiting swap is first held by its input
# register on edge X+offset. The strobe's edge register resets high, so a
# strobe first held on X+3 or later releases nothing. A released swap passes
# three sequencer stages on the next three edges and reaches every lane's swap
# register on the fourth. It is sent only when its last stage loads before
# the reset, and UPDATE_DONE is raised with that stage.

SWAP_STAGES = 3


def swap_outcome(offset):
    reset_edge = 1 + RESET_DOMAIN_FLOPS
    sent = offset + SWAP_STAGES < reset_edge
    return {"released": offset < reset_edge, "sent": sent, "update_done": sent}


# BUFFER FLAGS
# The read side starts near the centre of the sixteen entries, so the
# synchronized fill (five bits) is read relative to 8. Once reads pass writes
# it wraps to 31 and below, which reads as empty.

BUFFER_CENTRE = 8


def buffer_flags(fill):
    if not 0 <= fill < 32:
        raise ValueError(f"fill {fill} is not a five-bit value")
    centred = (fill - BUFFER_CENTRE) % 32
    if centred >= 16:
        centred -= 32
    return {"underflow": centred < -7, "overflow": centred > 5}
