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
]
LARGE_THRESHOLD = 0xC000


# STIMULUS

def walsh(length):
    rows = [[1]]
    while len(rows) < length:
        rows = [r + r for r in rows] + [r + [-v for v in r] for r in rows]
    return rows


def responses(rng, codes, dead_code=None):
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


def make_slot(slot, codes, dead_code=None, attempt=0):
    rng = random.Random(SEED + 1000 * attempt + slot)
    taps = None
    while taps is None:
        taps = responses(rng, codes, dead_code)
    data = [[[(rng.choice((1, -1)), rng.choice((1, -1))) for _ in range(jd.SYMBOLS)]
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
    if rule == "dead":
        return 0
    raise ValueError(rule)


def build_slot(slot):
    codes, row_limit, rule, wanted = LIBRARY[slot]
    dead_code = 2 if rule == "dead" else None
    for attempt in range(20):
        words, taps, data, fields = make_slot(slot, codes, dead_code, attempt)
        threshold = pick_threshold(rule, differences(words, codes, row_limit))
        if threshold is None:
            continue
        result = jd.detect_slot(words, codes, row_limit, threshold)
        if wanted is not None and result.frozen != wanted:
            continue
        if result.pivot != (rule == "dead"):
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
