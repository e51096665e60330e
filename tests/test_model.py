"""Checks of the reference model against hand-worked values and float64 attention."""

import math
import os
import random
import struct
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import attn_model as model  # noqa: E402
import gen_cases  # noqa: E402

ONE = 0x38
PACKAGE = Path(os.environ.get("ATTN_PKG") or model.PACKAGE)
VECTORS = Path(os.environ.get("ATTN_VECTORS") or ROOT / "tests" / "cases" / "fold_vectors.txt")

# Each exp2 is within about -0.7% and +0.4% of exact and the BF16 output adds 0.2%, while
# errors shared by o and l cancel in o / l. The worst of these rows is 0.34% to 0.51% for KEYS = 6 to 10.
ATTENTION_TOLERANCE = 0.01


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def uniform_block(key, value, mask=None):
    mask = (1 << model.KEYS) - 1 if mask is None else mask
    keys = tuple((key,) * model.KEYS for _ in range(model.DIM))
    values = tuple((value,) * model.KEYS for _ in range(model.DIM))
    return model.Block(mask, keys, values)


# Package

def write_package(path, body):
    path.write_text(f"package attn_pkg;\n{body}\nendpackage\n")
    return path


def test_keys_come_from_the_package():
    assert model.KEYS == model.package_parameter(PACKAGE, "KEYS")
    assert model.KEYS in range(6, 11)


def test_package_sizes_match_the_model():
    for name in ("DIM", "COLS", "SCORE_W", "MFIX_W", "EXP2_SCALE", "PHASE_M", "PHASE_L", "PHASE_O"):
        assert model.package_parameter(PACKAGE, name) == getattr(model, name), name


def test_package_parsing(tmp_path):
    text = "  // localparam int KEYS = 5;\n  localparam int KEYS  =  9 ; // keys per block"
    assert model.package_keys(write_package(tmp_path / "spaced.sv", text)) == 9


@pytest.mark.parametrize("body, message", [
    ("  localparam int DIM = 64;", "no 'localparam int KEYS = N;'"),
    ("  /* localparam int KEYS = 7; */", "no 'localparam int KEYS = N;'"),
    ("  localparam int KEYS = 7;\n  localparam int KEYS = 8;", "2 'localparam int KEYS = N;'"),
    ("  localparam int KEYS = 11;", "KEYS = 11"),
])
def test_package_without_usable_keys(tmp_path, body, message):
    with pytest.raises(model.PackageError, match=message):
        model.package_keys(write_package(tmp_path / "attn_pkg.sv", body))


def test_missing_package(tmp_path):
    with pytest.raises(model.PackageError, match="cannot read"):
        model.package_keys(tmp_path / "absent.sv")


# E4M3 and score array

@pytest.mark.parametrize("code, value", [
    (0x38, 1.0), (0xB8, -1.0), (0x7E, 448.0), (0xFE, -448.0), (0x01, 2.0 ** -9), (0x08, 2.0 ** -6),
    (0x07, 7 * 2.0 ** -9), (0x3C, 1.5), (0xC2, -2.5), (0x00, 0.0),
])
def test_e4m3_values(code, value):
    assert model.e4m3_value(code) == value


def test_e4m3_nan_codes():
    assert [c for c in range(256) if model.e4m3_is_nan(c)] == [0x7F, 0xFF]


@pytest.mark.parametrize("q, k, units", [
    (ONE, ONE, 1 << 18),
    (0x3C, 0xC2, -983040),
    (0x7E, 0x7E, 196 << 28),
    (0x7E, 0xFE, -(196 << 28)),
    (0x01, 0x01, 1),
    (0x80, 0x38, 0),
    (0x7F, ONE, 0),
    (ONE, 0xFF, 0),
    (0x7F, 0x7F, 0),
])
def test_product_units(q, k, units):
    assert model.product_units(q, k) == units


def test_sixty_four_ones_score_sixty_four():
    block = uniform_block(ONE, ONE)
    block_scores = model.scores((ONE,) * model.DIM, block.keys)
    assert block_scores == [64 << 18] * model.KEYS
    assert model.block_max_fp32(block_scores[0]) == 0x42800000


def test_scores_at_range_limits():
    top = model.scores((0x7E,) * model.DIM, uniform_block(0x7E, ONE).keys)
    bottom = model.scores((0x7E,) * model.DIM, uniform_block(0xFE, ONE).keys)
    assert top[0] == 196 << 34 <= model.SCORE_MAX
    assert bottom[0] == -(196 << 34) >= model.SCORE_MIN


