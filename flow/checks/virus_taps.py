#!/usr/bin/env python3
"""Coefficients that toggle the most bits of one tap's complex multiplier under the inverting stream.

A bit-level model of the multiplier's Booth rows, 3:2 levels and carry-save registers counts the bits that
change from a sample pair to its bitwise inverse, for every coefficient pair, averaged over random samples.
"""

import argparse

import numpy as np

SAMPLE_WIDTH = 8
COEF_WIDTH = 8
DIGITS = SAMPLE_WIDTH // 2
ROW_WIDTH = COEF_WIDTH + 2
ROWS = 2 * DIGITS + 1
PRODUCT_WIDTH = SAMPLE_WIDTH + COEF_WIDTH + 1
MASK = (1 << PRODUCT_WIDTH) - 1


def bit(value, index):
    return (value >> index) & 1


def popcount(values):
    count = np.zeros(values.shape, dtype=np.int64)
    for index in range(PRODUCT_WIDTH + 2):
        count += (values >> index) & 1
    return count


def signals(coef_i, coef_q, sample_i, sample_q):
    """Every row, 3:2 output and register of both parts, as arrays of words."""
    booth = [(sample_i & 0xFF) << 1, (sample_q & 0xFF) << 1]
    one, two, neg = [], [], []
    for part in range(2):
        one.append([bit(booth[part], 2 * d + 1) ^ bit(booth[part], 2 * d) for d in range(DIGITS)])
        two.append([(bit(booth[part], 2 * d + 2) ^ bit(booth[part], 2 * d + 1)) & (1 - one[part][d])
                    for d in range(DIGITS)])
        neg.append([bit(booth[part], 2 * d + 2) for d in range(DIGITS)])
    coefs = [coef_i & 0xFF, coef_q & 0xFF]
    single = [c | (((c >> 7) & 1) * 0x300) for c in coefs]
    double = [((c << 1) | (((c >> 7) & 1) * 0x200)) & 0x3FF for c in coefs]
    out = []
    for p in range(2):
        rows = [None] * ROWS
        row_neg = [[None] * DIGITS for _ in range(2)]
        for k in range(2):
            sample_part = p ^ k
            subtract = 1 if (p == 0 and k == 1) else 0
            for d in range(DIGITS):
                selected = one[sample_part][d] * single[k] | two[sample_part][d] * double[k]
                row_neg[k][d] = neg[sample_part][d] ^ subtract
                row_bits = selected ^ (row_neg[k][d] * 0x3FF)
                row = (row_bits ^ 0x200) & MASK
                if d == 0:
                    rows[k * DIGITS + d] = row
                else:
                    rows[k * DIGITS + d] = ((row << (2 * d)) | (row_neg[k][d - 1] << (2 * d - 2))) & MASK
        rows[ROWS - 1] = ((row_neg[0][DIGITS - 1] + row_neg[1][DIGITS - 1]) << (2 * DIGITS - 2)) & MASK
        out.extend(rows)
        level = rows
        while len(level) > 2:
            groups = len(level) // 3
            following = []
            for g in range(groups):
                a, b, c = level[3 * g:3 * g + 3]
                following.append(a ^ b ^ c)
                following.append((((a & b) | (a & c) | (b & c)) << 1) & MASK)
            following.extend(level[3 * groups:])
            out.extend(following)
            level = following
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--samples", type=int, default=48, help="random sample pairs for each coefficient pair")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    values = np.arange(-128, 128, dtype=np.int64)
    coef_i, coef_q = np.meshgrid(values, values, indexing="ij")
    coef_i = coef_i.reshape(-1, 1)
    coef_q = coef_q.reshape(-1, 1)
    sample_i = rng.integers(-128, 128, size=(1, args.samples), dtype=np.int64)
    sample_q = rng.integers(-128, 128, size=(1, args.samples), dtype=np.int64)

    before = signals(coef_i, coef_q, sample_i, sample_q)
    after = signals(coef_i, coef_q, ~sample_i, ~sample_q)
    toggles = sum(popcount(first ^ second) for first, second in zip(before, after)).mean(axis=1)
    bits = len(before) * PRODUCT_WIDTH
    order = np.argsort(-toggles)
    print(f"toggles of {len(before)} words ({bits} bits) of one tap from a sample pair to its inverse, "
          f"mean of {args.samples} random pairs")
    print("coef_i coef_q toggles")
    for index in order[:args.top]:
        print(f"{int(coef_i[index, 0]):6d} {int(coef_q[index, 0]):6d} {toggles[index]:7.2f}")
    for name, (ci, cq) in {"127+j127": (127, 127), "-127-j127": (-127, -127), "85+j85": (85, 85),
                           "-86-j86": (-86, -86), "-128+j127": (-128, 127), "0": (0, 0)}.items():
        index = (ci + 128) * 256 + (cq + 128)
        print(f"{name}: {toggles[index]:.2f}")
    print(f"median {np.median(toggles):.2f}, lowest {toggles.min():.2f}")


if __name__ == "__main__":
    main()
