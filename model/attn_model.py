from dataclasses import dataclass, field

HEADS = 4
DIMS = 32
FRAMES = 16
RING = 128
CHUNK_BEATS = 3 * HEADS * FRAMES
ROWS = HEADS * FRAMES
BIAS_ROWS = 256

ACC_MIN = -(1 << 23)
ACC_MAX = (1 << 23) - 1
SUM_MIN = 262
SUM_MAX = 1 << 16
MAX_SHIFT = 24
ZERO_WEIGHT_FROM = 320

# 512 * 2^(-f/32), rounded to nearest
EXP_TABLE = (
    512, 501, 490, 480, 470, 459, 450, 440,
    431, 421, 412, 403, 395, 386, 378, 370,
    362, 354, 347, 339, 332, 325, 318, 311,
    304, 298, 292, 285, 279, 273, 267, 262,
)


# FIXED-POINT HELPERS

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed_byte(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def unpack_bytes(word, count=DIMS):
    return [signed_byte(word >> (8 * index)) for index in range(count)]


# ARITHMETIC

def raw_score(query, key):
    raw = sum(a * b for a, b in zip(query, key, strict=True))
    assert fits_signed(raw, 21)
    return raw


def score(query, key, score_scale, bias):
    assert 0 <= score_scale <= 0xFFFF
    assert -128 <= bias <= 127
    return sat(((raw_score(query, key) * score_scale) >> 12) + 4 * bias, 16)


def ceiling_units(s):
    units = (s + 31) >> 5
    assert fits_signed(units, 12)
    return units


def weight(x):
    assert x >= 0
    if x >= ZERO_WEIGHT_FROM:
        return 0
    whole = x >> 5
    return (EXP_TABLE[x & 31] + ((1 << whole) >> 1)) >> whole


@dataclass
class PassResult:
    maximum: int = 0
    total: int = 0
    acc: list = field(default_factory=lambda: [0] * DIMS)
    weights: list = field(default_factory=list)
    shifts: list = field(default_factory=list)
    started: bool = False


def run_pass(scores, values, masked=0):
    """Masked slots (j < masked) get weight and shift None."""
    state = PassResult()
    for slot, (s, v) in enumerate(zip(scores, values, strict=True)):
        if slot < masked:
            state.weights.append(None)
            state.shifts.append(None)
            continue

        units = ceiling_units(s)
        if not state.started:
            state.maximum = units
            p = weight(32 * units - s)
            state.total = p
            state.acc = [p * value for value in v]
            state.started = True
            state.weights.append(p)
            state.shifts.append(0)
            continue

        new_maximum = max(state.maximum, units)
        shift = min(new_maximum - state.maximum, MAX_SHIFT)
        state.maximum = new_maximum
        p = weight(32 * new_maximum - s)
        state.total = (state.total >> shift) + p
        state.acc = [(a >> shift) + p * value for a, value in zip(state.acc, v)]
        state.weights.append(p)
        state.shifts.append(shift)

        assert state.total < (1 << 17)
        assert all(ACC_MIN <= a <= ACC_MAX for a in state.acc)

    assert state.started, "a pass needs at least one valid key"
    assert SUM_MIN <= state.total <= SUM_MAX
    assert all(ACC_MIN <= a <= ACC_MAX for a in state.acc)
    return state


def row_gain(total, out_scale):
    assert SUM_MIN <= total <= SUM_MAX
    assert 0 <= out_scale <= 0xFFFF
    reciprocal = (1 << 32) // total
    assert reciprocal < (1 << 24)
    gain = (reciprocal * out_scale) >> 16
    assert gain < (1 << 25)
    return reciprocal, gain


def normalize(total, acc, out_scale):
    _, gain = row_gain(total, out_scale)
    return [sat((a * gain + (1 << 23)) >> 24, 8) for a in acc]


# SCHEDULE

def valid_keys(chunk_index):
    return min(RING, FRAMES * (chunk_index + 1))


def ring_base(chunk_index):
    return (FRAMES * (chunk_index + 1)) % RING


def ring_entry(chunk_index, frame):
    return (FRAMES * chunk_index + frame) % RING


def bias_address(query_frame, slot):
    return (query_frame + RING - FRAMES - slot) % BIAS_ROWS


def bias_byte(bias_table, address, head):
    return signed_byte(bias_table[address] >> (8 * head))


# STREAM LEVEL

class Engine:
    """State after a core reset: empty ring, zero bias table, default scales."""

    def __init__(self, score_scale=0x1000, out_scale=0x100, bias=None):
        self.score_scale = score_scale
        self.out_scale = out_scale
        self.bias = list(bias) if bias is not None else [0] * BIAS_ROWS
        assert len(self.bias) == BIAS_ROWS
        self.chunk_count = 0
        self.drop_count = 0
        self.ring_k = [[None] * RING for _ in range(HEADS)]
        self.ring_v = [[None] * RING for _ in range(HEADS)]
        self.last_passes = []
        self.last_inputs = []
        self._beats = []
        self._discarding = False

    def feed(self, beats):
        """Takes (tlast, tdata) beats and returns the output beats they complete."""
        output = []
        for last, data in beats:
            if self._discarding:
                if last:
                    self._discarding = False
                continue

            self._beats.append(data)
            if len(self._beats) < CHUNK_BEATS:
                if last:
                    self._drop()
                continue

            chunk = self._beats
            self._beats = []
            if last:
                output.extend(self._accept(chunk))
            else:
                self._drop()
                self._discarding = True
        return output

    def _drop(self):
        self._beats = []
        self.drop_count = min(self.drop_count + 1, 0xFFFF)

    def _accept(self, chunk):
        group = HEADS * FRAMES
        queries = [unpack_bytes(word) for word in chunk[:group]]
        keys = [unpack_bytes(word) for word in chunk[group:2 * group]]
        values = [unpack_bytes(word) for word in chunk[2 * group:]]
        rows = self.compute_chunk(queries, keys, values)
        return [(int(row == ROWS - 1), pack_bytes(rows[row])) for row in range(ROWS)]

    def compute_chunk(self, queries, keys, values):
        """Vectors are indexed by beat (4 * frame + head); returns 64 rows."""
        n = self.chunk_count
        for frame in range(FRAMES):
            entry = ring_entry(n, frame)
            for head in range(HEADS):
                self.ring_k[head][entry] = keys[HEADS * frame + head]
                self.ring_v[head][entry] = values[HEADS * frame + head]

        score_scale = self.score_scale
        out_scale = self.out_scale
        masked = RING - valid_keys(n)
        base = ring_base(n)
        zero = [0] * DIMS
        rows = [None] * ROWS
        self.last_passes = [None] * ROWS
        self.last_inputs = [None] * ROWS
        for frame in range(FRAMES):
            for head in range(HEADS):
                query = queries[HEADS * frame + head]
                scores = []
                operands = []
                for slot in range(RING):
                    if slot < masked:
                        scores.append(0)
                        operands.append(zero)
                        continue
                    entry = (base + slot) % RING
                    key = self.ring_k[head][entry]
                    assert key is not None, "valid slot reads an unwritten entry"
                    bias = bias_byte(self.bias, bias_address(frame, slot), head)
                    scores.append(score(query, key, score_scale, bias))
                    operands.append(self.ring_v[head][entry])
                state = run_pass(scores, operands, masked)
                row = HEADS * frame + head
                rows[row] = normalize(state.total, state.acc, out_scale)
                self.last_passes[row] = state
                self.last_inputs[row] = (scores, operands, masked)

        self.chunk_count += 1
        return rows


def chunk_beats(queries, keys, values, last=True):
    """Builds the 192 beats of a chunk from vectors indexed by beat."""
    words = [pack_bytes(vector) for vector in list(queries) + list(keys) + list(values)]
    assert len(words) == CHUNK_BEATS
    return [(int(last and index == CHUNK_BEATS - 1), word) for index, word in enumerate(words)]