# Softmax

def test_exp2_table():
    table = model.EXP2_TABLE
    assert table[0] == 128 and table[255] == 255
    assert all(a <= b for a, b in zip(table, table[1:]))
    assert all(table[f] == round(128 * 2 ** (f / 256)) for f in range(256))


@pytest.mark.parametrize("difference, word", [
    (0, 0x3F80),
    (5, 0x3F80),
    (-1, 0x3F7F),
    (-256, 0x3F7F),
    (-8 << 18, 0x3EBC),
    (-715434 << 8, 0x0080),
    (-715435 << 8, 0x0000),
    (-(1 << 28), 0x0000),
    (-(1 << 42), 0x0000),
])
def test_exp2(difference, word):
    assert model.exp2_bf16(difference) == word


@pytest.mark.parametrize("block_max, word", [
    (0, 0x00000000),
    (1 << 18, 0x3F800000),
    ((1 << 24) + 1, 0x42800001),
    (-((1 << 24) + 1), 0xC2800000),
    (-1, 0xB6800000),
    (196 << 34, 0x4B440000),
])
def test_block_max_rounds_up(block_max, word):
    assert model.block_max_fp32(block_max) == word


@pytest.mark.parametrize("word, fixed", [
    (0x3F800000, 1 << 18),
    (0x3F800001, (1 << 18) + 1),
    (0xBF800001, -(1 << 18)),
    (0x00000001, 0),
    (0x80000000, 0),
    (0xFF800000, model.MFIX_MIN),
    (0x7FC00000, model.MFIX_MIN),
    (0x7F800000, model.MFIX_MAX),
    (0x7F000000, model.MFIX_MAX),
    (0xFF000000, model.MFIX_MIN),
])
def test_m_fixed(word, fixed):
    assert model.m_fixed(word) == fixed


def test_running_max_keeps_old_word_on_tie():
    assert model.running_max(0x80000000, 0x00000000) == 0x80000000
    assert model.running_max(0x42800000, 0x42800000) == 0x42800000
    assert model.running_max(0x7FC00000, 0xC2800000) == 0xC2800000


def test_first_pass_scale_is_zero():
    for m_old in (model.FP32_NEG_INF, 0x7FC00000, 0xFFC00001):
        state = model.RowState(2, m_old, model.FP32_ZERO, (model.FP32_ZERO,) * model.DIM)
        _, trace = model.fold(state, (ONE,) * model.DIM, uniform_block(ONE, ONE))
        assert trace.scale == 0
        assert trace.m_new == 0x42800000
        assert trace.probabilities == (0x3F80,) * model.KEYS


def test_scale_one_when_max_holds():
    state = model.RowState(2, 0x42C80000, 0x3F800000, (0x3F800000,) * model.DIM)
    _, trace = model.fold(state, (ONE,) * model.DIM, uniform_block(ONE, ONE))
    assert trace.m_new == 0x42C80000
    assert trace.scale == 0x3F80


def test_positive_infinite_max():
    state = model.RowState(2, model.FP32_POS_INF, 0x3F800000, (0x3F800000,) * model.DIM)
    result, trace = model.fold(state, (ONE,) * model.DIM, uniform_block(ONE, ONE))
    assert trace.m_new == model.FP32_POS_INF
    assert trace.scale == 0x3F80
    assert trace.probabilities == (0,) * model.KEYS
    assert result.l == 0x3F800000


def test_masked_key_left_out_of_max():
    query = (ONE,) * model.DIM
    last = model.KEYS - 1
    mask = (1 << last) - 1
    block = uniform_block(ONE, ONE, mask=mask)
    keys = tuple(row[:last] + (0x7E,) for row in block.keys)
    _, trace = model.fold(model.first_pass(2), query, model.Block(mask, keys, block.values))
    assert trace.scores[last] > trace.block_max == 64 << 18
    assert trace.probabilities[last] == 0
    assert trace.row_sum == fp32(last)


def test_row_sum_truncates_to_grid():
    assert model.row_sum([0x3F80] * model.KEYS) == fp32(model.KEYS)
    assert model.row_sum([0x3380, 0x3300, 0x3300] + [0] * (model.KEYS - 3)) == 0x33800000
    assert model.row_sum([0] * model.KEYS) == 0x00000000


# Value array

