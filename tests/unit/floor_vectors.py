"""Writes value, floor, clamped floor and fraction vectors for the floor bench."""

import random
import struct
import sys

import fp_ref


def bits(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def main():
    count = int(sys.argv[1])
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    values = [0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x7F800000, 0xFF800000, 0x7F7FFFFF, 0xFF7FFFFF,
              0x4B000000, 0xCB000000, 0x4AFFFFFF, 0xCAFFFFFF, 0x4B800000, 0x46800000, 0xC6800000, 0x467FFE00,
              0x467FFC00, 0xC67FFC00, 0x30800000, 0xB0800000, 0xBF800000, 0xBF800001, 0xBF7FFFFF, 0xBF000000]
    values += [bits(v) for v in (-0.3, -1.5, -2.0, -2.5, 0.5, 1.0, 16383.5, 16384.0, -0.75, 2.999999, -2.000001)]
    while len(values) < count:
        exponent = rng.randrange(100, 160) if rng.random() < 0.9 else rng.randrange(256)
        values.append((rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23))
    for value in values[:count]:
        floor_value, clamped = fp_ref.floor_parts(value)
        if ((value >> 23) & 0xFF) == 0xFF:
            floor_value = value
        infinite = int((value & 0x7FFFFFFF) == 0x7F800000)
        print(f"{value:08x}{floor_value:08x}{clamped & 0xFFFF:04x}{infinite:01x}")


if __name__ == "__main__":
    main()
