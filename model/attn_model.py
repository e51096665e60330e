#!/usr/bin/env python3
"""Bit-exact reference model of the attention tile fold and the cluster east edge."""

import argparse
import math
import os
import re
from dataclasses import dataclass, replace
from pathlib import Path
from typing import NamedTuple

PACKAGE = Path(__file__).resolve().parents[1] / "rtl" / "attn_pkg.sv"
KEYS_RANGE = range(6, 11)


# Package sizes

class PackageError(Exception):
    pass


def package_parameter(path, name):
    """Value of `localparam int NAME = N;` in a SystemVerilog package."""
    path = Path(path)
    try:
        text = path.read_text()
    except OSError as error:
        raise PackageError(f"cannot read the package {path}: {error.strerror}") from None
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    pattern = rf"\blocalparam\s+int\s+{name}\s*=\s*(\d+)\s*;"
    found = re.findall(pattern, text)
    if len(found) != 1:
        problem = "no" if not found else f"{len(found)}"
        raise PackageError(f"{path} has {problem} 'localparam int {name} = N;' lines, expected one")
    return int(found[0])


def package_keys(path=None):
    """KEYS of the given package, else of $ATTN_PKG, else of rtl/attn_pkg.sv."""
    path = Path(path or os.environ.get("ATTN_PKG") or PACKAGE)
    keys = package_parameter(path, "KEYS")
    if keys not in KEYS_RANGE:
        raise PackageError(f"{path} sets KEYS = {keys}, the model covers {KEYS_RANGE.start} to {KEYS_RANGE[-1]}")
    return keys


def load_package(path):
    global KEYS
    KEYS = package_keys(path)


KEYS = package_keys()

DIM = 64
COLS = 4
PHASE_M = 4
PHASE_L = 13
PHASE_O = 16
SCORE_W = 43
MFIX_W = 44
EXP2_SCALE = 11819

SCORE_MIN = -(1 << (SCORE_W - 1))
SCORE_MAX = (1 << (SCORE_W - 1)) - 1
MFIX_MIN = -(1 << (MFIX_W - 1))
MFIX_MAX = (1 << (MFIX_W - 1)) - 1
DIFF_FLOOR = -(1 << 28)

FP32_ZERO = 0x00000000
FP32_ONE = 0x3F800000
FP32_POS_INF = 0x7F800000
FP32_NEG_INF = 0xFF800000
FP32_NAN = 0x7FC00000
BF16_ONE = 0x3F80
BF16_NAN = 0x7FC0

FINITE = "finite"
ZERO = "zero"
INF = "inf"
NAN = "nan"


# E4M3 operands

def e4m3_fields(code):
    """Returns (sign, M, E, is_nan) with value (-1)^sign * M * 2^(E-10)."""
    sign = (code >> 7) & 1
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    is_nan = exponent == 15 and mantissa == 7
    significand = 8 + mantissa if exponent else mantissa
    return sign, significand, max(exponent, 1), is_nan


def e4m3_is_nan(code):
    return e4m3_fields(code)[3]


def e4m3_value(code):
    """Real value, with the NaN code read as zero like the datapath does."""
    sign, significand, exponent, is_nan = e4m3_fields(code)
    if is_nan:
        return 0.0
    return (-1.0) ** sign * significand * 2.0 ** (exponent - 10)


# FP32 and BF16 words

def round_significand(magnitude, exponent, bits, negative, ceiling=False):
    """Rounds magnitude * 2^exponent to `bits` significant bits.

    RNE by default. With ceiling set the rounding is toward +infinity, so a
    negative value has its magnitude truncated.
    """
    width = magnitude.bit_length()
    if width <= bits:
        return magnitude << (bits - width), exponent - (bits - width)
    shift = width - bits
    kept = magnitude >> shift
    rest = magnitude & ((1 << shift) - 1)
    if ceiling:
        if rest and not negative:
            kept += 1
    else:
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
    if kept >> bits:
        kept >>= 1
        shift += 1
    return kept, exponent + shift


