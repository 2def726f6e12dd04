import math
import random
from pathlib import Path

import gen_cases
from attn_model import (
    CHUNK_BEATS,
    DIMS,
    EXP_TABLE,
    FRAMES,
    HEADS,
    RING,
    ROWS,
    Engine,
    bias_address,
    bias_byte,
    chunk_beats,
    normalize,
    pack_bytes,
    raw_score,
    row_gain,
    ring_base,
    ring_entry,
    run_pass,
    sat,
    score,
    unpack_bytes,
    valid_keys,
    weight,
)

CASES_DIR = Path(__file__).resolve().parents[2] / "tests" / "cases"


# HELPERS

def float_output(scores, values, out_scale):
    top = max(scores)
    weights = [2.0 ** ((s - top) / 32) for s in scores]
    total = sum(weights)
    gain = out_scale / 256
    result = []
    for d in range(len(values[0])):
        mean = sum(w * v[d] for w, v in zip(weights, values)) / total
        result.append(sat(math.floor(gain * mean + 0.5), 8))
    return result


def random_vectors(rng, count, low=-128, high=127):
    return [[rng.randint(low, high) for _ in range(DIMS)] for _ in range(count)]


def random_chunk(rng):
    group = HEADS * FRAMES
    return random_vectors(rng, group, -60, 60), random_vectors(rng, group, -60, 60), random_vectors(rng, group)


def rows_of(beats):
    return [unpack_bytes(data) for _, data in beats]


def single(s, v, out_scale=0x100):
    state = run_pass([s], [v])
    return normalize(state.total, state.acc, out_scale)


# TABLE AND WEIGHT

def test_exp_table_matches_formula_and_spec():
    assert list(EXP_TABLE) == [math.floor(512 * 2 ** (-f / 32) + 0.5) for f in range(32)]
    assert EXP_TABLE[:8] == (512, 501, 490, 480, 470, 459, 450, 440)
    assert EXP_TABLE[24:] == (304, 298, 292, 285, 279, 273, 267, 262)


def test_weight_shift_and_cutoff():
    assert weight(0) == 512
    assert weight(31) == 262
    assert weight(32) == 256
    assert weight(33) == 251
    assert weight(288) == 1
    assert weight(289) == 1
    assert weight(319) == 1
    assert weight(320) == 0
    assert weight(5000) == 0


# SCORE

def test_score_scale_floor_and_bias():
    one = [1] + [0] * 31
    assert score(one, [-1] + [0] * 31, 0x800, 0) == -1
    assert score([3] + [0] * 31, one, 0x800, 0) == 1
    assert score([0] * 32, [0] * 32, 0x1000, -3) == -12
    assert score([0] * 32, [0] * 32, 0x1000, 127) == 508


def test_score_saturates_after_bias_add():
    query = [127, 127, 21] + [0] * 29
    key = [127, 127, 29] + [0] * 29
    assert raw_score(query, key) == 32867
    assert score(query, key, 0x1000, 0) == 32767
    assert score(query, key, 0x1000, -32) == 32739


def test_score_extremes():
    assert raw_score([-128] * 32, [-128] * 32) == 524288
    assert score([-128] * 32, [-128] * 32, 0xFFFF, 127) == 32767
    assert score([-128] * 32, [127] * 32, 0xFFFF, -128) == -32768
    assert score([0] * 32, [0] * 32, 0xFFFF, -128) == -512


# RUNNING MAXIMUM

def test_fractional_rise():
    state = run_pass([96, 112], [[100], [0]])
    assert state.maximum == 4
    assert state.shifts == [0, 1]
    assert state.weights == [512, 362]
    assert state.total == 618
    assert state.acc == [25600]
    assert normalize(618, [25600], 0x100) == [41]
    assert float_output([96, 112], [[100], [0]], 0x100) == [41]


def test_rise_within_one_unit_needs_no_shift():
    state = run_pass([100, 120], [[10], [20]])
    assert state.shifts == [0, 0]
    assert state.weights == [279, 431]
    assert state.total == 710
    assert state.acc == [11410]


