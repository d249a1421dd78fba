"""Writes operand and result vectors for the FP unit bench."""

import random
import sys

import fp_ref

SPECIAL_EXPONENTS = [0, 1, 2, 23, 24, 25, 100, 126, 127, 128, 150, 200, 253, 254, 255]


def operand(rng, bf16):
    kind = rng.random()
    sign = rng.getrandbits(1)
    if kind < 0.25:
        exponent = rng.choice(SPECIAL_EXPONENTS)
    elif kind < 0.35:
        exponent = rng.randrange(256)
    else:
        exponent = rng.randrange(110, 145)
    if rng.random() < 0.15:
        mantissa = rng.choice([0, 1, 0x7FFFFF, 0x400000, 0x7F0000, 0x010000])
    else:
        mantissa = rng.getrandbits(23)
    bits = (sign << 31) | (exponent << 23) | mantissa
    if bf16:
        bits &= 0xFFFF0000
    return bits


def near(rng, value, bf16):
    # an operand close in magnitude, for cancellation and ties
    delta = rng.randrange(-3, 4)
    bits = (value & 0x7FFFFFFF) + delta
    bits = max(0, min(bits, 0x7FFFFFFF))
    bits |= rng.getrandbits(1) << 31
    if bf16:
        bits &= 0xFFFF0000
    return bits


def tie_pair(rng):
    # b sits exactly half an ulp of a away, and at a few nearby distances
    a = operand(rng, False) & 0x7FFFFFFF
    exponent = (a >> 23) & 0xFF
    shift = rng.randrange(1, 30)
    b_exponent = max(0, exponent - shift)
    b = (rng.getrandbits(1) << 31) | (b_exponent << 23) | (rng.choice([0, 0x400000, rng.getrandbits(23)]))
    return a | (rng.getrandbits(1) << 31), b


DIRECTED_ADD = [
    (0x3F800000, 0x33800000), (0x3F800001, 0x33800000), (0x3F800000, 0x33800001), (0x3F800000, 0xB3800000),
    (0x3F800000, 0xB3000000), (0x3F800000, 0xB3000001), (0x7F7FFFFF, 0x7F7FFFFF), (0x7F7FFFFF, 0x73000000),
    (0x7F7FFFFF, 0x72FFFFFF), (0xFF7FFFFF, 0xF3000000), (0x7F800000, 0xFF800000), (0x7F800000, 0x7F800000),
    (0xFF800000, 0xFF800000), (0x7F800000, 0x3F800000), (0x3F800000, 0xFF800000), (0x7FC00000, 0x3F800000),
    (0x7F800001, 0x3F800000), (0x3F800000, 0xFFFFFFFF), (0x7F800001, 0x7F800000), (0x80000000, 0x80000000),
    (0x80000000, 0x00000000), (0x00000000, 0x80000000), (0x00000000, 0x00000000), (0x80000001, 0x80000000),
    (0x80000001, 0x807FFFFF), (0x00000001, 0x80000001), (0x00400000, 0x3F800000), (0x80400000, 0xBF800000),
    (0xC0490FDB, 0x40490FDB), (0x00800001, 0x80800000), (0x00800000, 0x80800001), (0x00800000, 0x00800000),
    (0x00FFFFFF, 0x80800000), (0x01000000, 0x80FFFFFF), (0x3F800001, 0xBF800000), (0x3F800000, 0xBF7FFFFF),
    (0x4B000000, 0xBF000000), (0x4B7FFFFF, 0x3F000000), (0x4B7FFFFF, 0x3F000001), (0x4B7FFFFE, 0x3F000000),
    (0x3F800000, 0x0C000000), (0x3F800000, 0x2F800000), (0x3F800000, 0x33FFFFFF), (0x3F800000, 0xB3FFFFFF),
    (0x3FFFFFFF, 0x34000000), (0x3FFFFFFF, 0x33800000), (0xBF7FFFFF, 0xB3800000), (0x00800000, 0x80000001),
]

DIRECTED_MUL = [
    (0x3FC00000, 0x40000000), (0x0D800000, 0x30800000), (0x8D800000, 0x30800000), (0x1FFFFFFF, 0x20000000),
    (0x1FFFFFFF, 0x20000001), (0x1F800000, 0x20800000), (0x00000000, 0xFF800000), (0x00000001, 0x7F800000),
    (0x80000000, 0x7F800000), (0x7F800000, 0x7F800000), (0xFF800000, 0x7F800000), (0x7FC00000, 0x00000000),
    (0x7F800001, 0x7F800000), (0x7F7FFFFF, 0x3F800000), (0x7F7FFFFF, 0x3F800001), (0x7F7FFFFF, 0x40000000),
    (0x3F800001, 0x3F800001), (0x3F7FFFFF, 0x3F7FFFFF), (0x3F800001, 0x3F7FFFFF), (0x00800000, 0x3F7FFFFF),
    (0x00800000, 0x3F800000), (0x80800000, 0x3F7FFFFF), (0x00800001, 0x3F7FFFFF), (0x00FFFFFF, 0x3F000000),
    (0x00000001, 0x3F800000), (0x807FFFFF, 0xBF800000), (0x3F800000, 0x80000000), (0xC0000000, 0x00000000),
]


def bf16_pair(a, b, kind):
    if kind in ("mul_fb", "mul_bb"):
        b &= 0xFFFF0000
    if kind == "mul_bb":
        a &= 0xFFFF0000
    return a, b


def main():
    kind = sys.argv[1]
    count = int(sys.argv[2])
    rng = random.Random(int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    a_bf16 = kind == "mul_bb"
    b_bf16 = kind in ("mul_fb", "mul_bb")
    out = []
    directed = DIRECTED_ADD if kind == "add" else DIRECTED_MUL
    for a, b in directed:
        for first, second in ((a, b), (b, a)):
            first, second = bf16_pair(first, second, kind)
            expected = fp_ref.add(first, second) if kind == "add" else fp_ref.mul(first, second)
            out.append(f"{first:08x}{second:08x}{expected:08x}")
    for index in range(count - len(out)):
        choice = rng.random()
        a = operand(rng, a_bf16)
        if kind == "add" and choice < 0.3:
            b = near(rng, a, False)
        elif kind == "add" and choice < 0.5:
            a, b = tie_pair(rng)
        else:
            b = operand(rng, b_bf16)
        if kind == "add":
            expected = fp_ref.add(a, b)
        else:
            expected = fp_ref.mul(a, b)
        out.append(f"{a:08x}{b:08x}{expected:08x}")
    sys.stdout.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
