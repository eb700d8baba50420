#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

import jd_model as jd

NOISE = 4.0           # chip noise, LSB rms per component
DELAY_SPREAD = 1.5    # channel power decay constant, chips
CHANNEL_TAPS = 16
SEED = 20240
LIBRARY = [
    # codes, row limit, threshold rule, frozen row wanted
    (16, 5, "zero", 4),
    (16, 5, "zero", 4),
    (16, 5, "zero", 4),
    (16, 5, "zero", 4),
    (1, 5, "zero", None),
    (16, 5, "zero", None),
    (5, 3, "zero", None),
    (9, 4, "below", 3),
    (12, 2, "zero", 1),
    (3, 5, "zero", None),
    (16, 5, "large", 2),
    (8, 5, "row3", 3),
    (2, 2, "zero", None),
    (4, 3, "zero", None),
    (1, 2, "zero", None),
    (6, 5, "row2", 2),
    (4, 5, "dead", None),
    (7, 4, "zero", None),
    (16, 3, "zero", None),
    (10, 5, "zero", None),
    (4, 3, "clipped", None),
    (4, 3, "weak", None),
]
LARGE_THRESHOLD = 0xC000

# Symbols of a clipped slot are 32 times the unit, so its chips sit at the
# 12-bit limits and the matched filter and both solutions saturate.
CLIPPED_AMPLITUDE = 32

# Gram diagonals of a weak slot's codes, in LSB of Q2.13. Each lies in its
# own normalization range of rsqrt below 512 (shifts 3, 4, 5 and 6).
WEAK_DIAGONALS = (400, 90, 20, 4)
WEAK_SHIFTS = [3, 4, 5, 6]
STRESS_RULES = ("clipped", "weak")


# STIMULUS

def walsh(length):
    rows = [[1]]
    while len(rows) < length:
        rows = [r + r for r in rows] + [r + [-v for v in r] for r in rows]
    return rows


def responses(rng, codes, dead_code=None, diagonals=None):
    """Combined responses: scrambled OVSF code convolved with one channel."""
    # A handset sees every code of the cell through the same channel, so the
    # codes share one impulse response and differ by code and by power.
    scramble = [rng.choice((1, -1)) * 1j ** c for c in range(jd.SPREAD)]
    channel = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) * math.exp(-t / (2 * DELAY_SPREAD))
               for t in range(CHANNEL_TAPS)]
    rows = walsh(jd.SPREAD)
    chosen = rng.sample(range(jd.SPREAD), codes)
    result = []
    for k in range(codes):
        energy = 2.0 ** (26 + 2 * rng.random())
        if diagonals is not None:
            energy = diagonals[k] * 2.0 ** 14
        if k == dead_code:
            result.append([(0, 0)] * jd.TAPS)
            continue
        spread = [rows[chosen[k]][c] * scramble[c] for c in range(jd.SPREAD)]
        taps = [sum(spread[c] * channel[t - c] for c in range(jd.SPREAD) if 0 <= t - c < CHANNEL_TAPS)
                for t in range(jd.TAPS)]
        gain = math.sqrt(energy / sum(abs(v) ** 2 for v in taps))
        quantized = [(round(v.real * gain), round(v.imag * gain)) for v in taps]
        if any(max(abs(re), abs(im)) > 16383 for re, im in quantized):
            return None
        result.append(quantized)
    return result


