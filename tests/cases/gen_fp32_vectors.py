#!/usr/bin/env python3
# FP32 accumulation vectors from exact rational arithmetic

import random
import sys
from fractions import Fraction
from pathlib import Path

QNAN = 0x7FC00000
POSITIVE_MAX = 0x7F7FFFFF
NEGATIVE_MAX = 0xFF7FFFFF
OUTPUT = Path(__file__).with_name("fp32_add_rtz.hex")
NEAREST_EVEN_OUTPUT = Path(__file__).with_name("fp32_add_rne.hex")


def value(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    significand = (1 << 23) | (bits & 0x7FFFFF)
    magnitude = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -magnitude if bits >> 31 else magnitude


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF


def encode(exact, nearest_even=False):
    if exact == 0:
        return 0
    sign = 1 if exact < 0 else 0
    magnitude = abs(exact)

    # Find k with 2^k <= magnitude < 2^(k+1)
    power = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** power > magnitude:
        power -= 1
    while Fraction(2) ** (power + 1) <= magnitude:
        power += 1

    # Round to 24 bits with an unbounded exponent, then saturate or flush
    scaled = magnitude / Fraction(2) ** (power - 23)
    significand = int(scaled)
    if nearest_even:
        dropped = scaled - significand
        if dropped > Fraction(1, 2) or (dropped == Fraction(1, 2) and significand % 2 == 1):
            significand += 1
        if significand == 1 << 24:
            significand = 1 << 23
            power += 1
    if power >= 128:
        return NEGATIVE_MAX if sign else POSITIVE_MAX
    if power < -126:
        return 0
    return (sign << 31) | ((power + 127) << 23) | (significand & 0x7FFFFF)


def expected_sum(a, b, nearest_even=False):
    if is_nan(a) or is_nan(b):
        return QNAN
    return encode(value(a) + value(b), nearest_even)


def normal(rng, exponent=None, sign=None):
    if exponent is None:
        exponent = rng.randint(1, 254)
    if sign is None:
        sign = rng.randint(0, 1)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def neighbour(rng, bits, distance):
    # Change the exponent by distance and keep it normal
    exponent = (bits >> 23) & 0xFF
    exponent = min(254, max(1, exponent + distance))
    return (bits & 0x807FFFFF) | (exponent << 23)


def pairs(rng):
    # Operands are never subnormal, infinite or -0.0
    yield 0, 0
    yield 0x3F800000, 0xBF800000
    yield 0x3F800000, 0x33800000
    yield 0x3F800000, 0xB3800000
    yield 0x3F800000, 0xB3000000
    yield 0x00800000, 0x80800001
    yield 0x00800001, 0x80800000
    yield 0x00FFFFFF, 0x80800000
    yield 0x7F7FFFFF, 0x7F7FFFFF
    yield 0xFF7FFFFF, 0xFF000000
    yield 0x7F7FFFFF, 0x73800000
    yield QNAN, 0x3F800000
    yield 0x3F800000, QNAN
    yield QNAN, QNAN
    yield 0x7FC00001, 0
    yield 0xFFC00000, 0x40000000

    # Zero against every kind of operand
    for _ in range(40):
        bits = normal(rng)
        yield 0, bits
        yield bits, 0

    # Exponent distances around the significand width
    for distance in list(range(0, 30)) + [31, 40, 64, 100, 127, 200, 253]:
        for _ in range(12):
            a = normal(rng, rng.randint(1, 254))
            b = neighbour(rng, normal(rng, (a >> 23) & 0xFF), -distance)
            if rng.randint(0, 1):
                a, b = b, a
            yield a, b

    # Cancellation with equal or nearly equal magnitudes
    for _ in range(300):
        a = normal(rng)
        flip = rng.randint(0, 7)
        b = (a ^ 0x80000000) ^ flip
        yield a, b
        yield a, neighbour(rng, a ^ 0x80000000, -1)

    # Results near the top and the bottom of the range
    for _ in range(300):
        high = rng.randint(250, 254)
        yield normal(rng, high), normal(rng, rng.randint(high - 3, 254))
        low = rng.randint(1, 4)
        yield normal(rng, low), normal(rng, rng.randint(1, low + 3))

    # Row sums of ordinary size
    for _ in range(2000):
        a = normal(rng, rng.randint(110, 150))
        b = normal(rng, rng.randint(110, 150))
        yield a, b

    # Anything
    for _ in range(1000):
        yield normal(rng), normal(rng)


def rounding_pairs():
    # Ties with an even and with an odd significand, both signs
    yield 0x3F800000, 0x33800000
    yield 0x3F800001, 0x33800000
    yield 0xBF800000, 0xB3800000
    yield 0xBF800001, 0xB3800000
    yield 0x3F800001, 0x3F800000
    yield 0x3F800003, 0x3F800000
    yield 0x01000000, 0x00800001
    yield 0x01000001, 0x00800001

    # Ties left by a subtraction
    yield 0x40000001, 0xB4000000
    yield 0x40000002, 0xB4000000
    yield 0x3F800000, 0xB3000000

    # Above and below the halfway point
    yield 0x3F800000, 0x33C00000
    yield 0x3F800001, 0x337FFFFF
    yield 0x3F800000, 0x33800001
    yield 0x3F800000, 0xB3800001
    yield 0x3F800000, 0x2F800000

    # Carry out of the significand into the exponent
    yield 0x3FFFFFFF, 0x33800000
    yield 0x3FFFFFFF, 0x33C00000
    yield 0xBFFFFFFF, 0xB3C00000

    # Up to the largest finite value and past it
    yield 0x7F7FFFFD, 0x73000000
    yield 0x7F7FFFFE, 0x73000000
    yield 0x7F7FFFFE, 0x73400000
    yield 0x7F7FFFFF, 0x72FFFFFF
    yield 0x7F7FFFFF, 0x73000000
    yield 0xFF7FFFFF, 0xF3400000
    yield 0x7F000000, 0x7F000000

    # Either side of the flush boundary
    yield 0x01000000, 0x80800000
    yield 0x01000000, 0x80800001
    yield 0x00800001, 0x80800000
    yield 0x80800001, 0x00800000

    # Cancellation
    yield 0x3F800000, 0xBF800000
    yield 0x3F800001, 0xBF800000


def write(path, title, vectors, nearest_even):
    lines = [f"// Generated by tests/cases/gen_fp32_vectors.py: a, b, a + b {title}"]
    for a, b in vectors:
        lines.append(f"{a:08X}{b:08X}{expected_sum(a, b, nearest_even):08X}")
    path.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(lines) - 1} vectors to {path.name}", file=sys.stderr)


def main():
    write(OUTPUT, "rounded toward zero", list(pairs(random.Random(1))), False)

    # Same random pairs after the rounding cases in both orders
    directed = [pair for a, b in rounding_pairs() for pair in ((a, b), (b, a))]
    write(NEAREST_EVEN_OUTPUT, "rounded to nearest, ties to even",
          directed + list(pairs(random.Random(1))), True)


if __name__ == "__main__":
    main()
