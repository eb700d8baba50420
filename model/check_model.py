#!/usr/bin/env python3
import argparse
import filecmp
import math
import os
import sys
import tempfile

# Keep numpy to one thread, since the machine is shared.
for name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")

import numpy

import jd_model as jd
import make_cases

passed = []
failed = []


def check(name, ok, detail=""):
    (passed if ok else failed).append(name)
    print(f"{'pass' if ok else 'FAIL'}  {name}" + (f"  ({detail})" if detail else ""))


# RECIPROCAL SQUARE ROOT

def check_rsqrt():
    table = [math.floor(131072 / math.sqrt(k + 0.5) + 0.5) for k in range(16, 64)]
    check("rsqrt table matches its formula", table == jd.RSQRT_TABLE)

    worst_abs, worst_rel, over_rel = (0, 0), (0.0, 0), 0
    for d in range(1, 32768):
        inv = jd.rsqrt(d)
        exact = 4096 * math.sqrt(8192 / d)
        error = abs(inv - min(32767, exact))
        worst_abs = max(worst_abs, (error, d))
        if exact <= 32767:
            relative = abs(inv - exact) / inv
            worst_rel = max(worst_rel, (relative, d))
            over_rel += relative > 2 ** -11
    check("rsqrt within 9 LSB of min(32767, exact) for d = 1..32767", worst_abs[0] <= 9,
          f"worst {worst_abs[0]:.3f} LSB at d = {worst_abs[1]}")
    # d = 128 is the one input whose exact value (32768) does not fit, so it
    # is judged against the saturated value above and left out here.
    check("rsqrt within 2^-11 relative where not saturated", over_rel == 0,
          f"{over_rel} inputs over, worst {worst_rel[0]:.3e} = 2^{math.log2(worst_rel[0]):.2f} at d = {worst_rel[1]}")

    rises = [d for d in range(1, 32767) if jd.rsqrt(d + 1) > jd.rsqrt(d)]
    check("rsqrt never increases with d", not rises,
          ", ".join(f"rsqrt({d}) = {jd.rsqrt(d)}, rsqrt({d + 1}) = {jd.rsqrt(d + 1)}" for d in rises))


# HELPERS

def rounding():
    cases = [(jd.rnd(-1, 1), 0), (jd.rnd(1, 1), 1), (jd.rnd(-3, 1), -1), (jd.rnd(-4097, 13), -1),
             (jd.rnd(4096, 13), 1), (jd.rnd(4095, 13), 0), (jd.sat16(32768), 32767),
             (jd.sat16(-32769), -32768), (jd.sat12(2048), 2047), (jd.sat12(-2049), -2048)]
    check("round halves up, saturation limits", all(a == b for a, b in cases))
    words = [jd.chip_word(-2048, 2047, True), jd.response_word(-16384, 16383)]
    check("word packing", words == [0x80800_7FF, 0x4000_3FFF] and
          jd.unpack_chip(words[0]) == (-2048, 2047) and jd.unpack_response(words[1]) == (-16384, 16383))


# HAND CASE