def test_large_rises_saturate_the_shift():
    state = run_pass([0, 960], [[-100], [50]])
    assert state.shifts == [0, 24]
    assert state.total == 512
    assert state.acc == [25599]
    assert normalize(512, [25599], 0x100) == [50]

    state = run_pass([0, 736], [[-100], [50]])
    assert state.shifts == [0, 23]
    assert state.acc == [25599]

    state = run_pass([0, 960], [[100], [50]])
    assert state.acc == [25600]


def test_accumulator_and_sum_limits():
    state = run_pass([-32768] * RING, [[-128]] * RING)
    assert state.weights == [512] * RING
    assert state.total == 65536
    assert state.acc == [-(1 << 23)]
    assert normalize(state.total, state.acc, 0x100) == [-128]


def test_small_weights_after_the_maximum():
    # Keys 9 units below a maximum that is already set are rounded up to a
    # weight of 1. With a floor they would get 0, and this row would read 127
    # against 45.
    scores = [1] + [-257] * 127
    values = [[127]] + [[-128]] * 127
    state = run_pass(scores, values)
    assert state.total == 389
    assert state.acc == [17018]
    assert normalize(state.total, state.acc, 0x100) == [44]
    assert float_output(scores, values, 0x100) == [45]

    state = run_pass(scores[::-1], values[::-1])
    assert state.total == 386
    assert state.acc == [17367]
    assert normalize(state.total, state.acc, 0x100) == [45]


# NORMALIZER

def test_output_rounding_and_saturation():
    assert single(0, [127, -128, -64, 63, 64, 1, -1], 0x200) == [127, -128, -128, 126, 127, 2, -2]
    assert single(0, [1, -1, 3, -3], 0x180) == [2, -1, 5, -4]
    assert single(0, [127, -128], 0xFFFF) == [127, -128]
    assert single(0, [0], 0xFFFF) == [0]


def test_normalizer_floors():
    assert row_gain(384, 0x180) == (11184810, 65535)
    assert normalize(384, [128, 129], 0x180) == [0, 1]
    assert row_gain(262, 0x180) == (16393004, 96052)
    assert normalize(262, [262], 0x180) == [1]
    assert row_gain(65536, 0x100) == (65536, 256)


# FLOAT SOFTMAX

def test_random_rows_against_float_softmax():
    # Rows of 16 to 128 keys, scores spread by 0.5 to 8 units of 2, V uniform,
    # gain 1. On 6,000 such rows 99.94% of outputs were within 1 LSB and the
    # largest error was 3 LSB.
    rng = random.Random(11)
    errors = []
    for _ in range(400):
        count = rng.choice([16, 32, 48, 64, 80, 96, 112, 128])
        spread = rng.choice([0.5, 1, 2, 3, 4, 6, 8]) * 32
        offset = rng.randrange(-20000, 20000)
        scores = [sat(offset + round(rng.gauss(0, spread)), 16) for _ in range(count)]
        values = random_vectors(rng, count)
        state = run_pass(scores, values)
        model = normalize(state.total, state.acc, 0x100)
        errors += [abs(a - b) for a, b in zip(model, float_output(scores, values, 0x100))]

    within = sum(error <= 1 for error in errors) / len(errors)
    assert within >= 0.995
    assert max(errors) <= 3


def test_engine_against_frame_indexed_reference():
    rng = random.Random(12)
    score_scale = 0x30
    out_scale = 0x100
    bias = [pack_bytes([rng.randint(-32, 31) for _ in range(HEADS)]) for _ in range(256)]
    engine = Engine(score_scale, out_scale, bias)
    history_k = []
    history_v = []
    errors = []
    for n in range(9):
        queries, keys, values = random_chunk(rng)
        history_k += [keys[HEADS * f:HEADS * f + HEADS] for f in range(FRAMES)]
        history_v += [values[HEADS * f:HEADS * f + HEADS] for f in range(FRAMES)]
        output = rows_of(engine.feed(chunk_beats(queries, keys, values)))
        assert len(output) == ROWS

        newest = FRAMES * n + FRAMES - 1
        oldest = max(0, newest + 1 - RING)
        for frame in range(FRAMES):
            query_time = FRAMES * n + frame
            for head in range(HEADS):
                row = HEADS * frame + head
                scores = []
                window = []
                for key_time in range(oldest, newest + 1):
                    address = (query_time - key_time) % 256
                    scores.append(score(queries[row], history_k[key_time][head], score_scale,
                                        bias_byte(bias, address, head)))
                    window.append(history_v[key_time][head])
                model_scores, _, masked = engine.last_inputs[row]
                assert masked == RING - len(window)
                assert model_scores[masked:] == scores
                errors += [abs(a - b) for a, b in zip(output[row], float_output(scores, window, out_scale))]

    assert sum(error <= 1 for error in errors) / len(errors) >= 0.995
    assert max(errors) <= 3