@pytest.mark.parametrize("probability, value, units", [
    (0x3F80, ONE, 1 << 24),
    (0x3380, ONE, 1),
    (0x3380, 0xB8, -1),
    (0x3380, 0x30, 0),
    (0x3380, 0xB0, 0),
    (0x3F80, 0x7F, 0),
    (0, 0x7E, 0),
])
def test_value_product_truncates_toward_zero(probability, value, units):
    assert model.value_product_units(probability, value) == units


def test_local_sum():
    assert model.local_sum([0x3F80] * model.KEYS, [ONE] * model.KEYS) == fp32(model.KEYS)
    assert model.local_sum([0x3380] + [0] * (model.KEYS - 1), [0xB8] * model.KEYS) == 0xB3800000


def test_local_sum_cancels_to_positive_zero():
    # With an odd KEYS the last key gets P = 0, so the +1 and -1 products still pair up.
    pairs = model.KEYS // 2
    odd = model.KEYS - 2 * pairs
    probabilities = [0x3F80] * (2 * pairs) + [0] * odd
    assert model.local_sum(probabilities, [ONE, 0xB8] * pairs + [ONE] * odd) == 0x00000000
    assert model.local_sum(probabilities, [0xB8, ONE] * pairs + [0xB8] * odd) == 0x00000000


# Rescale

@pytest.mark.parametrize("scale, incoming, addend, word", [
    (0x3F80, 0x3F800000, 0x33800000, 0x3F800000),
    (0x3F80, 0x3F800001, 0x33800000, 0x3F800002),
    (0x3F80, 0x3F800000, 0xBF800000, 0x00000000),
    (0x3F00, 0x00800000, 0x00000000, 0x00000000),
    (0x3F00, 0x80800000, 0x80000000, 0x80000000),
    (0x3F00, 0x80800000, 0x00000000, 0x00000000),
    (0x0000, 0xBF800000, 0x80000000, 0x80000000),
    (0x3F80, 0x007FFFFF, 0x40000000, 0x40000000),
    (0x3F80, 0x7F7FFFFF, 0x45600000, 0x7F7FFFFF),
    (0x3EBC, 0x40490FDB, 0x3F800000, 0x4009D3D2),
])
def test_rescale(scale, incoming, addend, word):
    assert model.rescale(scale, incoming, addend) == word


@pytest.mark.parametrize("incoming", [0x7F800000, 0xFF800000, 0x7FC00001, 0xFFFFFFFF])
def test_rescale_nan(incoming):
    assert model.rescale(0x3F80, incoming, 0x3F800000) == model.FP32_NAN


# Normalizer

def test_reciprocal():
    assert model.reciprocal(0x40400000) == (87381, 1)
    assert model.reciprocal(0x3F800000) == (1 << 17, 0)
    assert model.reciprocal(0x3FFFFFFF) == (1 << 16, 0)


@pytest.mark.parametrize("l_word, o_word, word", [
    (0x40400000, 0x3F800000, 0x3EAB),
    (0x3F800000, 0x3F808000, 0x3F80),
    (0x3F800000, 0x3F818000, 0x3F82),
    (0x3F800000, 0x3F808001, 0x3F81),
    (0x3F800000, 0x7F7FFFFF, 0x7F80),
    (0x40000000, 0x00800000, 0x0000),
    (0x40000000, 0x00FFFFFF, 0x0080),
    (0x3F800000, 0x80000000, 0x8000),
    (0x3F800000, 0x00000001, 0x0000),
    (0x3F800000, 0xFF800000, 0x7FC0),
])
def test_normalize_word(l_word, o_word, word):
    words, zero_sum = model.normalize(l_word, (o_word,) * model.DIM)
    assert not zero_sum
    assert words[0] == word


@pytest.mark.parametrize("l_word, word", [
    (0x00000000, 0x0000), (0x80000000, 0x0000), (0x00000001, 0x0000), (0xBF800000, 0x0000),
    (0x7F800000, 0x7FC0), (0x7FC00000, 0x7FC0),
])
def test_normalizer_zero_and_nan_sums(l_word, word):
    words, zero_sum = model.normalize(l_word, (0x3F800000,) * model.DIM)
    assert zero_sum
    assert words == [word] * model.DIM


# Row kinds and fold rules