def hand_case():
    """One code with real taps 8192 at chips 0 and 16, every symbol 1+j."""
    taps = [(0, 0)] * jd.TAPS
    taps[0] = taps[16] = (8192, 0)
    field = [(0, 0)] * jd.CHIPS
    for n in range(jd.SYMBOLS):
        for t in (0, 16):
            if jd.SPREAD * n + t < jd.CHIPS:
                p = jd.SPREAD * n + t
                field[p] = (field[p][0] + 256, field[p][1] + 256)
    words = [jd.chip_word(*c) for c in field] * 2 + [jd.response_word(*t) for t in taps]
    words[0] |= 1 << 31
    result = jd.detect_slot(words, 1, 2, 0)

    # Worked by hand from the specification's formulas:
    # T0 = 2^27 >> 14 = 8192, T1 = 2^26 >> 14 = 4096
    # row 0: d = 8192, rsqrt: y0 = 32268, p = 31775, q = 7943, y1 = 32758, inv = 4095,
    #        diagonal round(8192 * 4095, 12) = 8190
    # row 1: M = round(4096 * 4095, 12) = 4095, acc = 2^26 - 4095^2 = 50339839, d = 6145,
    #        rsqrt: x = 24580, y0 = TABLE[48] = 18821, p = 10810, q = 8108, y1 = 18917,
    #        inv = 4729, diagonal round(6145 * 4729, 12) = 7095
    # y[0] = 8192 * 768 >> 11 = 3072, y[1..20] = 4096, y[21] = 2048 (taps 0..15 only)
    # z[0] = round(3072 * 4095, 12) = 3071
    # z[1] = round(round((4096 << 13) - 4095 * 3071, 13) * 4729, 12) = round(2561 * 4729, 12) = 2957
    expected = {
        "gram": [[(4096, 0), (8192, 0)]],
        "row 0": ([(0, 0), (8190, 0)], 4095),
        "row 1": ([(4095, 0), (7095, 0)], 4729),
        "y": [(3072, 3072)] + [(4096, 4096)] * 20 + [(2048, 2048)],
        "z": [(3071, 3071), (2957, 2957)],
    }
    got = {
        "gram": result.gram,
        "row 0": (result.factor[0][0], result.invs[0][0]),
        "row 1": (result.factor[1][0], result.invs[1][0]),
        "y": result.y[0],
        "z": result.z[0][:2],
    }
    bad = [key for key in expected if expected[key] != got[key]]
    check("hand case K=1: Gram, factor, inv, y, z as worked by hand", not bad, ", ".join(bad))

    reference = float_solution([taps], field)
    model = numpy.array([complex(*v) for v in result.x[0]])
    relative = numpy.abs(model - reference) / numpy.abs(reference)
    truth = 2048 * (1 + 1j)
    check("hand case K=1: x within 1% of the float solution", relative.max() < 0.01,
          f"max relative {relative.max():.2e}, x[0] = {result.x[0][0]}, x[10] = {result.x[0][10]}, "
          f"x[21] = {result.x[0][21]}, transmitted 2048 * (1+j) gives {truth}")

    truncated = truncated_solution([taps], field, result.frozen)
    relative = numpy.abs(model - truncated) / numpy.abs(truncated)
    check("hand case K=1: x within 1% of the float solution frozen at the same row",
          relative.max() < 0.01, f"max relative {relative.max():.2e}")

    # Taps 8192 and 4096 give a channel without a spectral null.
    taps[16] = (4096, 0)
    field = [(0, 0)] * jd.CHIPS
    for n in range(jd.SYMBOLS):
        field[jd.SPREAD * n] = (256 + (128 if n else 0),) * 2
    words = [jd.chip_word(*c) for c in field] * 2 + [jd.response_word(*t) for t in taps]
    words[0] |= 1 << 31
    result = jd.detect_slot(words, 1, 5, 0)
    reference = float_solution([taps], field)
    model = numpy.array([complex(*v) for v in result.x[0]])
    relative = numpy.abs(model - reference) / numpy.abs(reference)
    check("second K=1 case (taps 8192, 4096): x within 1% of the float solution", relative.max() < 0.01,
          f"F {result.frozen}, max relative {relative.max():.2e}, x[0] = {result.x[0][0]}, "
          f"x[10] = {result.x[0][10]}, x[21] = {result.x[0][21]}")


# FLOAT REFERENCE

def float_solution(taps, field, live=None):
    """float64 joint detection with the full Toeplitz Gram and no truncation."""
    codes = len(taps)
    live = list(range(codes)) if live is None else live
    columns = [(n, k) for n in range(jd.SYMBOLS) for k in live]
    rows = jd.SPREAD * (jd.SYMBOLS - 1) + jd.TAPS
    system = numpy.zeros((rows, len(columns)), complex)
    for c, (n, k) in enumerate(columns):
        for t in range(jd.TAPS):
            system[jd.SPREAD * n + t, c] = complex(*taps[k][t])
    gram = system.conj().T @ system
    chips = numpy.array([complex(*c) for c in field])
    matched = system[:jd.CHIPS].conj().T @ chips
    solution = numpy.linalg.solve(gram, matched) * 2 ** 16
    full = numpy.zeros(jd.SYMBOLS * codes, complex)
    for c, (n, k) in enumerate(columns):
        full[n * codes + k] = solution[c]
    return full


def block_gram(taps, live):
    """Float Gram blocks T0 and T1 of the live codes."""
    b = numpy.array([[complex(*v) for v in taps[k]] for k in live])
    t0 = b.conj() @ b.T
    t1 = b[:, :jd.CROSS_TAPS].conj() @ b[:, jd.SPREAD:].T
    return t0, t1