# SCHEDULE AND MASKING

def test_schedule_constants():
    assert [valid_keys(n) for n in range(10)] == [16, 32, 48, 64, 80, 96, 112, 128, 128, 128]
    assert [ring_base(n) for n in (0, 6, 7, 8)] == [16, 112, 0, 16]
    assert ring_entry(9, 3) == 19
    assert bias_address(0, 112) == 0
    assert bias_address(15, 112) == 15
    assert bias_address(0, 127) == 241
    assert bias_address(15, 0) == 127
    assert bias_byte([0x80FF017F], 0, 0) == 127
    assert bias_byte([0x80FF017F], 0, 1) == 1
    assert bias_byte([0x80FF017F], 0, 2) == -1
    assert bias_byte([0x80FF017F], 0, 3) == -128


def test_masked_keys_with_low_real_scores():
    zero = [0] * DIMS
    group = HEADS * FRAMES
    queries = [[127] * DIMS if beat % HEADS == 0 else zero for beat in range(group)]
    keys = [[-128] * DIMS if beat % HEADS == 0 else zero for beat in range(group)]
    values = [[100] * DIMS if beat % HEADS == 0 else zero for beat in range(group)]
    engine = Engine(0xFFFF, 0x100)
    output = rows_of(engine.feed(chunk_beats(queries, keys, values)))

    for frame in range(FRAMES):
        assert output[HEADS * frame] == [100] * DIMS
    state = engine.last_passes[0]
    assert state.weights == [None] * 112 + [512] * 16
    assert state.total == 8192
    assert state.maximum == -1024


def test_distance_and_window_by_bias():
    # With q = 0, a bias of 127 at one distance per head and -128 at all
    # others puts that key 32 units above the rest, so the row is its V.
    distances = (0, 5, -3, 127)
    bias = [0x80808080] * 256
    for head, distance in enumerate(distances):
        bias[distance % 256] ^= 0xFF << (8 * head)
    rng = random.Random(13)
    engine = Engine(0x1000, 0x100, bias)
    history_v = []
    exact = 0
    for n in range(9):
        queries = [[0] * DIMS for _ in range(HEADS * FRAMES)]
        keys = random_vectors(rng, HEADS * FRAMES)
        values = random_vectors(rng, HEADS * FRAMES)
        history_v += [values[HEADS * f:HEADS * f + HEADS] for f in range(FRAMES)]
        output = rows_of(engine.feed(chunk_beats(queries, keys, values)))

        newest = FRAMES * n + FRAMES - 1
        oldest = max(0, newest + 1 - RING)
        for frame in range(FRAMES):
            for head, distance in enumerate(distances):
                key_time = FRAMES * n + frame - distance
                row = output[HEADS * frame + head]
                if oldest <= key_time <= newest:
                    assert row == history_v[key_time][head]
                    exact += 1
                else:
                    window = [history_v[t][head] for t in range(oldest, newest + 1)]
                    mean = [sum(v[d] for v in window) / len(window) for d in range(DIMS)]
                    assert all(abs(a - b) <= 1 for a, b in zip(row, mean))

    # distance 5 misses frames 0 to 4 of chunk 0, distance -3 frames 13 to 15,
    # and distance 127 is inside the window only for frame 15 of chunks 7 and 8
    assert exact == 144 + 139 + 117 + 2


def test_first_key_loads_after_negative_pass():
    zero = [0] * DIMS
    group = HEADS * FRAMES
    queries = [zero] * group
    keys = [zero] * group
    values = [zero] * group
    queries[HEADS * 1] = [1] * DIMS
    keys[0] = [64] * DIMS
    values = [[-50] * DIMS if beat % HEADS == 0 else zero for beat in range(group)]
    values[0] = [-1] * DIMS

    engine = Engine(0x1000, 0x180)
    output = rows_of(engine.feed(chunk_beats(queries, keys, values)))
    assert engine.last_passes[0].acc == [-384512] * DIMS
    assert output[0] == [-70] * DIMS
    assert engine.last_passes[4].total == 512
    assert engine.last_passes[4].acc == [-512] * DIMS
    assert output[4] == [-1] * DIMS