def test_east_edge_by_count():
    row = model.RowState(0, 0x40000000, 0x40400000, (0x3F800000,) * model.DIM)
    assert model.east_edge(row) == (row, False)

    passed, zero_sum = model.east_edge(model.RowState(2, row.m, row.l, row.o))
    assert (passed.count, passed.o, zero_sum) == (1, row.o, False)

    done, zero_sum = model.east_edge(model.RowState(1, row.m, row.l, row.o))
    assert (done.count, done.m, done.l, done.mark, zero_sum) == (0, row.m, row.l, False, False)
    assert done.o == (0x3EAB,) * model.DIM

    empty, zero_sum = model.east_edge(model.first_pass(1))
    assert (empty.o, empty.mark, zero_sum) == ((0,) * model.DIM, True, True)


def test_fold_skips_done_and_empty_rows():
    query = (ONE,) * model.DIM
    done = model.RowState(0, 0x40000000, 0x40400000, (0x3F800000,) * model.DIM)
    assert model.fold(done, query, uniform_block(ONE, ONE))[0] == done
    live = model.first_pass(1)
    result, trace = model.fold(live, query, uniform_block(ONE, ONE, mask=0))
    assert result == live and not trace.folded and not trace.fault


def test_broken_block_marks_row():
    live = model.first_pass(1)
    result, trace = model.fold(live, (ONE,) * model.DIM, uniform_block(ONE, ONE), whole=False)
    assert result == model.RowState(1, live.m, live.l, live.o, mark=True)
    assert trace.fault


def test_nan_codes_seen():
    _, trace = model.fold(model.first_pass(1), (ONE,) * model.DIM, uniform_block(ONE, 0x7F))
    assert trace.nan_seen
    assert trace.local_sums == (0,) * model.DIM


def test_first_pass_of_ones():
    result, traces, zero_sum = model.cross_row(model.first_pass(1), (ONE,) * model.DIM,
                                               [uniform_block(ONE, ONE)] * model.COLS)
    assert [t.scale for t in traces] == [0] + [0x3F80] * (model.COLS - 1)
    assert result.l == fp32(model.COLS * model.KEYS)
    assert result.o == (0x3F80,) * model.DIM
    assert not zero_sum


# Marked-row counters

# Phases of one row at the east pins, counted from its phase 0
M_PHASE = 68
L_PHASE = 77
WORD_0_PHASE = 80
WORD_63_PHASE = 143


def idle_pins(length):
    return [model.EastPins()] * length


def set_pins(pins, cycle, **flags):
    pins[cycle] = pins[cycle]._replace(**flags)


def leaving_row(mark, count=0):
    return model.RowState(count, model.FP32_ONE, model.FP32_ONE, (model.FP32_ONE,) * model.DIM, mark=mark)


def marked_row(count=0):
    return leaving_row(True, count)


def unmarked_row(count=0):
    return leaving_row(False, count)


def test_mark_delay_is_word_63_after_the_m_word():
    assert model.MARK_DELAY == WORD_63_PHASE - M_PHASE == 75


def test_east_pins_layout():
    pins = model.east_pins([marked_row()])
    assert len(pins) == WORD_63_PHASE + 1
    assert [c for c, flags in enumerate(pins) if flags.s_valid] == [M_PHASE, L_PHASE]
    assert [c for c, flags in enumerate(pins) if flags.s_first] == [M_PHASE]
    assert [c for c, flags in enumerate(pins) if flags.o_valid] == list(range(WORD_0_PHASE, WORD_63_PHASE + 1))
    assert [c for c, flags in enumerate(pins) if flags.o_mark] == [WORD_63_PHASE]


def test_marked_row_counted_once():
    assert model.marked_rows(model.east_pins([marked_row()])) == 1


def test_unmarked_row_not_counted():
    assert model.marked_rows(model.east_pins([unmarked_row()])) == 0


def test_hand_built_pair_75_cycles_apart():
    pins = idle_pins(200)
    set_pins(pins, 10, s_valid=True, s_first=True)
    set_pins(pins, 85, o_valid=True, o_mark=True)
    assert model.marked_rows(pins) == 1
    assert model.marked_rows([tuple(flags) for flags in pins]) == 1


@pytest.mark.parametrize("spacing", [74, 76])
def test_pair_at_other_spacing_not_counted(spacing):
    pins = idle_pins(200)
    set_pins(pins, 10, s_valid=True, s_first=True)
    set_pins(pins, 10 + spacing, o_valid=True, o_mark=True)
    assert model.marked_rows(pins) == 0