def encode_float(negative, magnitude, exponent, bits, ceiling=False):
    """Encodes (-1)^negative * magnitude * 2^exponent as FP32 (bits = 24) or BF16 (bits = 8).

    The exponent is unbounded while rounding. Results below 2^-126 flush to a
    signed zero and results of 2^128 or more become a signed infinity.
    """
    sign = int(bool(negative)) << (bits + 7)
    if magnitude == 0:
        return sign
    kept, exponent = round_significand(magnitude, exponent, bits, negative, ceiling)
    unbiased = exponent + bits - 1
    if unbiased < -126:
        return sign
    if unbiased > 127:
        return sign | (0xFF << (bits - 1))
    return sign | ((unbiased + 127) << (bits - 1)) | (kept - (1 << (bits - 1)))


def fp32_decode(word):
    """Returns (kind, negative, significand, exponent) with value significand * 2^exponent.

    Denormal inputs read as zero with their sign kept.
    """
    negative = (word >> 31) & 1
    field = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if field == 0xFF:
        return (NAN if fraction else INF), negative, 0, 0
    if field == 0:
        return ZERO, negative, 0, 0
    return FINITE, negative, fraction | (1 << 23), field - 150


def bf16_decode(word):
    return fp32_decode((word & 0xFFFF) << 16)


def fp32_to_float(word):
    kind, negative, significand, exponent = fp32_decode(word)
    sign = -1.0 if negative else 1.0
    if kind == NAN:
        return math.nan
    if kind == INF:
        return sign * math.inf
    return sign * math.ldexp(significand, exponent)


def bf16_to_float(word):
    return fp32_to_float((word & 0xFFFF) << 16)


def signed_exact(decoded):
    """(signed integer, exponent) of a decoded finite or zero word."""
    kind, negative, significand, exponent = decoded
    return (-significand if negative else significand), exponent


def add_exact(first, second):
    """Exact FP32 sum rounded once, for finite or zero words."""
    a_kind, a_negative = first[0], first[1]
    b_kind, b_negative = second[0], second[1]
    a_value, a_exponent = signed_exact(first)
    b_value, b_exponent = signed_exact(second)
    if a_kind == ZERO:
        a_exponent = b_exponent
    if b_kind == ZERO:
        b_exponent = a_exponent
    exponent = min(a_exponent, b_exponent)
    total = (a_value << (a_exponent - exponent)) + (b_value << (b_exponent - exponent))
    if total == 0:
        both_negative_zero = a_kind == ZERO and b_kind == ZERO and a_negative and b_negative
        return 0x80000000 if both_negative_zero else FP32_ZERO
    return encode_float(total < 0, abs(total), exponent, 24)


# Score array

def product_units(query_code, key_code):
    """q * k in units of 2^-18, zero when either code is NaN."""
    q_sign, q_significand, q_exponent, q_nan = e4m3_fields(query_code)
    k_sign, k_significand, k_exponent, k_nan = e4m3_fields(key_code)
    if q_nan or k_nan:
        return 0
    magnitude = (q_significand * k_significand) << (q_exponent + k_exponent - 2)
    return -magnitude if q_sign ^ k_sign else magnitude


def scores(query, keys):
    """Exact scores s_j of one query row against keys[d][j], units of 2^-18."""
    result = []
    for j in range(KEYS):
        total = 0
        for d in range(DIM):
            total += product_units(query[d], keys[d][j])
        if not SCORE_MIN <= total <= SCORE_MAX:
            raise OverflowError(f"score {total} outside {SCORE_W} bits")
        result.append(total)
    return result


# Softmax

def block_max_fp32(block_max):
    """FP32 of block_max * 2^-18, rounded toward +infinity."""
    return encode_float(block_max < 0, abs(block_max), -18, 24, ceiling=True)


def fp32_order(word):
    """Sort key of an m word, NaN read as -Inf."""
    value = fp32_to_float(word)
    return -math.inf if math.isnan(value) else value


def running_max(m_old, mxf):
    """m_new, which keeps the m_old word on a tie."""
    return mxf if fp32_order(mxf) > fp32_order(m_old) else m_old


