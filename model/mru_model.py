import math

TONES = 8
LANES = 8
QUBITS = LANES * TONES
STRIDE_SAMPLES = 32
STRIDES = 16
WINDOW = STRIDE_SAMPLES * STRIDES
SEGMENT_SAMPLES = 4
SEGMENTS = WINDOW // SEGMENT_SAMPLES

MASK32 = (1 << 32) - 1

# PACKET TYPES
READOUT_START = 0
WEIGHT_WRITE = 1
RECORD_WRITE = 2
NCO_WRITE = 3
PACKET_BEATS = {READOUT_START: 2, WEIGHT_WRITE: 4, RECORD_WRITE: 3, NCO_WRITE: 1}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# NCO

QUARTER = [math.floor(2047 * math.sin(math.pi / 2 * (m + 0.5) / 256) + 0.5) for m in range(256)]


def sine(p):
    m = p & 0xFF
    quadrant = (p >> 8) & 3
    if quadrant == 0:
        return QUARTER[m]
    if quadrant == 1:
        return QUARTER[255 - m]
    if quadrant == 2:
        return -QUARTER[m]
    return -QUARTER[255 - m]


def nco(start, increment, n):
    phase = (start + n * increment) & MASK32
    p = phase >> 22
    return sine((p + 256) & 0x3FF), sine(p)


# MIXER AND INTEGRATOR

def mix(i, q, cos, sin):
    mix_i = (i * cos + q * sin + 512) >> 10
    mix_q = (q * cos - i * sin + 512) >> 10
    assert fits(mix_i, 14) and fits(mix_q, 14)
    return mix_i, mix_q


def weight(word, tone):
    field = (word >> (16 * tone)) & 0xFFFF
    return signed(field, 8), signed(field >> 8, 8)


def mixed_tone(samples, start, increment):
    result = []
    for n, (i, q) in enumerate(samples[:WINDOW]):
        cos, sin = nco(start, increment, n)
        result.append(mix(i, q, cos, sin))
    return result


