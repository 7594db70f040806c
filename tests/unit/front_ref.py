#!/usr/bin/env python3
"""Reference vectors for the front-end pipeline unit test."""

import argparse
import os
import random

S = [40, 45, 51, 57, 64, 72]
Q = [26214, 23302, 20560, 18396, 16384, 14564]
WORDS = 384


def clip16(value):
    return max(-32768, min(32767, value))


def reconstruct(level, qb):
    return clip16((((level * S[qb % 6]) << (qb // 6)) + 32) >> 6)


def quant(value, q):
    magnitude = (abs(value) * Q[q % 6] + (1 << (13 + q // 6))) >> (14 + q // 6)
    magnitude = min(magnitude, 32768 if value < 0 else 32767)
    return -magnitude if value < 0 else magnitude


def position(word):
    if word < 256:
        return 0, 4 * (word % 8), word // 8
    component = 1 if word < 320 else 2
    offset = word - 256 - 64 * (component - 1)
    return component, 4 * (offset % 4), offset // 4


def pass_entries(levels, coefficients, qb, qe, engines):
    """Return the enhancement levels and each engine's entries for one pass."""
    enhancement = []
    entries = [[] for _ in range(engines)]
    nonzero = {}
    for word in range(WORDS):
        component, x0, y = position(word)
        for j in range(4):
            b = levels[word][j]
            c = coefficients[word][j]
            p = quant(reconstruct(b, qb), qe)
            e = quant(c, qe)
            r = e - p
            enhancement.append(e)
            x = x0 + j
            left = x > 0 and nonzero[(component, x - 1, y)]
            upper = y > 0 and nonzero[(component, x, y - 1)]
            nonzero[(component, x, y)] = r != 0
            engine = (x + y) % engines
            entries[engine].append((1, int(word == WORDS - 1), r, min(abs(p), 3),
                                    int(left) + int(upper)))
        if word == WORDS - 1:
            for k in range(engines):
                if len(entries[k]) == 0 or entries[k][-1][1] == 0:
                    entries[k].append((0, 1, 0, 0, 0))
    words = [enhancement[4 * w:4 * w + 4] for w in range(WORDS)]
    return words, entries


def random_value(rng):
    kind = rng.random()
    if kind < 0.2:
        return 0
    if kind < 0.5:
        return rng.randint(-3, 3)
    if kind < 0.65:
        return rng.choice([-32768, -32767, 32767, 32766, -1, 1])
    if kind < 0.8:
        return rng.randint(-300, 300)
    return rng.randint(-32768, 32767)


def random_qp(rng):
    return rng.choice([0, 1, 5, 6, 47, 50, 51, rng.randint(0, 51), rng.randint(0, 51)])


def pack(values):
    word = 0
    for j, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * j)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--windows", type=int, default=5)
    parser.add_argument("--engines", type=int, default=5)
    parser.add_argument("--switch", type=int, default=2, help="last window on parameter set A")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    sets = []
    for _ in range(2):
        sets.append([(random_qp(rng), random_qp(rng), random_qp(rng)) for _ in range(16)])

    base_lines = []
    enh_lines = []
    window_lines = []
    entries = [[] for _ in range(args.engines)]
    flags = [False] * 16
    base_errors = 0
    enh_errors = 0
    sids = [rng.choice([3, 3, 7, 12, rng.randint(0, 15)]) for _ in range(args.windows)]
    for window in range(args.windows):
        sid = sids[window]
        request = int(rng.random() < 0.3)
        init = int(request or not flags[sid])
        flags[sid] = True
        window_lines.append("%01x%01x%04x" % (sid, init, window))
        qp_base, qp_l1, qp_l2 = sets[0 if window <= args.switch else 1][sid]
        levels = [[random_value(rng) for _ in range(4)] for _ in range(WORDS)]
        coefficients = [[[random_value(rng) for _ in range(4)] for _ in range(WORDS)]
                        for _ in range(2)]
        wrong_base = rng.randrange(WORDS) if window == 2 else -1
        for word in range(WORDS):
            last = int(word == WORDS - 1)
            if word == wrong_base:
                last ^= 1
                base_errors += 1
            base_lines.append("%018x" % ((sid << 66) | (request << 65) | (last << 64)
                                         | pack(levels[word])))
        enhancement, pass_one = pass_entries(levels, coefficients[0], qp_base, qp_l1,
                                             args.engines)
        _, pass_two = pass_entries(enhancement, coefficients[1], qp_l1, qp_l2, args.engines)
        for layer in range(2):
            wrong_enh = rng.randrange(WORDS) if window == 3 else -1
            for word in range(WORDS):
                last = int(word == WORDS - 1)
                if word == wrong_enh:
                    last ^= 1
                    enh_errors += 1
                enh_lines.append("%017x" % ((last << 64) | pack(coefficients[layer][word])))
        for k in range(args.engines):
            entries[k].extend(pass_one[k])
            entries[k].extend(pass_two[k])

    def write(name, lines):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def parameter_set(values):
        word = 0
        for s, (qp_base, qp_l1, qp_l2) in enumerate(values):
            word |= ((qp_l2 << 12) | (qp_l1 << 6) | qp_base) << (18 * s)
        return "%072x" % word

    write("base.hex", base_lines)
    write("enh.hex", enh_lines)
    write("windows.hex", window_lines)
    write("params.hex", [parameter_set(sets[0]), parameter_set(sets[1])])
    for k in range(args.engines):
        lines = []
        for coefficient, last, r, a, n in entries[k]:
            lines.append("%06x" % ((coefficient << 22) | (last << 21) | ((r & 0x1FFFF) << 4)
                                   | (a << 2) | n))
        write("expect_%d.hex" % k, lines)
    write("counts.hex", ["%08x" % v for v in
                         [len(base_lines), len(enh_lines), args.windows, base_errors, enh_errors,
                          args.switch] + [len(entries[k]) for k in range(args.engines)]])


if __name__ == "__main__":
    main()
