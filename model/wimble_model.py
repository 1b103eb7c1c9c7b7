"""Bit-exact beat-level model of the wimble-chest channel tracker."""

from dataclasses import dataclass

# beat kinds
DATA, TRAINING, CONFIGURATION, RESERVED = 0, 1, 2, 3
SOFT_BEAT, STATUS_BEAT = 0, 1

# modulation codes
BPSK, QPSK, QAM16, QAM64 = 0, 1, 2, 3

CHANNELS = 7
ANTENNAS = 4
SUBCARRIERS = 52
LAST = SUBCARRIERS - 1
PILOTS = frozenset((5, 19, 32, 46))

LTS = (
    +1, +1, -1, -1, +1, +1, -1, +1, -1, +1, +1, +1, +1, +1, +1, -1, -1, +1, +1, -1, +1, -1, +1, +1, +1, +1,
    +1, -1, -1, +1, +1, -1, +1, -1, +1, -1, -1, -1, -1, -1, +1, +1, -1, -1, +1, -1, +1, -1, +1, +1, +1, +1,
)

# modulation constants
SOFT_COUNT = (1, 2, 4, 6)
THRESHOLD = (0, 0, 2591, 1264)
RECIPROCAL = (
    {1: 16384},
    {2: 11585},
    {2: 25905, 10: 5181, 18: 2878},
    {2: 53090, 10: 10618, 18: 5899, 26: 4084, 34: 3123, 50: 2124, 58: 1831, 74: 1435, 98: 1083},
)
WINDOW_WEIGHT = {3: 21845, 4: 16384, 5: 13107}

MANTISSA_LIMIT = 32767
SMOOTH_LIMIT = 2**27 - 1
SOFT_LIMIT = 15
EXPONENT_MAX = 15
TRAINING_EXPONENT = 4
VALIDATION_EXPONENTS = (2, 2, 2, 2)
DEFAULT_SHIFT = 18


@dataclass
class Beat:
    kind: int
    channel: int
    subcarrier: int
    data: int


@dataclass
class Output:
    kind: int
    channel: int
    subcarrier: int
    soft: int


# number formats

def rnd(v, n):
    if n == 0:
        return v
    return (v + (1 << (n - 1))) >> n


def asr(v, n):
    return v >> n


def clamp(v, m):
    return -m if v < -m else m if v > m else v


def bitlen(v):
    return v.bit_length()


# packing

def pack_samples(samples):
    word = 0
    for a, (i, q) in enumerate(samples):
        word |= ((q & 0xFFF) << 12 | (i & 0xFFF)) << (24 * a)
    return word


def signed12(v):
    return v - 0x1000 if v & 0x800 else v


def unpack_samples(word):
    return [(signed12(word >> (24 * a) & 0xFFF), signed12(word >> (24 * a + 12) & 0xFFF))
            for a in range(ANTENNAS)]


def soft_values(output, modulation_count=6):
    values = []
    for b in range(modulation_count):
        field = output.soft >> (5 * b) & 31
        values.append(field - 32 if field & 16 else field)
    return values


def decision_word(modulation, li, lq):
    q_index = 0 if modulation == BPSK else (lq + 7) >> 1
    return modulation << 6 | q_index << 3 | (li + 7) >> 1


def decode_decision(word):
    return word >> 6, 2 * (word & 7) - 7, 2 * (word >> 3 & 7) - 7


# demapping

def demap(zi, zq, power, modulation):
    """Levels and soft-value distances of z against the power measure."""
    qt = power * THRESHOLD[modulation]
    t1 = asr(qt, 12)
    t2 = asr(qt, 11)
    t3 = asr(3 * qt, 12)

    levels = []
    extras = []
    for v in (zi, zq):
        a = abs(v)
        if modulation == QAM16:
            m = 1 + 2 * (a >= t1)
            extras.append((t1 - a,))
        elif modulation == QAM64:
            m = 1 + 2 * ((a >= t1) + (a >= t2) + (a >= t3))
            extras.append((t2 - a, t3 - a if a >= t2 else a - t1))
        else:
            m = 1
            extras.append(())
        levels.append(m if v >= 0 else -m)

    if modulation == BPSK:
        return levels[0], 0, [zi]
    distances = [zi, *extras[0], zq, *extras[1]]
    return levels[0], levels[1], distances


# combination