def test_mark_on_word_5_not_counted():
    pins = model.east_pins([unmarked_row()])
    set_pins(pins, WORD_0_PHASE + 5, o_mark=True)
    assert model.marked_rows(pins) == 0


def test_missing_word_63_not_counted():
    pins = model.east_pins([marked_row()])
    set_pins(pins, WORD_63_PHASE, o_valid=False)
    assert pins[WORD_63_PHASE].o_mark
    assert model.marked_rows(pins) == 0


def test_m_word_needs_s_first():
    pins = model.east_pins([marked_row()])
    set_pins(pins, M_PHASE, s_first=False)
    assert model.marked_rows(pins) == 0


def test_stray_m_word_ending_on_unmarked_word():
    pins = model.east_pins([marked_row()])
    stray = WORD_0_PHASE + 20 - 75
    assert not pins[stray].s_valid
    set_pins(pins, stray, s_valid=True, s_first=True)
    assert model.marked_rows(pins) == 1


def test_stray_m_word_ending_on_marked_word():
    pins = model.east_pins([unmarked_row()])
    set_pins(pins, WORD_0_PHASE + 20, o_mark=True)
    set_pins(pins, WORD_0_PHASE + 20 - 75, s_valid=True, s_first=True)
    assert model.marked_rows(pins) == 1


def test_stray_m_word_ending_on_no_word():
    pins = idle_pins(100)
    set_pins(pins, 0, s_valid=True, s_first=True)
    assert model.marked_rows(pins) == 0


@pytest.mark.parametrize("rows, count", [
    ([marked_row(), marked_row()], 2),
    ([marked_row(), unmarked_row()], 1),
    ([unmarked_row(), marked_row()], 1),
    ([marked_row(), None, marked_row(2)], 2),
    ([marked_row(1)] * 10, 10),
])
def test_back_to_back_rows(rows, count):
    assert model.marked_rows(model.east_pins(rows)) == count


def test_counter_wraps_at_2_to_the_32():
    pins = model.east_pins([marked_row(), marked_row()])
    assert model.marked_rows(pins, initial=(1 << 32) - 1) == 1
    assert model.marked_rows(model.east_pins([unmarked_row()]), initial=(1 << 32) - 1) == (1 << 32) - 1


def test_history_starts_empty():
    pins = model.east_pins([marked_row()])
    assert model.marked_rows(pins[M_PHASE + 1:]) == 0
    assert model.marked_rows(pins[M_PHASE:]) == 1


def test_row_marked_by_tile_0_1_counted_on_leaving():
    query = (ONE,) * model.DIM
    block = uniform_block(ONE, ONE)
    state = model.first_pass(2)
    for column in range(model.COLS):
        state, trace = model.fold(state, query, block, whole=column != 1)
        assert trace.fault == (column == 1)
    state, zero_sum = model.east_edge(state)
    assert (state.count, state.mark, zero_sum) == (1, True, False)
    assert model.marked_rows(model.east_pins([state])) == 1

    # the next cluster never clears the mark, so it counts the row again
    state, _, _ = model.cross_row(state, query, [block] * model.COLS)
    assert (state.count, state.mark) == (0, True)
    assert model.marked_rows(model.east_pins([state])) == 1


def test_zero_sum_row_counted():
    state, traces, zero_sum = model.cross_row(model.first_pass(1), (ONE,) * model.DIM,
                                              [uniform_block(ONE, ONE, mask=0)] * model.COLS)
    assert not any(trace.folded or trace.fault for trace in traces)
    assert zero_sum and state.mark and state.o == (0,) * model.DIM
    assert model.marked_rows(model.east_pins([state])) == 1


def test_zero_sum_row_without_word_63_not_counted():
    state, _, zero_sum = model.cross_row(model.first_pass(1), (ONE,) * model.DIM,
                                         [uniform_block(ONE, ONE, mask=0)] * model.COLS)
    assert zero_sum
    pins = model.east_pins([state])
    set_pins(pins, WORD_63_PHASE, o_valid=False)
    assert model.marked_rows(pins) == 0


def test_finished_row_arriving_marked_counted():
    state, _, _ = model.cross_row(marked_row(0), (ONE,) * model.DIM, [uniform_block(ONE, ONE)] * model.COLS)
    assert state == marked_row(0)
    assert model.marked_rows(model.east_pins([state])) == 1


# Agreement with float64 attention