# STREAM

def test_beat_layout():
    assert pack_bytes([1, -1] + [0] * 30) == 0xFF01
    assert unpack_bytes(0x80 << 248) == [0] * 31 + [-128]
    beats = chunk_beats(*random_chunk(random.Random(14)))
    assert len(beats) == CHUNK_BEATS
    assert [last for last, _ in beats] == [0] * 191 + [1]

    output = Engine().feed(beats)
    assert [last for last, _ in output] == [0] * 63 + [1]


def good_chunks(seed, count):
    rng = random.Random(seed)
    return [chunk_beats(*random_chunk(rng)) for _ in range(count)]


def run_stream(pieces):
    engine = Engine(0x30, 0x100)
    output = engine.feed([beat for piece in pieces for beat in piece])
    return engine, output


def cut_short(beats, length):
    piece = beats[:length]
    piece[-1] = (1, piece[-1][1])
    return piece


def test_drop_early_tlast():
    good = good_chunks(21, 4)
    bad = good_chunks(22, 3)
    reference, expected = run_stream(good)
    assert reference.chunk_count == 4

    for length in (1, 10, 64, 65, 150, 191):
        pieces = [good[0], good[1], cut_short(bad[0], length), good[2], good[3]]
        engine, output = run_stream(pieces)
        assert output == expected
        assert engine.chunk_count == 4
        assert engine.drop_count == 1


def test_drop_missing_tlast():
    good = good_chunks(23, 4)
    bad = [(0, data) for _, data in good_chunks(24, 1)[0]]
    tail = [(0, 1), (0, 2), (1, 3)]
    _, expected = run_stream(good)

    engine, output = run_stream([good[0], good[1], bad + tail, good[2], good[3]])
    assert output == expected
    assert engine.chunk_count == 4
    assert engine.drop_count == 1

    # Without TLAST the next whole chunk is discarded up to its own TLAST.
    engine, output = run_stream([good[0], good[1], bad, good[2], good[3]])
    _, expected = run_stream([good[0], good[1], good[3]])
    assert output == expected
    assert engine.chunk_count == 3
    assert engine.drop_count == 1


def test_drops_mixed_and_count_saturates():
    good = good_chunks(25, 3)
    bad = good_chunks(26, 2)
    _, expected = run_stream(good)
    unterminated = [(0, data) for _, data in bad[1]] + [(1, 0)]
    pieces = [good[0], cut_short(bad[0], 40), unterminated, cut_short(bad[0], 170), good[1], good[2]]
    engine, output = run_stream(pieces)
    assert output == expected
    assert engine.drop_count == 3

    engine = Engine()
    assert engine.feed([(1, 0)] * 0x10001) == []
    assert engine.drop_count == 0xFFFF
    assert engine.chunk_count == 0


# CASE FILES

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER
    return [line for line in lines[1:] if not line.startswith("//")]


def read_beats(path):
    lines = read_hex(path)
    assert all(len(line) == 65 for line in lines)
    count = int(lines[0], 16)
    assert count == len(lines) - 1
    beats = [(int(line[0], 16), int(line[1:], 16)) for line in lines[1:]]
    assert all(last in (0, 1) for last, _ in beats)
    return beats


def test_case_files_are_current(tmp_path):
    for name in gen_cases.CASES:
        gen_cases.generate(name, tmp_path)
        for suffix in ("cfg", "in", "out"):
            file_name = f"{name}_{suffix}.hex"
            assert (CASES_DIR / file_name).read_text() == (tmp_path / file_name).read_text(), file_name

        cfg = [int(word, 16) for word in read_hex(CASES_DIR / f"{name}_cfg.hex")]
        assert len(cfg) == 258
        engine = Engine(cfg[0], cfg[1], cfg[2:])
        output = engine.feed(read_beats(CASES_DIR / f"{name}_in.hex"))
        assert output == read_beats(CASES_DIR / f"{name}_out.hex")
        assert len(output) == ROWS * engine.chunk_count