def combine(samples, mantissas, exponents):
    """Antenna sum z = sum conj(M) Y and power Q, both in units of 2^xmin."""
    xmin = min(exponents)
    zi = zq = power = 0
    for (yi, yq), (mi, mq), x in zip(samples, mantissas, exponents):
        align = x - xmin
        zi += (mi * yi + mq * yq) >> align
        zq += (mi * yq - mq * yi) >> align
        power += (mi * mi + mq * mq) >> (2 * x - xmin)
    return zi, zq, power, xmin


def soft_word(distances, shift):
    word = 0
    for b, d in enumerate(distances):
        word |= (clamp(rnd(d, shift), SOFT_LIMIT) & 31) << (5 * b)
    return word


# raw estimate and validation

def raw_estimate(samples, li, lq, modulation):
    """Validation estimate Hv (units of Y/4) and smoothing input Vraw per antenna."""
    reciprocal = RECIPROCAL[modulation][li * li + lq * lq]
    validation = []
    smoothing = []
    for yi, yq in samples:
        ri = (yi * li + yq * lq) * reciprocal
        rq = (yq * li - yi * lq) * reciprocal
        validation.append((clamp(rnd(ri, 12), MANTISSA_LIMIT), clamp(rnd(rq, 12), MANTISSA_LIMIT)))
        smoothing.append((clamp(rnd(ri, 2), SMOOTH_LIMIT), clamp(rnd(rq, 2), SMOOTH_LIMIT)))
    return validation, smoothing


def validate(validation, previous_samples, previous_word):
    modulation, stored_i, stored_q = decode_decision(previous_word)
    zi, zq, power, _ = combine(previous_samples, validation, VALIDATION_EXPONENTS)
    li, lq, _ = demap(zi, zq, power, modulation)
    return li == stored_i and (modulation == BPSK or lq == stored_q)


# smoothing scale

def old_value(m, xr):
    if xr <= 12:
        return m << (12 - xr)
    return rnd(m, xr - 12)


def mantissa(a, xw):
    if xw <= 12:
        return clamp(rnd(a, 12 - xw), MANTISSA_LIMIT)
    return clamp(a << (xw - 12), MANTISSA_LIMIT)


def write_exponent_for(peak):
    return min(max(26 - bitlen(peak), 0), EXPONENT_MAX)


class Symbol:
    """The open symbol: its tags and the smoothing inputs of its beats so far."""

    def __init__(self, channel, kind, writing):
        self.channel = channel
        self.kind = kind
        self.writing = writing
        self.expected = 0
        self.update = [[] for _ in range(ANTENNAS)]
        self.old = [[] for _ in range(ANTENNAS)]
        self.accepted = []


