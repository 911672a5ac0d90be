#!/usr/bin/env python3
"""Primitivity check of the mask generator's ring."""

import argparse
import sys

STAGES = 64
ORDER = 2**STAGES - 1
PRIME_FACTORS = [3, 5, 17, 257, 641, 65537, 6700417]
MASK_GENERATOR_TAPS = "19:16,35:51,38:13"


def parse_taps(text):
    taps = []
    for pair in text.split(","):
        target, source = (int(field) for field in pair.split(":"))
        if not (0 <= target < STAGES and 0 <= source < STAGES):
            raise ValueError(f"tap {pair} is outside stages 0 to {STAGES - 1}")
        taps.append((target, source))
    return taps


def transition_matrix(taps):
    # Row i holds the stages that feed stage i, as bits of an integer
    rows = [1 << ((i - 1) % STAGES) for i in range(STAGES)]
    for target, source in taps:
        rows[target] ^= 1 << source
    return rows


def multiply(left, right):
    product = []
    for row in left:
        value = 0
        bit = 0
        while row:
            if row & 1:
                value ^= right[bit]
            row >>= 1
            bit += 1
        product.append(value)
    return product


def power(matrix, exponent):
    result = [1 << i for i in range(STAGES)]
    base = matrix
    while exponent:
        if exponent & 1:
            result = multiply(result, base)
        base = multiply(base, base)
        exponent >>= 1
    return result


def is_identity(matrix):
    return all(row == 1 << i for i, row in enumerate(matrix))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", default=MASK_GENERATOR_TAPS,
                        help="feedback taps as TARGET:SOURCE pairs, S'[TARGET] taking S[SOURCE] (default %(default)s)")
    options = parser.parse_args()

    # Check the factors of the order
    product = 1
    for factor in PRIME_FACTORS:
        product *= factor
    if product != ORDER:
        print("FAIL: the prime factors do not multiply to 2^64 - 1")
        return 2

    taps = parse_taps(options.taps)
    print(f"taps {options.taps}: S'[i] = S[i-1] xor feedback, {len(taps)} feedback terms")
    matrix = transition_matrix(taps)

    # Require M^(2^64 - 1) = I
    full = is_identity(power(matrix, ORDER))
    print(f"M^(2^64-1) {'is' if full else 'is not'} the identity")
    primitive = full

    # Require M^((2^64 - 1) / p) != I for every prime factor p
    for factor in PRIME_FACTORS:
        reduced = is_identity(power(matrix, ORDER // factor))
        print(f"M^((2^64-1)/{factor}) {'is' if reduced else 'is not'} the identity")
        if reduced:
            primitive = False

    if primitive:
        print("PASS: the transition has order 2^64 - 1, so its characteristic polynomial is primitive")
        return 0
    print("FAIL: the transition does not have order 2^64 - 1, so the polynomial is not primitive")
    return 1


if __name__ == "__main__":
    sys.exit(main())