def truncated_solution(taps, field, frozen, live=None):
    """float64 block Cholesky frozen at row F, as the specification truncates it."""
    codes = len(taps)
    live = list(range(codes)) if live is None else live
    t0, t1 = block_gram(taps, live)
    size = len(live)
    blocks, diagonal = [], numpy.linalg.cholesky(t0)
    blocks.append((None, diagonal))
    for n in range(1, frozen + 1):
        off = t1 @ numpy.linalg.inv(blocks[-1][1]).conj().T
        diagonal = numpy.linalg.cholesky(t0 - off @ off.conj().T)
        blocks.append((off, diagonal))
    factor = numpy.zeros((jd.SYMBOLS * size, jd.SYMBOLS * size), complex)
    for n in range(jd.SYMBOLS):
        off, diagonal = blocks[min(n, frozen)]
        factor[n * size:(n + 1) * size, n * size:(n + 1) * size] = diagonal
        if n:
            factor[n * size:(n + 1) * size, (n - 1) * size:n * size] = off
    columns = [(n, k) for n in range(jd.SYMBOLS) for k in live]
    chips = numpy.array([complex(*c) for c in field])
    matched = numpy.zeros(len(columns), complex)
    for c, (n, k) in enumerate(columns):
        for t in range(jd.TAPS):
            if jd.SPREAD * n + t < jd.CHIPS:
                matched[c] += numpy.conj(complex(*taps[k][t])) * chips[jd.SPREAD * n + t]
    solution = numpy.linalg.solve(factor.conj().T, numpy.linalg.solve(factor, matched)) * 2 ** 16
    full = numpy.zeros(jd.SYMBOLS * codes, complex)
    for c, (n, k) in enumerate(columns):
        full[n * codes + k] = solution[c]
    return full


def check_library(cases):
    print("slot   K  F  decisions  model_err  float_err  disagree  mean_rel  max_rel  fixed_rel  trunc_rel  acc_bits")
    index = jd.read_hex(os.path.join(cases, "index.hex"))
    total = {"decisions": 0, "model": 0, "float": 0, "disagree": 0}
    worst_mean = worst_fixed = 0.0
    widths = []
    for slot, (codes, row_limit, rule, wanted) in enumerate(make_cases.LIBRARY):
        words, result, taps, data, fields = make_cases.build_slot(slot)
        entry = index[8 * slot:8 * slot + 8]
        stored = jd.load_slot(cases, slot)
        check(f"slot {slot}: stored vectors match the model",
              stored[0] == words and stored[2] == result.output and
              entry[4:8] == [codes, row_limit, result.threshold, (int(result.pivot) << 8) | result.frozen]
              and entry[1] == 704 + 31 * codes and entry[3] == 22 * codes)

        # Saturated and near-singular slots test limits, not accuracy.
        if rule in make_cases.STRESS_RULES:
            print(f"{slot:4d} {codes:3d} {result.frozen:2d}  {rule} slot, accuracy not judged, "
                  f"{result.stats.saturations} saturations, {jd.bits_needed(result.stats.peak)} accumulator bits")
            widths.append(jd.bits_needed(result.stats.peak))
            check(f"slot {slot}: pivot flag 0", not result.pivot)
            if rule == "clipped":
                check(f"slot {slot}: matched filter, forward levels and solutions of both fields pass both 16-bit limits",
                      make_cases.clipped(result))
            if rule == "weak":
                check(f"slot {slot}: Gram diagonals in rsqrt normalizations {make_cases.WEAK_SHIFTS}",
                      make_cases.weak_shifts(result) == make_cases.WEAK_SHIFTS,
                      f"got {make_cases.weak_shifts(result)}")
            continue

        live = [k for k in range(codes) if any(taps[k][t] != (0, 0) for t in range(jd.TAPS))]
        errors = {"model": 0, "float": 0, "disagree": 0}
        relative, fixed, truncation = [], [], []
        for f in range(2):
            reference = float_solution(taps, fields[f], live)
            truncated = truncated_solution(taps, fields[f], result.frozen, live)
            for n in range(jd.SYMBOLS):
                for k in live:
                    r = n * codes + k
                    x = result.x[f][r]
                    symbol = data[f][k][n]
                    xf = reference[r]
                    errors["model"] += (x[0] * symbol[0] <= 0) + (x[1] * symbol[1] <= 0)
                    errors["float"] += (xf.real * symbol[0] <= 0) + (xf.imag * symbol[1] <= 0)
                    errors["disagree"] += ((x[0] > 0) != (xf.real > 0)) + ((x[1] > 0) != (xf.imag > 0))
                    relative.append(abs(complex(*x) - xf) / abs(xf))
                    fixed.append(abs(complex(*x) - truncated[r]) / abs(truncated[r]))
                    truncation.append(abs(truncated[r] - xf) / abs(xf))
        decisions = 2 * 2 * jd.SYMBOLS * len(live)
        mean_rel, max_rel = float(numpy.mean(relative)), float(numpy.max(relative))
        worst_mean = max(worst_mean, mean_rel)
        worst_fixed = max(worst_fixed, float(numpy.mean(fixed)))
        widths.append(jd.bits_needed(result.stats.peak))
        total["decisions"] += decisions
        for key in errors:
            total[key] += errors[key]
        print(f"{slot:4d} {codes:3d} {result.frozen:2d} {decisions:10d} {errors['model']:10d} "
              f"{errors['float']:10d} {errors['disagree']:9d} {mean_rel:9.4f} {max_rel:8.4f} "
              f"{numpy.mean(fixed):10.4f} {numpy.mean(truncation):10.4f} {widths[-1]:9d}")

        if wanted is not None:
            check(f"slot {slot}: frozen row {wanted}", result.frozen == wanted,
                  f"threshold {result.threshold}, differences {result.differences}")
        if rule == "below":
            check(f"slot {slot}: no row converges", all(d > result.threshold for d in result.differences))
        if rule == "row3":
            check(f"slot {slot}: row 2 misses, row 3 converges",
                  result.differences[0] > result.threshold >= result.differences[1])
        check(f"slot {slot}: pivot flag {int(rule == 'dead')}", result.pivot == (rule == "dead"))
        if rule == "dead":
            clamped = all(rows[2][codes + 2] == (8, 0) and invs[2] == 32767
                          for rows, invs in zip(result.factor, result.invs))
            check(f"slot {slot}: dead code's diagonal clamped to 1 (inv 32767, L 8)", clamped)

    print(f"all slots: {total['decisions']} decisions, model sign errors {total['model']}, "
          f"float sign errors {total['float']}, model and float disagree on {total['disagree']}")
    check("model decisions agree with the float solution on 99.5% or more",
          total["disagree"] <= 0.005 * total["decisions"])
    check("model sign errors no more than float sign errors plus 0.5% of decisions",
          total["model"] <= total["float"] + 0.005 * total["decisions"])
    check("mean relative error against float below 5% on every slot", worst_mean < 0.05,
          f"worst slot mean {worst_mean:.4f}")
    check("mean relative error against the float solution frozen at the same row below 1% on every slot",
          worst_fixed < 0.01, f"worst slot mean {worst_fixed:.4f}")
    check("accumulator bound below 40 bits signed on every slot", max(widths) <= jd.ACC_BITS,
          f"widest {max(widths)} bits")