def snapshots(mixed, words, tone):
    acc = 0
    result = []
    for n, (mix_i, mix_q) in enumerate(mixed):
        w_i, w_q = weight(words[n // SEGMENT_SAMPLES], tone)
        acc += mix_i * w_i - mix_q * w_q
        assert fits(acc, 32)
        if n % STRIDE_SAMPLES == STRIDE_SAMPLES - 1:
            result.append(acc)
    return result


# TEST RECORD AND DECISION

class Record:
    def __init__(self, scale, offset, upper, lower, min_stride, max_stride):
        assert fits(scale, 16) and fits(offset, 20)
        assert fits(upper, 24) and fits(lower, 24)
        assert 0 <= min_stride < 16 and 0 <= max_stride < 16
        self.scale = scale
        self.offset = offset
        self.upper = upper
        self.lower = lower
        self.min_stride = min_stride
        self.max_stride = max_stride

    def pack(self):
        bits = (self.scale & 0xFFFF) << 76
        bits |= (self.offset & 0xFFFFF) << 56
        bits |= (self.upper & 0xFFFFFF) << 32
        bits |= (self.lower & 0xFFFFFF) << 8
        bits |= self.min_stride << 4
        bits |= self.max_stride
        return bits

    @classmethod
    def unpack(cls, bits):
        return cls(signed(bits >> 76, 16), signed(bits >> 56, 20), signed(bits >> 32, 24),
                   signed(bits >> 8, 24), (bits >> 4) & 15, bits & 15)


def likelihood(record, snapshot, stride):
    value = ((record.scale * snapshot) >> 22) + record.offset * stride
    assert fits(value, 26)
    return value


def decide(record, snapshot, stride):
    value = likelihood(record, snapshot, stride)
    if stride - 1 < record.min_stride:
        return None
    if value >= record.upper:
        return 1
    if value <= record.lower:
        return 0
    if stride - 1 >= record.max_stride or stride == STRIDES:
        return 1 if value >= 0 else 0
    return None


# RESULT BEAT

def result_beat(lane, stride, error, tag, mask, values):
    return (lane << 29) | (stride << 24) | (error << 23) | ((tag & 0x7F) << 16) | (mask << 8) | values


def beat_fields(beat):
    return {"lane": beat >> 29, "stride": (beat >> 24) & 31, "error": (beat >> 23) & 1,
            "tag": (beat >> 16) & 0x7F, "mask": (beat >> 8) & 0xFF, "values": beat & 0xFF}


# SEQUENCER PACKETS

def header(packet_type, field_a, field_b, word):
    return (1 << 63) | (packet_type << 60) | ((field_a & 0xFF) << 48) | ((field_b & 0xFFFF) << 32) | (word & MASK32)


def data_beat(word, reserved=0):
    return ((reserved & 0x7FFFFFFF) << 32) | (word & MASK32)


def readout_start(tag, mask):
    return [header(READOUT_START, tag & 0x7F, 0, mask), data_beat(mask >> 32)]


def weight_write(lane, segment, word):
    return [header(WEIGHT_WRITE, lane, segment, word)] + [data_beat(word >> (32 * k)) for k in (1, 2, 3)]


def record_write(qubit, record):
    bits = record.pack()
    return [header(RECORD_WRITE, qubit, 0, bits), data_beat(bits >> 32), data_beat(bits >> 64)]


def nco_write(lane, tone, phase, value):
    return [header(NCO_WRITE, lane, tone | (phase << 8), value)]


# WHOLE UNIT

class Unit:
    """Configuration state and packet decoder, with the result beats of one readout."""

    def __init__(self):
        self.weights = [[0] * SEGMENTS for _ in range(LANES)]
        self.records = [Record(0, 0, 0, 0, 0, 0) for _ in range(QUBITS)]
        self.nco_start = [[0] * TONES for _ in range(LANES)]
        self.nco_increment = [[0] * TONES for _ in range(LANES)]
        self.packet = None
        self._mixed = {}

    def clone(self):
        other = Unit()
        other.weights = [list(words) for words in self.weights]
        other.records = [Record.unpack(record.pack()) for record in self.records]
        other.nco_start = [list(values) for values in self.nco_start]
        other.nco_increment = [list(values) for values in self.nco_increment]
        other._mixed = self._mixed
        return other

    def core_reset(self):
        self.nco_start = [[0] * TONES for _ in range(LANES)]
        self.nco_increment = [[0] * TONES for _ in range(LANES)]
        self.packet = None

    def beat(self, value):
        """Takes one sequencer beat. Returns (tag, mask) when it completes a readout start."""
        if value >> 63:
            packet_type = (value >> 60) & 7
            self.packet = {"type": packet_type, "a": (value >> 48) & 0xFF, "b": (value >> 32) & 0xFFFF,
                           "words": [value & MASK32]}
        elif self.packet is None:
            return None
        else:
            self.packet["words"].append(value & MASK32)
        packet = self.packet
        if packet["type"] not in PACKET_BEATS:
            self.packet = None
            return None
        if len(packet["words"]) < PACKET_BEATS[packet["type"]]:
            return None
        self.packet = None
        return self._execute(packet)

    def _execute(self, packet):
        words = packet["words"]
        joined = sum(word << (32 * k) for k, word in enumerate(words))
        if packet["type"] == READOUT_START:
            return packet["a"] & 0x7F, joined
        if packet["type"] == WEIGHT_WRITE:
            self.weights[packet["a"] & 7][packet["b"] & 0x7F] = joined
        elif packet["type"] == RECORD_WRITE:
            self.records[packet["a"] & 0x3F] = Record.unpack(joined & ((1 << 92) - 1))
        elif packet["type"] == NCO_WRITE:
            lane, tone = packet["a"] & 7, packet["b"] & 7
            if (packet["b"] >> 8) & 1:
                self.nco_start[lane][tone] = words[0]
            else:
                self.nco_increment[lane][tone] = words[0]
        return None

    def lane_snapshots(self, samples, lane, key):
        result = []
        for tone in range(TONES):
            start, increment = self.nco_start[lane][tone], self.nco_increment[lane][tone]
            cache_key = (key, lane, start, increment)
            if cache_key not in self._mixed:
                self._mixed[cache_key] = mixed_tone(samples, start, increment)
            result.append(snapshots(self._mixed[cache_key], self.weights[lane], tone))
        return result

    def readout(self, tag, mask, samples, status, key):
        """Result beats of one readout, in stride order and lane order within a stride.

        samples[lane] holds the window's (i, q) pairs from the marker on, and key names them for
        the cache. status[lane] is "up", "down" (stride-0 errors) or a stride at which the lane
        reports an error.
        """
        beats = []
        open_mask = [(mask >> (TONES * lane)) & 0xFF for lane in range(LANES)]
        for lane in range(LANES):
            if open_mask[lane] and status[lane] == "down":
                beats.append(result_beat(lane, 0, 1, tag, open_mask[lane], 0))
                open_mask[lane] = 0
        lane_snaps = {lane: self.lane_snapshots(samples[lane], lane, key)
                      for lane in range(LANES) if open_mask[lane]}
        for stride in range(1, STRIDES + 1):
            for lane in range(LANES):
                if not open_mask[lane]:
                    continue
                if status[lane] == stride:
                    beats.append(result_beat(lane, stride, 1, tag, open_mask[lane], 0))
                    open_mask[lane] = 0
                    continue
                decided = values = 0
                for tone in range(TONES):
                    if not (open_mask[lane] >> tone) & 1:
                        continue
                    record = self.records[lane * TONES + tone]
                    decision = decide(record, lane_snaps[lane][tone][stride - 1], stride)
                    if decision is not None:
                        decided |= 1 << tone
                        values |= decision << tone
                if decided:
                    beats.append(result_beat(lane, stride, 0, tag, decided, values))
                    open_mask[lane] &= ~decided
        assert not any(open_mask)
        return beats


# HAND CHECKS

def self_test():
    assert QUARTER[0] == 6 and QUARTER[255] == 2047 and QUARTER[128] == 1452
    assert sine(0) == 6 and sine(255) == 2047 and sine(256) == 2047 and sine(511) == 6
    assert sine(512) == -6 and sine(768) == -2047 and sine(1023) == -6
    assert nco(0, 0, 0) == (2047, 6)
    assert nco(0, 1 << 30, 1) == (-6, 2047)
    assert nco(0xFFFFFFFF, 1, 1) == (2047, 6)

    assert mix(1000, 0, 2047, 6) == (1999, -6)
    assert mix(-2048, -2048, 2047, 2047) == (-8188, 0)
    assert mix(-1, 0, 512, 0) == (0, 0)
    assert mix(-3, 0, 512, 0) == (-1, 0)

    word = (0x80 << 8 | 0x7F) | (0xFF01 << 16)
    assert weight(word, 0) == (127, -128) and weight(word, 1) == (1, -1)
    assert snapshots([(1, 2)] * WINDOW, [word] * SEGMENTS, 0)[0] == 32 * (127 + 256)

    record = Record(-32768, -524288, 8388607, -8388608, 15, 0)
    assert Record.unpack(record.pack()).pack() == record.pack()
    assert record.pack() >> 76 == 0x8000 and (record.pack() >> 56) & 0xFFFFF == 0x80000

    fine = Record(1 << 14, 0, 100, -100, 0, 15)
    assert likelihood(fine, 25728, 1) == 100 and decide(fine, 25728, 1) == 1
    assert likelihood(fine, -25728, 1) == -101 and decide(fine, -25728, 1) == 0
    assert likelihood(fine, -25472, 1) == -100 and decide(fine, -25472, 1) == 0
    assert likelihood(fine, 25472, 1) == 99 and decide(fine, 25472, 1) is None
    assert decide(fine, 25472, 16) == 1 and decide(fine, -1, 16) == 0

    sign = Record(0, 3, 1000, -1000, 2, 4)
    assert decide(sign, 0, 2) is None and decide(sign, 0, 4) is None
    assert decide(sign, 0, 5) == 1
    late = Record(0, -7, 0, -112, 15, 3)
    assert all(decide(late, 0, s) is None for s in range(1, 16))
    assert likelihood(late, 0, 16) == -112 and decide(late, 0, 16) == 0

    assert result_beat(7, 16, 0, 0x7F, 0x81, 0x80) == 0xF07F8180
    assert result_beat(2, 0, 1, 5, 0xFF, 0) == 0x4085FF00
    assert readout_start(0x85, 1 << 40) == [0x8005000000000000, 0x100]

    unit = Unit()
    assert unit.beat(header(WEIGHT_WRITE, 3, 9, 1)) is None
    assert unit.beat(data_beat(2)) is None
    assert unit.beat(header(NCO_WRITE, 2, 0x105, 77)) is None
    assert unit.weights[3][9] == 0 and unit.nco_start[2][5] == 77
    assert unit.beat(data_beat(5, 0x40001234)) is None
    for beat in weight_write(3, 9, (4 << 96) | (3 << 64) | (2 << 32) | 1):
        unit.beat(beat)
    assert unit.weights[3][9] == (4 << 96) | (3 << 64) | (2 << 32) | 1
    assert unit.beat(header(5, 0, 0, 0)) is None and unit.beat(data_beat(0)) is None
    start = readout_start(9, 0xF0)
    assert unit.beat(start[0]) is None
    unit.core_reset()
    assert unit.beat(start[1]) is None and unit.nco_start[2][5] == 0
    assert [unit.beat(beat) for beat in start] == [None, (9, 0xF0)]


if __name__ == "__main__":
    self_test()
    print("model hand checks passed")
