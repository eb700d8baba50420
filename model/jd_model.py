#!/usr/bin/env python3
import argparse
import os
import sys

CHIPS = 352
SYMBOLS = 22
SPREAD = 16
TAPS = 31
CROSS_TAPS = TAPS - SPREAD
MAX_CODES = 16
ROW_PLACES = 408
INV_PLACE = 392
ACC_BITS = 40

RSQRT_TABLE = [
    32268, 31332, 30474, 29682, 28949, 28268, 27632, 27038,
    26481, 25956, 25462, 24994, 24552, 24132, 23733, 23354,
    22992, 22646, 22315, 21999, 21695, 21404, 21124, 20855,
    20596, 20346, 20106, 19873, 19649, 19431, 19221, 19018,
    18821, 18630, 18444, 18264, 18090, 17920, 17755, 17594,
    17438, 17285, 17137, 16992, 16851, 16714, 16579, 16448,
]
RSQRT_TABLE_FIRST = 16


# SCALAR HELPERS

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def sat12(value):
    return max(-2048, min(2047, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def base(i, codes):
    return i * codes + i * (i + 1) // 2


def places(codes):
    return base(codes, codes)


class Stats:
    """Work counters and the widest accumulator bound seen in one slot."""

    def __init__(self):
        self.macs = {"gram": 0, "matched": 0, "factor": 0, "forward": 0, "backward": 0}
        self.entries = 0
        self.rsqrt = 0
        self.peak = 0
        self.saturations = 0

    def bound(self, value):
        # Sum of absolute terms bounds every partial sum in any order or
        # lane split, so this is the width an exact accumulator needs.
        if value > self.peak:
            self.peak = value

    def sat16(self, value):
        result = sat16(value)
        if result != value:
            self.saturations += 1
        return result


def bits_needed(magnitude):
    return magnitude.bit_length() + 1


# WORD FORMATS

def chip_word(re, im, mark=False):
    return (int(mark) << 31) | ((re & 0xFFF) << 12) | (im & 0xFFF)


def response_word(re, im):
    return ((re & 0x7FFF) << 16) | (im & 0x7FFF)


def unpack_chip(word):
    return signed(word >> 12, 12), signed(word, 12)


def unpack_response(word):
    return signed(word >> 16, 15), signed(word, 15)


def half(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def symbol_word(field1, field2):
    return (half(field2) << 32) | half(field1)


def split_slot(words, codes):
    assert len(words) == 2 * CHIPS + TAPS * codes
    fields = [[unpack_chip(w) for w in words[f * CHIPS:(f + 1) * CHIPS]] for f in range(2)]
    offset = 2 * CHIPS
    responses = [[unpack_response(w) for w in words[offset + TAPS * k:offset + TAPS * (k + 1)]]
                 for k in range(codes)]
    return fields, responses


# CORRELATOR

def correlate(pairs, shift, stats):
    # sum of conj(a) * b, rounded and saturated
    acc_re = acc_im = bound = 0
    for a, b in pairs:
        p1, p2 = a[0] * b[0], a[1] * b[1]
        p3, p4 = a[0] * b[1], a[1] * b[0]
        acc_re += p1 + p2
        acc_im += p3 - p4
        bound += max(abs(p1) + abs(p2), abs(p3) + abs(p4))
    stats.bound(bound)
    return stats.sat16(rnd(acc_re, shift)), stats.sat16(rnd(acc_im, shift))


def gram(responses, stats):
    """Gram rows in the factor layout: T1[i][0..K-1], then T0[i][0..i]."""
    codes = len(responses)
    rows = []
    for i in range(codes):
        row = []
        for j in range(codes):
            row.append(correlate(zip(responses[i][:CROSS_TAPS], responses[j][SPREAD:]), 14, stats))
            stats.macs["gram"] += CROSS_TAPS
        for j in range(i + 1):
            row.append(correlate(zip(responses[i], responses[j]), 14, stats))
            stats.macs["gram"] += TAPS
        rows.append(row)
    return rows


def matched_filter(chips, responses, stats):
    codes = len(responses)
    y = []
    for n in range(SYMBOLS):
        first = SPREAD * n
        taps = min(TAPS, CHIPS - first)
        for k in range(codes):
            y.append(correlate(zip(responses[k][:taps], chips[first:first + taps]), 11, stats))
            stats.macs["matched"] += taps
    return y


# RECIPROCAL SQUARE ROOT

def rsqrt(d, table=RSQRT_TABLE):
    assert 1 <= d <= 32767
    shift = 0
    while (d << shift) < 8192:
        shift += 2
    x = d << shift
    y0 = table[(x >> 9) - RSQRT_TABLE_FIRST]
    p = (y0 * y0) >> 15
    q = (x * p) >> 15
    y1 = (y0 * (24576 - q)) >> 14
    return min(32767, ((y1 << (shift // 2)) + 4) >> 3)


# FACTORIZATION

def scale(value, inv, stats):
    return stats.sat16(rnd(value[0] * inv, 12)), stats.sat16(rnd(value[1] * inv, 12))


def factor_block_row(gram_rows, previous, previous_inv, stats, table=RSQRT_TABLE):
    """One block row. Returns its rows, their inv values and the pivot flag."""
    codes = len(gram_rows)
    first = codes if previous is None else 0
    rows, invs = [], []
    pivot = False
    for i in range(codes):
        own = [(0, 0)] * (codes + i + 1)
        for e in range(first, codes + i + 1):
            term_count = e - first
            stats.macs["factor"] += term_count
            stats.entries += 1
            if e < codes + i:
                if e < codes:
                    other, shift, inv_c = previous[e], codes, previous_inv[e]
                else:
                    other, shift, inv_c = rows[e - codes], 0, invs[e - codes]
                acc_re = gram_rows[i][e][0] << 13
                acc_im = gram_rows[i][e][1] << 13
                bound = max(abs(acc_re), abs(acc_im))
                for m in range(first, e):
                    a, b = own[m], other[m + shift]
                    p1, p2 = a[0] * b[0], a[1] * b[1]
                    p3, p4 = a[1] * b[0], a[0] * b[1]
                    acc_re -= p1 + p2
                    acc_im -= p3 - p4
                    bound += max(abs(p1) + abs(p2), abs(p3) + abs(p4))
                stats.bound(bound)
                a = (stats.sat16(rnd(acc_re, 13)), stats.sat16(rnd(acc_im, 13)))
                own[e] = scale(a, inv_c, stats)
            else:
                acc = gram_rows[i][e][0] << 13
                bound = abs(acc)
                for m in range(first, e):
                    power = own[m][0] * own[m][0] + own[m][1] * own[m][1]
                    acc -= power
                    bound += power
                stats.bound(bound)
                d = stats.sat16(rnd(acc, 13))
                if d < 1:
                    d = 1
                    pivot = True
                inv = rsqrt(d, table)
                stats.rsqrt += 1
                own[e] = (stats.sat16(rnd(d * inv, 12)), 0)
                invs.append(inv)
        rows.append(own)
    return rows, invs, pivot


def row_difference(rows, previous):
    diff = 0
    for own, other in zip(rows, previous):
        for a, b in zip(own, other):
            diff = max(diff, abs(a[0] - b[0]), abs(a[1] - b[1]))
    return diff


def factorize(gram_rows, row_limit, threshold, stats, table=RSQRT_TABLE):
    """Stored block rows 0..F with their inv values, F, pivot flag and differences."""
    factor, invs, differences = [], [], []
    pivot = False
    for n in range(row_limit):
        previous = factor[-1] if factor else None
        previous_inv = invs[-1] if invs else None
        rows, row_invs, row_pivot = factor_block_row(gram_rows, previous, previous_inv, stats, table)
        factor.append(rows)
        invs.append(row_invs)
        pivot = pivot or row_pivot
        if n >= 2:
            differences.append(row_difference(rows, previous))
            if differences[-1] <= threshold:
                break
    return factor, invs, len(factor) - 1, pivot, differences


# SUBSTITUTION

def forward(y, factor, invs, frozen, stats):
    codes = len(factor[0])
    z = [None] * len(y)
    for n in range(SYMBOLS):
        rows, row_invs = factor[min(n, frozen)], invs[min(n, frozen)]
        first = codes if n == 0 else 0
        for i in range(codes):
            r = n * codes + i
            acc_re, acc_im = y[r][0] << 13, y[r][1] << 13
            bound = max(abs(acc_re), abs(acc_im))
            for e in range(first, codes + i):
                g = rows[i][e]
                v = z[(n - 1) * codes + e] if e < codes else z[n * codes + e - codes]
                p1, p2 = g[0] * v[0], g[1] * v[1]
                p3, p4 = g[0] * v[1], g[1] * v[0]
                acc_re -= p1 - p2
                acc_im -= p3 + p4
                bound += max(abs(p1) + abs(p2), abs(p3) + abs(p4))
            stats.macs["forward"] += codes + i - first
            stats.bound(bound)
            a = (stats.sat16(rnd(acc_re, 13)), stats.sat16(rnd(acc_im, 13)))
            z[r] = scale(a, row_invs[i], stats)
    return z


def backward(z, factor, invs, frozen, stats):
    codes = len(factor[0])
    x = [None] * len(z)
    for n in reversed(range(SYMBOLS)):
        rows, row_invs = factor[min(n, frozen)], invs[min(n, frozen)]
        below = factor[min(n + 1, frozen)]
        for i in reversed(range(codes)):
            r = n * codes + i
            terms = [(rows[j][codes + i], x[n * codes + j]) for j in range(i + 1, codes)]
            if n < SYMBOLS - 1:
                terms += [(below[j][i], x[(n + 1) * codes + j]) for j in range(codes)]
            acc_re, acc_im = z[r][0] << 13, z[r][1] << 13
            bound = max(abs(acc_re), abs(acc_im))
            for g, v in terms:
                # conj(g) * v
                p1, p2 = g[0] * v[0], g[1] * v[1]
                p3, p4 = g[0] * v[1], g[1] * v[0]
                acc_re -= p1 + p2
                acc_im -= p3 - p4
                bound += max(abs(p1) + abs(p2), abs(p3) + abs(p4))
            stats.macs["backward"] += len(terms)
            stats.bound(bound)
            a = (stats.sat16(rnd(acc_re, 13)), stats.sat16(rnd(acc_im, 13)))
            x[r] = scale(a, row_invs[i], stats)
    return x


# SLOT

class SlotResult:
    pass


def detect_slot(words, codes, row_limit, threshold, table=RSQRT_TABLE):
    """Runs one slot from its front-end words. Returns a SlotResult."""
    assert 1 <= codes <= MAX_CODES and 2 <= row_limit <= 5 and 0 <= threshold <= 0xFFFF
    stats = Stats()
    fields, responses = split_slot(words, codes)

    result = SlotResult()
    result.codes, result.row_limit, result.threshold = codes, row_limit, threshold
    result.gram = gram(responses, stats)
    result.y = [matched_filter(chips, responses, stats) for chips in fields]

    factor, invs, frozen, pivot, differences = factorize(result.gram, row_limit, threshold, stats, table)
    result.factor, result.invs = factor, invs
    result.frozen, result.pivot, result.differences = frozen, pivot, differences

    result.z = [forward(y, factor, invs, frozen, stats) for y in result.y]
    result.x = [backward(z, factor, invs, frozen, stats) for z in result.z]
    result.output = [symbol_word(a, b) for a, b in zip(*result.x)]
    result.stats = stats
    assert bits_needed(stats.peak) <= ACC_BITS
    return result


# DEBUG DUMP

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_slot(cases, slot):
    index = read_hex(os.path.join(cases, "index.hex"))
    count = read_hex(os.path.join(cases, "slots.hex"))[0]
    if not 0 <= slot < count:
        sys.exit(f"slot {slot} is not in the library (0 to {count - 1})")
    entry = index[8 * slot:8 * slot + 8]
    words = read_hex(os.path.join(cases, "input.hex"))[entry[0]:entry[0] + entry[1]]
    expected = read_hex(os.path.join(cases, "output.hex"))[entry[2]:entry[2] + entry[3]]
    return words, entry, expected


def factor_places(result):
    """Stored factor words in place order P, including the inv places."""
    codes = result.codes
    image = []
    for rows, invs in zip(result.factor, result.invs):
        block = [0] * ROW_PLACES
        for i, row in enumerate(rows):
            for e, value in enumerate(row):
                block[base(i, codes) + e] = half(value)
            block[INV_PLACE + i] = half((invs[i], 0))
        image.extend(block)
    return image


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def dump(cases, slot, out):
    words, entry, expected = load_slot(cases, slot)
    codes, row_limit, threshold = entry[4], entry[5], entry[6]
    result = detect_slot(words, codes, row_limit, threshold)
    os.makedirs(out, exist_ok=True)

    gram_words = [half(v) for row in result.gram for v in row]
    write_lines(os.path.join(out, "gram.hex"), gram_words, 8)
    write_lines(os.path.join(out, "matched.hex"), [symbol_word(a, b) for a, b in zip(*result.y)], 16)
    write_lines(os.path.join(out, "factor.hex"), factor_places(result), 8)
    write_lines(os.path.join(out, "forward.hex"), [symbol_word(a, b) for a, b in zip(*result.z)], 16)
    write_lines(os.path.join(out, "backward.hex"), result.output, 16)

    with open(os.path.join(out, "factor.txt"), "w") as handle:
        handle.write("place  row code entry      re      im\n")
        for q, (rows, invs) in enumerate(zip(result.factor, result.invs)):
            for i, row in enumerate(rows):
                for e, value in enumerate(row):
                    if q == 0 and e < codes:
                        continue
                    place = ROW_PLACES * q + base(i, codes) + e
                    handle.write(f"{place:5d} {q:4d} {i:4d} {e:5d} {value[0]:7d} {value[1]:7d}\n")
            for i, inv in enumerate(invs):
                place = ROW_PLACES * q + INV_PLACE + i
                handle.write(f"{place:5d} {q:4d} {i:4d}   inv {inv:7d}       0\n")

    with open(os.path.join(out, "slot.txt"), "w") as handle:
        handle.write(f"slot {slot}\ncodes {codes}\nrow_limit {row_limit}\nthreshold {threshold}\n")
        handle.write(f"frozen {result.frozen}\npivot {int(result.pivot)}\n")
        handle.write("differences " + " ".join(str(d) for d in result.differences) + "\n")
        for phase, count in result.stats.macs.items():
            handle.write(f"macs_{phase} {count}\n")
        handle.write(f"factor_entries {result.stats.entries}\nrsqrt {result.stats.rsqrt}\n")
        handle.write(f"accumulator_bits {bits_needed(result.stats.peak)}\n")
        handle.write(f"saturations {result.stats.saturations}\n")

    if result.output != expected or (result.pivot << 8 | result.frozen) != entry[7]:
        sys.exit(f"slot {slot}: model disagrees with the stored vectors in {cases}")
    print(f"slot {slot}: K {codes} R {row_limit} threshold {threshold} "
          f"F {result.frozen} pivot {int(result.pivot)}, dump in {out}")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(
        description="Bit-exact model of the jd_top arithmetic. With --dump, writes the "
                    "intermediate results of one library slot for RTL debug: gram.hex "
                    "(u_gram upper half, address base(i)+e), matched.hex, forward.hex and "
                    "backward.hex (u_sym words, field 2 in bits 63:32), factor.hex (factor "
                    "places in P order, inv places included, unused places 0), factor.txt "
                    "(the same as a table) and slot.txt (F, pivot flag, differences, counts).")
    parser.add_argument("--dump", type=int, metavar="SLOT", required=True,
                        help="library slot to dump")
    parser.add_argument("--out", required=True, help="output directory (under build/ or /tmp)")
    parser.add_argument("--cases", default=os.path.join(root, "tests", "cases"),
                        help="vector directory (default tests/cases)")
    args = parser.parse_args()
    dump(args.cases, args.dump, args.out)


if __name__ == "__main__":
    main()