# SATURATION AND WIDTH

def clamp15(value):
    return max(-16384, min(16383, value))


def check_saturation():
    # Four codes at four times the top of the operating range, so the Gram
    # diagonal, the matched filter and the chips all saturate.
    words = make_cases.make_slot(0, 4)[0]
    _, taps = jd.split_slot(words, 4)
    big = [[(clamp15(2 * re), clamp15(2 * im)) for re, im in code] for code in taps]
    full_scale = [(2047 if p % 3 else -2048, -2048 if p % 2 else 2047) for p in range(jd.CHIPS)]
    slot = [jd.chip_word(*c) for c in full_scale] * 2 + [jd.response_word(*t) for code in big for t in code]
    result = jd.detect_slot(slot, 4, 5, 0)
    diagonal = [result.gram[i][4 + i][0] for i in range(4)]
    check("overdriven slot saturates Gram and matched filter", result.stats.saturations > 0
          and 32767 in diagonal and any(v[0] in (-32768, 32767) for v in result.y[0]),
          f"{result.stats.saturations} saturations, Gram diagonal {diagonal}")
    check("overdriven slot stays within 40 bits", jd.bits_needed(result.stats.peak) <= jd.ACC_BITS,
          f"{jd.bits_needed(result.stats.peak)} bits")

    # Largest legal operands of each sum, as the specification bounds them.
    bounds = {
        "gram": jd.TAPS * 2 * 16384 ** 2 + (1 << 13),
        "matched": jd.TAPS * 2 * 16384 * 2048 + (1 << 10),
        "factor": (32768 << 13) + 31 * 2 * 32768 ** 2 + (1 << 12),
        "substitution": (32768 << 13) + 31 * 2 * 32768 ** 2 + (1 << 12),
    }
    widest = max(jd.bits_needed(v) for v in bounds.values())
    check("worst legal operands need at most 40 bits", widest <= jd.ACC_BITS,
          ", ".join(f"{k} {jd.bits_needed(v)}" for k, v in bounds.items()))


# VECTORS UP TO DATE

def check_regenerate(cases):
    with tempfile.TemporaryDirectory() as scratch:
        library = [make_cases.build_slot(slot)[:2] for slot in range(len(make_cases.LIBRARY))]
        make_cases.write(scratch, library)
        names = ["slots.hex", "index.hex", "input.hex", "output.hex"]
        same = all(filecmp.cmp(os.path.join(scratch, n), os.path.join(cases, n), shallow=False) for n in names)
    check("regenerated vectors equal the stored ones", same)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(
        description="Self-checks of the jd_top reference model and of the stored vectors. "
                    "Exits non-zero when any check fails.")
    parser.add_argument("--cases", default=os.path.join(root, "tests", "cases"),
                        help="vector directory (default tests/cases)")
    args = parser.parse_args()

    check_rsqrt()
    rounding()
    hand_case()
    check_saturation()
    check_library(args.cases)
    check_regenerate(args.cases)
    print(f"model checks: {len(passed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