def m_fixed(word):
    """ceil(m * 2^18) clamped to 44 signed bits."""
    kind, negative, significand, exponent = fp32_decode(word)
    if kind == NAN or (kind == INF and negative):
        return MFIX_MIN
    if kind == INF:
        return MFIX_MAX
    if kind == ZERO:
        return 0
    value = -significand if negative else significand
    shift = exponent + 18
    if shift >= 0:
        fixed = value << shift
    else:
        fixed = -((-value) >> -shift)
    return max(MFIX_MIN, min(MFIX_MAX, fixed))


def exp2_table_entry(fraction):
    """round(128 * 2^(fraction/256)), the largest t with (2t-1)^256 <= 2^(2048+fraction)."""
    limit = 1 << (2048 + fraction)
    entry = 128
    while (2 * entry + 1) ** 256 <= limit:
        entry += 1
    return entry


EXP2_TABLE = tuple(exp2_table_entry(f) for f in range(256))


def exp2_steps(difference):
    """Intermediate values of exp2 for a score difference in units of 2^-18."""
    clamped = max(min(difference, 0), DIFF_FLOOR)
    coarse = clamped >> 8
    scaled = (coarse * EXP2_SCALE) >> 18
    if scaled < -126 * 256:
        return clamped, coarse, scaled, None, None, 0
    whole = scaled >> 8
    fraction = scaled & 0xFF
    result = ((127 + whole) << 7) | (EXP2_TABLE[fraction] - 128)
    return clamped, coarse, scaled, whole, fraction, result


def exp2_bf16(difference):
    """BF16 of 2^(difference * 2^-18 * log2(e) / 8), difference <= 0."""
    return exp2_steps(difference)[-1]


def bf16_floor_units(word, unit_exponent):
    """floor(P / 2^unit_exponent) of a non-negative BF16 word."""
    kind, negative, significand, exponent = bf16_decode(word)
    if kind != FINITE:
        return 0
    shift = exponent - unit_exponent
    return significand << shift if shift >= 0 else significand >> -shift


def row_sum(probabilities):
    """FP32 sum of the P_j, each truncated to a 2^-24 grid first."""
    total = sum(bf16_floor_units(p, -24) for p in probabilities)
    return encode_float(False, total, -24, 24)


def softmax(block_scores, mask, m_old):
    """Returns (block_max, mxf, m_new, b, P) for one row and one non-empty block."""
    taking_part = [block_scores[j] for j in range(KEYS) if (mask >> j) & 1]
    block_max = max(taking_part)
    mxf = block_max_fp32(block_max)
    m_new = running_max(m_old, mxf)
    m_new_fixed = m_fixed(m_new)
    old_kind = fp32_decode(m_old)
    if old_kind[0] == NAN or (old_kind[0] == INF and old_kind[1]):
        scale = 0
    else:
        scale = exp2_bf16(m_fixed(m_old) - m_new_fixed)
    probabilities = []
    for j in range(KEYS):
        if (mask >> j) & 1:
            probabilities.append(exp2_bf16(block_scores[j] - m_new_fixed))
        else:
            probabilities.append(0)
    return block_max, mxf, m_new, scale, probabilities


# Value array

def value_product_units(probability, value_code):
    """P * v truncated toward zero onto a 2^-24 grid, zero for a NaN code."""
    v_sign, v_significand, v_exponent, v_nan = e4m3_fields(value_code)
    kind, negative, p_significand, p_exponent = bf16_decode(probability)
    if v_nan or kind != FINITE:
        return 0
    magnitude = p_significand * v_significand
    shift = p_exponent + v_exponent - 10 + 24
    magnitude = magnitude << shift if shift >= 0 else magnitude >> -shift
    return -magnitude if v_sign else magnitude


def local_sum(probabilities, value_codes):
    total = sum(value_product_units(p, v) for p, v in zip(probabilities, value_codes))
    return encode_float(total < 0, abs(total), -24, 24)


# Rescale