def attention_rows():
    rng = random.Random(2024)
    rows = []
    for trial in range(12):
        low, high = [(5, 9), (3, 7), (6, 10), (4, 8)][trial % 4]
        query = gen_cases.vector(rng, low, high)
        blocks = []
        for column in range(2 * model.COLS):
            mask = rng.randrange(1, 1 << model.KEYS) if trial % 3 == 0 else (1 << model.KEYS) - 1
            if trial % 4 == 1:
                exponent = 4 + column // 2
                blocks.append(model.Block(mask, gen_cases.lanes(rng, exponent, exponent), gen_cases.lanes(rng, 3, 9)))
            else:
                blocks.append(gen_cases.block(rng, mask=mask, key_range=(low, high)))
        rows.append((query, blocks))
    return rows


@pytest.mark.parametrize("query, blocks", attention_rows())
def test_attention_over_eight_blocks(query, blocks):
    state = model.first_pass(2)
    state, _, _ = model.cross_row(state, query, blocks[:model.COLS])
    assert state.count == 1
    state, _, _ = model.cross_row(state, query, blocks[model.COLS:])
    assert state.count == 0 and not state.mark
    _, relative = model.attention_error(state.o, query, blocks)
    assert relative <= ATTENTION_TOLERANCE


# Vector file

def test_vector_file_up_to_date(tmp_path):
    fresh = gen_cases.render()
    if not VECTORS.exists() or VECTORS.read_text() != fresh:
        copy = (ROOT / "build" / "model" if (ROOT / "build").is_dir() else tmp_path) / "fold_vectors.txt"
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(fresh)
        pytest.fail(f"{VECTORS.name} differs from a fresh run of gen_cases.py, see {copy}")
    first = fresh.splitlines()[0]
    assert first.startswith("#") and "gen_cases.py" in first and first.endswith(f"KEYS = {model.KEYS}")
    assert VECTORS.stat().st_size < 2 * 1024 * 1024


def parse_vectors(text):
    cases = []
    current = None
    for line in text.splitlines():
        if line.startswith("#"):
            assert not cases and current is None
            continue
        tag, *fields = line.split(" ")
        if tag == "case":
            current = {"mask": {}, "k": {}, "v": {}}
        elif tag == "end":
            cases.append(current)
            current = None
        elif tag == "mask":
            current["mask"][int(fields[0])] = int(fields[1], 16)
        elif tag in ("k", "v"):
            assert len(fields[2]) == 2 * model.KEYS
            current[tag][int(fields[0]), int(fields[1])] = int(fields[2], 16)
        else:
            current[tag] = fields
    return cases


def lane_codes(word):
    return tuple((word >> (8 * j)) & 0xFF for j in range(model.KEYS))


def test_vector_file_reads_back():
    text = VECTORS.read_text()
    assert text.splitlines()[0].endswith(f"KEYS = {model.KEYS}"), f"{VECTORS} is not for KEYS = {model.KEYS}"
    cases = parse_vectors(text)
    assert 20 <= len(cases) <= 30
    for case in cases:
        assert len(case["mask"]) == model.COLS
        assert len(case["k"]) == len(case["v"]) == model.COLS * model.DIM
        assert len(case["o"]) == len(case["q"]) == len(case["out_o"]) == model.DIM
        state = model.RowState(int(case["count"][0]), int(case["m"][0], 16), int(case["l"][0], 16),
                               tuple(int(word, 16) for word in case["o"]))
        query = tuple(int(entry, 16) for entry in case["q"])
        blocks = [model.Block(case["mask"][column],
                              tuple(lane_codes(case["k"][column, d]) for d in range(model.DIM)),
                              tuple(lane_codes(case["v"][column, d]) for d in range(model.DIM)))
                  for column in range(model.COLS)]
        result, _, _ = model.cross_row(state, query, blocks)
        assert result.count == int(case["out_count"][0])
        assert result.m == int(case["out_m"][0], 16)
        assert result.l == int(case["out_l"][0], 16)
        assert result.o == tuple(int(word, 16) for word in case["out_o"])
        assert int(result.mark) == int(case["out_mark"][0])


def test_worked_examples():
    text = model.worked_examples()
    assert "-983040 units" in text
    assert "P = 0x3ebc" in text
    assert "b * x + y = 0x4009d3d2" in text
    assert "BF16 RNE = 0x3eab" in text
    assert math.isclose(model.bf16_to_float(0x3EBC), math.exp(-1), rel_tol=0.01)