class Model:
    def __init__(self):
        # memories, not touched by reset
        self.estimate = [[[(0, 0)] * 64 for _ in range(ANTENNAS)] for _ in range(8)]
        self.samples = [[[((0, 0),) * ANTENNAS] * 64 for _ in range(8)] for _ in range(2)]
        self.decisions = [[[0] * 64 for _ in range(8)] for _ in range(2)]
        self.reset()

    def reset(self):
        self.modulation = [BPSK] * 8
        self.soft_shift = [DEFAULT_SHIFT] * 8
        self.trained = [False] * 8
        self.order_error = False
        self.malformed = False
        self.read_exponent = [[0] * ANTENNAS for _ in range(8)]
        self.write_exponent = [[0] * ANTENNAS for _ in range(8)]
        self.peak = [[0] * ANTENNAS for _ in range(8)]
        self.bank = [0] * 8
        self.symbol = None
        self.last_accept = None
        self.last_decision = None

    def step(self, beat):
        self.last_accept = None
        self.last_decision = None
        kind, channel, subcarrier = beat.kind, beat.channel, beat.subcarrier

        symbol = self.symbol
        if symbol is not None:
            if channel == symbol.channel and kind == symbol.kind and subcarrier == symbol.expected:
                return self.symbol_beat(beat)
            status_flags = self.status_flags()
            self.break_symbol()
            broke = True
        else:
            status_flags = self.status_flags()
            broke = False

        # judge the beat on its own
        if channel >= CHANNELS or kind >= RESERVED:
            self.malformed = True
            if channel < CHANNELS:
                self.trained[channel] = False
            return []
        if kind == CONFIGURATION:
            return [self.configure(beat, status_flags, broke)]
        if subcarrier != 0:
            self.order_error = True
            self.trained[channel] = False
            return []
        self.open_symbol(channel, kind)
        return self.symbol_beat(beat)

    # beat order

    def break_symbol(self):
        channel = self.symbol.channel
        self.bank[channel] ^= 1
        self.trained[channel] = False
        self.order_error = True
        self.symbol = None

    def open_symbol(self, channel, kind):
        writing = kind == TRAINING or self.trained[channel]
        self.symbol = Symbol(channel, kind, writing)
        if not writing:
            return

        # write exponent, once per symbol
        for a in range(ANTENNAS):
            if kind == TRAINING:
                self.write_exponent[channel][a] = TRAINING_EXPONENT
            else:
                self.write_exponent[channel][a] = write_exponent_for(self.peak[channel][a])
            self.peak[channel][a] = 0

    def close_symbol(self):
        symbol = self.symbol
        channel = symbol.channel
        if symbol.writing:
            self.read_exponent[channel] = list(self.write_exponent[channel])
        if symbol.kind == TRAINING:
            self.trained[channel] = True
        self.bank[channel] ^= 1
        self.symbol = None

    # configuration and status

    def status_flags(self):
        flags = sum(1 << c for c in range(CHANNELS) if self.trained[c])
        return flags | self.order_error << 7 | self.malformed << 8

    def configure(self, beat, status_flags, broke):
        channel = beat.channel
        self.modulation[channel] = beat.data & 3
        self.soft_shift[channel] = beat.data >> 2 & 31
        if beat.data >> 7 & 1:
            # an error raised by this very beat survives its own clear
            self.order_error = broke
            self.malformed = False
        word = status_flags | self.modulation[channel] << 10 | self.soft_shift[channel] << 12
        return Output(STATUS_BEAT, channel, 0, word)

    # data and training beats

    def symbol_beat(self, beat):
        symbol = self.symbol
        channel, k = symbol.channel, beat.subcarrier
        samples = unpack_samples(beat.data)
        exponents = self.read_exponent[channel]
        mantissas = [self.estimate[channel][a][k] for a in range(ANTENNAS)]

        # symbol store and previous decisions
        bank = self.bank[channel]
        previous_samples = self.samples[1 - bank][channel][k]
        previous_word = self.decisions[1 - bank][channel][k]
        self.samples[bank][channel][k] = tuple(samples)

        outputs = []
        if symbol.kind == TRAINING:
            modulation, li, lq = BPSK, LTS[k], 0
            validation, smoothing = raw_estimate(samples, li, lq, modulation)
            accepted = True
        else:
            modulation = BPSK if k in PILOTS else self.modulation[channel]
            zi, zq, power, xmin = combine(samples, mantissas, exponents)
            li, lq, distances = demap(zi, zq, power, modulation)
            soft = 0
            if self.trained[channel]:
                soft = soft_word(distances, xmin + self.soft_shift[channel])
            outputs.append(Output(SOFT_BEAT, channel, k, soft))
            validation, smoothing = raw_estimate(samples, li, lq, modulation)
            accepted = validate(validation, previous_samples, previous_word)

        self.decisions[bank][channel][k] = decision_word(modulation, li, lq)
        self.last_decision = (modulation, li, lq)
        self.last_accept = accepted

        if symbol.writing:
            self.smooth(symbol, k, mantissas, exponents, smoothing, accepted)

        symbol.expected = k + 1
        if k == LAST:
            self.close_symbol()
        return outputs

    # estimate update and smoothing

    def smooth(self, symbol, k, mantissas, exponents, smoothing, accepted):
        for a in range(ANTENNAS):
            mi, mq = mantissas[a]
            old = (old_value(mi, exponents[a]), old_value(mq, exponents[a]))
            symbol.old[a].append(old)
            symbol.update[a].append(smoothing[a] if accepted else old)
        symbol.accepted.append(accepted)

        if k >= 2:
            self.write_centre(symbol, k - 2)
        if k == LAST:
            self.write_centre(symbol, LAST - 1)
            self.write_centre(symbol, LAST)

    def write_centre(self, symbol, centre):
        channel = symbol.channel
        low, high = max(centre - 2, 0), min(centre + 2, LAST)
        weight = WINDOW_WEIGHT[high - low + 1]
        training = symbol.kind == TRAINING
        accepted = symbol.accepted[centre]

        for a in range(ANTENNAS):
            window = symbol.update[a][low:high + 1]
            old = symbol.old[a][centre]
            xw = self.write_exponent[channel][a]
            word = []
            for part in (0, 1):
                w = rnd(sum(u[part] for u in window) * weight, 16)
                if training:
                    value = w
                elif accepted:
                    value = rnd(w + old[part], 1)
                else:
                    value = old[part]
                if abs(value) > self.peak[channel][a]:
                    self.peak[channel][a] = abs(value)
                word.append(mantissa(value, xw))
            self.estimate[channel][a][centre] = tuple(word)