def rescale(scale, incoming, addend):
    """RNE32(RNE32(b * x) + y) with b a BF16 word and x, y FP32 words."""
    b = bf16_decode(scale)
    x = fp32_decode(incoming)
    y = fp32_decode(addend)
    if any(part[0] in (INF, NAN) for part in (b, x, y)):
        return FP32_NAN
    negative = b[1] ^ x[1]
    if b[0] == ZERO or x[0] == ZERO:
        product = int(negative) << 31
    else:
        product = encode_float(negative, b[2] * x[2], b[3] + x[3], 24)
    product_decoded = fp32_decode(product)
    if product_decoded[0] == INF:
        return product
    return add_exact(product_decoded, y)


# Normalizer

def reciprocal(l_word):
    """(R, el) with R = floor(2^40 / Ml) for a positive normal l."""
    kind, negative, significand, exponent = fp32_decode(l_word)
    return (1 << 40) // significand, exponent + 23


def normalize_word(o_word, inverse, l_exponent):
    kind, negative, significand, exponent = fp32_decode(o_word)
    if kind in (INF, NAN):
        return BF16_NAN
    if kind == ZERO:
        return negative << 15
    return encode_float(negative, significand * inverse, exponent - 17 - l_exponent, 8)


def normalize(l_word, o_words):
    """Returns (BF16 words, zero_sum) for a row on its last pass."""
    kind, negative = fp32_decode(l_word)[:2]
    if kind == ZERO or negative:
        return [0] * DIM, True
    if kind in (INF, NAN):
        return [BF16_NAN] * DIM, True
    inverse, l_exponent = reciprocal(l_word)
    return [normalize_word(o, inverse, l_exponent) for o in o_words], False


# Row state and tile fold

@dataclass(frozen=True)
class RowState:
    count: int
    m: int
    l: int
    o: tuple
    mark: bool = False


def first_pass(count):
    return RowState(count, FP32_NEG_INF, FP32_ZERO, (FP32_ZERO,) * DIM)


@dataclass(frozen=True)
class Block:
    """One key block: mask, keys[d][j] and values[d][j] as E4M3 codes."""
    mask: int
    keys: tuple
    values: tuple


@dataclass
class FoldTrace:
    folded: bool = False
    fault: bool = False
    nan_seen: bool = False
    scores: tuple = ()
    block_max: int = 0
    mxf: int = 0
    m_new: int = 0
    scale: int = 0
    probabilities: tuple = ()
    row_sum: int = 0
    local_sums: tuple = ()


def block_has_nan(query, block):
    codes = list(query)
    for d in range(DIM):
        codes.extend(block.keys[d])
        codes.extend(block.values[d])
    return any(e4m3_is_nan(code) for code in codes)


def fold(state, query, block, whole=True):
    """One tile: folds a row state with its query row into one key block.

    `whole` is False when the query row or key block arrived broken, which
    forwards a live row unchanged and marks it.
    """
    trace = FoldTrace(nan_seen=block_has_nan(query, block))
    if state.count == 0:
        return state, trace
    if not whole:
        trace.fault = True
        return replace(state, mark=True), trace
    if block.mask & ((1 << KEYS) - 1) == 0:
        return state, trace

    block_scores = scores(query, block.keys)
    block_max, mxf, m_new, scale, probabilities = softmax(block_scores, block.mask, state.m)
    total = row_sum(probabilities)
    local_words = [local_sum(probabilities, block.values[d]) for d in range(DIM)]
    new_l = rescale(scale, state.l, total)
    new_o = tuple(rescale(scale, state.o[d], local_words[d]) for d in range(DIM))

    trace.folded = True
    trace.scores = tuple(block_scores)
    trace.block_max = block_max
    trace.mxf = mxf
    trace.m_new = m_new
    trace.scale = scale
    trace.probabilities = tuple(probabilities)
    trace.row_sum = total
    trace.local_sums = tuple(local_words)
    return replace(state, m=m_new, l=new_l, o=new_o), trace