def chips(rng, taps, symbols):
    field = []
    for p in range(jd.CHIPS):
        acc_re = acc_im = 0
        for b, d in zip(taps, symbols):
            for n in range(max(0, (p - jd.TAPS) // jd.SPREAD + 1), min(jd.SYMBOLS, p // jd.SPREAD + 1)):
                t = p - jd.SPREAD * n
                acc_re += b[t][0] * d[n][0] - b[t][1] * d[n][1]
                acc_im += b[t][0] * d[n][1] + b[t][1] * d[n][0]
        acc_re += round(rng.gauss(0, 32 * NOISE))
        acc_im += round(rng.gauss(0, 32 * NOISE))
        field.append((jd.sat12(jd.rnd(acc_re, 5)), jd.sat12(jd.rnd(acc_im, 5))))
    return field


def make_slot(slot, codes, dead_code=None, attempt=0, diagonals=None, amplitude=1):
    rng = random.Random(SEED + 1000 * attempt + slot)
    taps = None
    while taps is None:
        taps = responses(rng, codes, dead_code, diagonals)
    data = [[[(amplitude * rng.choice((1, -1)), amplitude * rng.choice((1, -1))) for _ in range(jd.SYMBOLS)]
             for _ in range(codes)] for _ in range(2)]
    fields = [chips(rng, taps, symbols) for symbols in data]
    words = [jd.chip_word(re, im) for field in fields for re, im in field]
    words[0] |= 1 << 31
    words += [jd.response_word(re, im) for code in taps for re, im in code]
    return words, taps, data, fields


def differences(words, codes, row_limit):
    stats = jd.Stats()
    _, taps = jd.split_slot(words, codes)
    rows = jd.gram(taps, stats)
    return jd.factorize(rows, row_limit, -1, stats)[4]


def pick_threshold(rule, diffs):
    """Threshold for the rule, or None when this draw cannot meet it."""
    if rule == "zero":
        return 0
    if rule == "large":
        return LARGE_THRESHOLD if diffs[0] <= LARGE_THRESHOLD else None
    if rule == "row2":
        return diffs[0]
    if rule == "row3":
        return diffs[1] if diffs[1] < diffs[0] else None
    if rule == "below":
        lowest = min(diffs)
        return lowest - 1 if lowest > 1 else None
    if rule in ("dead", "clipped", "weak"):
        return 0
    raise ValueError(rule)


# STRESS SLOTS

def both_limits(values):
    parts = {part for value in values for part in value}
    return -32768 in parts and 32767 in parts


def forward_levels(result, f):
    """Forward levels round(acc, 13) of field f before their clamp."""
    codes, frozen = result.codes, result.frozen
    y, z = result.y[f], result.z[f]
    levels = []
    for n in range(jd.SYMBOLS):
        rows = result.factor[min(n, frozen)]
        first = codes if n == 0 else 0
        for i in range(codes):
            acc = complex(*y[n * codes + i]) * 2 ** 13
            for e in range(first, codes + i):
                v = z[(n - 1) * codes + e] if e < codes else z[n * codes + e - codes]
                acc -= complex(*rows[i][e]) * complex(*v)
            levels.append((jd.rnd(int(acc.real), 13), jd.rnd(int(acc.imag), 13)))
    return levels


def clipped(result):
    """Matched filter, forward levels and solutions reach both 16-bit limits."""
    for f in range(2):
        levels = [part for level in forward_levels(result, f) for part in level]
        if not (min(levels) < -32768 and max(levels) > 32767):
            return False
        if not (both_limits(result.y[f]) and both_limits(result.z[f] + result.x[f])):
            return False
    return True


def normalization(d):
    shift = 0
    while (d << (2 * shift)) < 8192:
        shift += 1
    return shift


def weak_shifts(result):
    codes = result.codes
    return sorted(normalization(result.gram[i][codes + i][0]) for i in range(codes))


def meets_stress(rule, result):
    if rule == "clipped":
        return clipped(result)
    if rule == "weak":
        return weak_shifts(result) == WEAK_SHIFTS
    return True


def build_slot(slot):
    codes, row_limit, rule, wanted = LIBRARY[slot]
    dead_code = 2 if rule == "dead" else None
    diagonals = WEAK_DIAGONALS[:codes] if rule == "weak" else None
    amplitude = CLIPPED_AMPLITUDE if rule == "clipped" else 1
    for attempt in range(20):
        words, taps, data, fields = make_slot(slot, codes, dead_code, attempt, diagonals, amplitude)
        threshold = pick_threshold(rule, differences(words, codes, row_limit))
        if threshold is None:
            continue
        result = jd.detect_slot(words, codes, row_limit, threshold)
        if wanted is not None and result.frozen != wanted:
            continue
        if result.pivot != (rule == "dead"):
            continue
        if not meets_stress(rule, result):
            continue
        result.attempt = attempt
        return words, result, taps, data, fields
    sys.exit(f"slot {slot}: no draw meets its rule")


# FILES

def write(out, library):
    os.makedirs(out, exist_ok=True)
    index, inputs, outputs = [], [], []
    for words, result in library:
        index += [len(inputs), len(words), len(outputs), len(result.output),
                  result.codes, result.row_limit, result.threshold,
                  (int(result.pivot) << 8) | result.frozen]
        inputs += words
        outputs += result.output
    jd.write_lines(os.path.join(out, "slots.hex"), [len(library)], 8)
    jd.write_lines(os.path.join(out, "index.hex"), index, 8)
    jd.write_lines(os.path.join(out, "input.hex"), inputs, 8)
    jd.write_lines(os.path.join(out, "output.hex"), outputs, 16)


def report(slot, result):
    macs = result.stats.macs
    substitution = macs["forward"] + macs["backward"]
    diffs = ",".join(str(d) for d in result.differences) or "-"
    print(f"{slot:4d} {result.codes:3d} {result.row_limit:2d} {result.threshold:6d} {result.frozen:2d} "
          f"{int(result.pivot):2d} {diffs:>14} {macs['gram']:6d} {macs['matched']:6d} "
          f"{result.stats.entries:6d} {macs['factor']:6d} {result.stats.rsqrt:4d} {substitution:6d} "
          f"{jd.bits_needed(result.stats.peak):3d} {result.stats.saturations:3d}")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(
        description="Writes the jd_top test vectors (slots.hex, index.hex, input.hex, "
                    "output.hex) for the slot library and prints, per slot, the parameter "
                    "set, frozen row F, pivot flag, convergence differences of rows 2 up, "
                    "complex MAC counts of each phase (substitution: both passes, both "
                    "fields), accumulator bits needed and 16-bit saturations. The output "
                    "is the same on every run.")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"),
                        help="output directory (default tests/cases)")
    args = parser.parse_args()

    print("slot   K  R thresh  F pv    differences   gram  match  entry factor rsqr  subst acc sat")
    library = []
    for slot in range(len(LIBRARY)):
        words, result = build_slot(slot)[:2]
        report(slot, result)
        library.append((words, result))
    write(args.out, library)
    print(f"{len(library)} slots written to {args.out}")


if __name__ == "__main__":
    main()