def east_edge(state):
    """Returns (state, zero_sum) after the east edge acts on the row count."""
    if state.count == 0:
        return state, False
    if state.count >= 2:
        return replace(state, count=state.count - 1), False
    words, zero_sum = normalize(state.l, state.o)
    return replace(state, count=0, o=tuple(words), mark=state.mark or zero_sum), zero_sum


def cross_row(state, query, blocks):
    """One tile row: columns 0..3 fold in order, then the east edge."""
    traces = []
    for block in blocks:
        state, trace = fold(state, query, block)
        traces.append(trace)
    state, zero_sum = east_edge(state)
    return state, traces, zero_sum


# Marked-row counters, release 1.1

MARK_DELAY = (PHASE_O + DIM - 1) - PHASE_M
COUNTER_MODULUS = 1 << 32


class EastPins(NamedTuple):
    """Flags at the east pins of one row in one cycle."""
    s_valid: bool = False
    s_first: bool = False
    o_valid: bool = False
    o_mark: bool = False


def marked_rows(cycles, initial=0):
    """MARKED of one east row after the given cycles at its pins, modulo 2^32.

    A cycle counts when a valid marked o word is at the pins and an m word was
    there exactly MARK_DELAY cycles earlier. The pins are taken as idle before
    the first cycle, as after a core reset.
    """
    pins = [EastPins(*cycle) for cycle in cycles]
    count = initial
    for now in range(MARK_DELAY, len(pins)):
        opened = pins[now - MARK_DELAY]
        word = pins[now]
        if opened.s_valid and opened.s_first and word.o_valid and word.o_mark:
            count += 1
    return count % COUNTER_MODULUS


def east_pins(rows):
    """Pin flags of back-to-back rows leaving one east row, from phase 0 of the first.

    Each entry of `rows` is a RowState as it leaves the east edge, or None for
    a slot that carries no row.
    """
    pins = [EastPins()] * (DIM * len(rows) + PHASE_O + DIM)
    for slot, state in enumerate(rows):
        if state is None:
            continue
        start = DIM * slot + DIM
        pins[start + PHASE_M] = pins[start + PHASE_M]._replace(s_valid=True, s_first=True)
        pins[start + PHASE_L] = pins[start + PHASE_L]._replace(s_valid=True)
        for d in range(DIM):
            mark = state.mark and d == DIM - 1
            pins[start + PHASE_O + d] = pins[start + PHASE_O + d]._replace(o_valid=True, o_mark=mark)
    return pins


# Float64 comparison

def softmax_attention(query, blocks):
    """Float64 softmax(q k / 8) v over every unmasked key of the blocks.

    Returns (output, weighted_magnitude) per dimension, the second being
    sum_j p_j |v_jd|, which sets the scale of the model's error.
    """
    logits = []
    rows = []
    for block in blocks:
        for j in range(KEYS):
            if not (block.mask >> j) & 1:
                continue
            logit = sum(e4m3_value(query[d]) * e4m3_value(block.keys[d][j]) for d in range(DIM))
            logits.append(logit / 8.0)
            rows.append([e4m3_value(block.values[d][j]) for d in range(DIM)])
    top = max(logits)
    weights = [math.exp(x - top) for x in logits]
    total = sum(weights)
    output = []
    magnitude = []
    for d in range(DIM):
        output.append(sum(w * row[d] for w, row in zip(weights, rows)) / total)
        magnitude.append(sum(w * abs(row[d]) for w, row in zip(weights, rows)) / total)
    return output, magnitude


def attention_error(bf16_words, query, blocks):
    """Largest error of normalized BF16 output words against float64 attention.

    Returns (largest absolute error, largest error relative to sum_j p_j |v_jd|).
    """
    reference, magnitude = softmax_attention(query, blocks)
    worst_absolute = 0.0
    worst_relative = 0.0
    for word, exact, scale in zip(bf16_words, reference, magnitude):
        error = abs(bf16_to_float(word) - exact)
        worst_absolute = max(worst_absolute, error)
        if scale > 0:
            worst_relative = max(worst_relative, error / scale)
        elif error > 0:
            worst_relative = math.inf
    return worst_absolute, worst_relative


# Worked examples

def worked_examples():
    lines = []

    query_code, key_code = 0x3C, 0xC2
    q_sign, q_m, q_e, _ = e4m3_fields(query_code)
    k_sign, k_m, k_e, _ = e4m3_fields(key_code)
    units = product_units(query_code, key_code)
    lines += [
        "1. E4M3 product",
        f"   q = 0x{query_code:02x} (M = {q_m}, E = {q_e}, {e4m3_value(query_code):+g}),"
        f" k = 0x{key_code:02x} (M = {k_m}, E = {k_e}, {e4m3_value(key_code):+g})",
        f"   Mq * Mk = {q_m * k_m}, shift Eq + Ek - 2 = {q_e + k_e - 2}, sign {q_sign ^ k_sign}",
        f"   product = {units} units of 2^-18 = {units / 2 ** 18:+g}",
        "",
    ]

    difference = -8 << 18
    clamped, coarse, scaled, whole, fraction, result = exp2_steps(difference)
    lines += [
        "2. exp2 of a score difference",
        f"   d = {difference} units of 2^-18 ({difference / 2 ** 18:g}), no clamp needed",
        f"   D = floor(d / 2^8) = {coarse}",
        f"   X = floor(D * {EXP2_SCALE} / 2^18) = {scaled}",
        f"   xi = floor(X / 256) = {whole}, f = X mod 256 = {fraction}, T[{fraction}] = {EXP2_TABLE[fraction]}",
        f"   P = 0x{result:04x} = {bf16_to_float(result):.7g} (exp(-1) = {math.exp(-1):.7g})",
        "",
    ]

    scale, incoming, addend = result, 0x40490FDB, FP32_ONE
    b = bf16_decode(scale)
    x = fp32_decode(incoming)
    product = encode_float(False, b[2] * x[2], b[3] + x[3], 24)
    outcome = rescale(scale, incoming, addend)
    lines += [
        "3. Rescale",
        f"   b = 0x{scale:04x} ({bf16_to_float(scale):.9g}), x = 0x{incoming:08x} ({fp32_to_float(incoming):.9g}),"
        f" y = 0x{addend:08x} ({fp32_to_float(addend):g})",
        f"   exact b * x = {b[2] * x[2]} * 2^{b[3] + x[3]}",
        f"   RNE to 24 bits = 0x{product:08x} ({fp32_to_float(product):.9g})",
        f"   b * x + y = 0x{outcome:08x} ({fp32_to_float(outcome):.9g})",
        "",
    ]

    l_word, o_word = 0x40400000, FP32_ONE
    inverse, l_exponent = reciprocal(l_word)
    significand = fp32_decode(l_word)[2]
    normalized = normalize_word(o_word, inverse, l_exponent)
    o_significand, o_exponent = fp32_decode(o_word)[2:]
    lines += [
        "4. Normalization",
        f"   l = 0x{l_word:08x} ({fp32_to_float(l_word):g}), Ml = 0x{significand:06x}, el = {l_exponent}",
        f"   R = floor(2^40 / Ml) = {inverse} (0x{inverse:05x})",
        f"   o = 0x{o_word:08x} ({fp32_to_float(o_word):g}), o * R * 2^(-17-el) ="
        f" {o_significand * inverse} * 2^{o_exponent - 17 - l_exponent}"
        f" = {o_significand * inverse * 2.0 ** (o_exponent - 17 - l_exponent):.9g}",
        f"   BF16 RNE = 0x{normalized:04x} ({bf16_to_float(normalized):.9g}), lane word 0x{normalized:08x}",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--examples", action="store_true", help="print the numbered worked examples")
    parser.add_argument("--package", type=Path, help="package to take KEYS from (default $ATTN_PKG or rtl/attn_pkg.sv)")
    arguments = parser.parse_args()
    if arguments.package:
        load_package(arguments.package)
    if arguments.examples:
        print(worked_examples())
    else:
        parser.print_help()


if __name__ == "__main__":
    main()
