"""Writes one window of samples for the datapath bench, with the expected beats and banks."""

import random
import sys

import fp_ref
from fp_ref import add, sub, mul, bf16

ONE = 0x3F800000
HALF = 0x3F000000


def random_bf16(rng, zero_share=0.05):
    if rng.random() < zero_share:
        return rng.choice([0x0000, 0x8000])
    return (rng.getrandbits(1) << 15) | (rng.randrange(100, 150) << 7) | rng.getrandbits(7)


def make_geometry(rng):
    levels = []
    base = 0
    for level in range(4):
        width = rng.randrange(1, 40)
        height = rng.randrange(1, 40)
        window_w = 2 * rng.randrange(1, 5)
        window_h = 2 * rng.randrange(1, 5)
        while window_w * window_h > 32:
            window_h -= 2
        origin_x = 2 * rng.randrange(0, max(1, width // 2))
        origin_y = 2 * rng.randrange(0, max(1, height // 2))
        levels.append((width, height, origin_x, origin_y, window_w, window_h, base))
        base += window_w * window_h
        base = (base + 3) // 4 * 4
    return levels


def location(rng, size, origin, window):
    # mostly inside the window, sometimes anywhere, sometimes special
    choice = rng.random()
    if choice < 0.03:
        return rng.choice([0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001])
    if choice < 0.06:
        return rng.choice([0x00000000, 0x80000000, 0x00000001, 0x4B000000, 0xCB000000, 0x7F7FFFFF, 0x3F800000])
    if choice < 0.2:
        value = rng.uniform(-0.2, 1.2)
    elif choice < 0.3:
        value = rng.uniform(0.0, 0.5) / size
    else:
        value = (origin + rng.uniform(0.0, window) + 0.5) / size
    import struct
    return struct.unpack(">I", struct.pack(">f", value))[0]


def dot(gradient, pixel):
    partial = [add(mul(bf16(gradient[2 * i]), bf16(pixel[2 * i])), mul(bf16(gradient[2 * i + 1]), bf16(pixel[2 * i + 1])))
               for i in range(16)]
    sums = [add(add(add(partial[j], partial[j + 4]), partial[j + 8]), partial[j + 12]) for j in range(4)]
    return add(add(sums[0], sums[1]), add(sums[2], sums[3]))


def evaluate(level, sample, gradient, values, banks):
    width, height, origin_x, origin_y, window_w, window_h, base = level
    loc_x, loc_y, weight = sample
    width_f = fp_ref.from_int(width)
    height_f = fp_ref.from_int(height)
    weight_f = bf16(weight)
    x = sub(mul(loc_x, width_f), HALF)
    y = sub(mul(loc_y, height_f), HALF)
    _, x0 = fp_ref.floor_parts(x)
    _, y0 = fp_ref.floor_parts(y)
    lx = fp_ref.frac(x)
    ly = fp_ref.frac(y)
    hx = sub(ONE, lx)
    hy = sub(ONE, ly)
    weights = [mul(hy, hx), mul(hy, lx), mul(ly, hx), mul(ly, lx)]
    invalid = ((loc_x >> 23) & 0xFF) == 0xFF or ((loc_y >> 23) & 0xFF) == 0xFF
    corners = []
    for k in range(4):
        dy, dx = k >> 1, k & 1
        cx, cy = x0 + dx, y0 + dy
        on_map = 0 <= cx < width and 0 <= cy < height
        rx, ry = cx - origin_x, cy - origin_y
        inside = 0 <= rx < window_w and 0 <= ry < window_h
        lane = 2 * (cy & 1) + (cx & 1)
        pixel = (base // 4 + (ry >> 1) * (window_w // 2) + (rx >> 1)) % 32 if inside else 0
        corners.append((on_map, inside, lane, pixel))
    off_map = not invalid and any(not c[0] for c in corners)
    out_of_window = not invalid and any(c[0] and not c[1] for c in corners)
    flags = (int(off_map) << 2) | (int(out_of_window) << 1) | int(invalid)
    if invalid or out_of_window:
        return 0, 0, 0, flags
    sums = []
    for k, (on_map, _, lane, pixel) in enumerate(corners):
        if on_map:
            words = [values[lane][8 * pixel + w] for w in range(8)]
            channels = [(words[c // 4] >> (16 * (c % 4))) & 0xFFFF for c in range(32)]
            sums.append(dot(gradient, channels))
        else:
            sums.append(0)
    attention = add(add(mul(weights[0], sums[0]), mul(weights[1], sums[1])),
                    add(mul(weights[2], sums[2]), mul(weights[3], sums[3])))
    grad_x = mul(mul(weight_f, width_f), add(mul(hy, sub(sums[1], sums[0])), mul(ly, sub(sums[3], sums[2]))))
    grad_y = mul(mul(weight_f, height_f), add(mul(hx, sub(sums[2], sums[0])), mul(lx, sub(sums[3], sums[1]))))
    for k, (on_map, _, lane, pixel) in enumerate(corners):
        if not on_map:
            continue
        coefficient = mul(weight_f, weights[k])
        for c in range(32):
            address = 8 * pixel + c // 4
            word = banks[lane][address]
            old = word[c % 4]
            word[c % 4] = add(old, mul(coefficient, bf16(gradient[c])))
    return attention, grad_x, grad_y, flags


def main():
    out = sys.argv[1]
    count = int(sys.argv[2])
    rng = random.Random(int(sys.argv[3]))
    geometry = make_geometry(rng)
    values = [[sum(random_bf16(rng) << (16 * i) for i in range(4)) for _ in range(256)] for _ in range(4)]
    banks = [[[0, 0, 0, 0] for _ in range(256)] for _ in range(4)]
    samples = []
    gradients = []
    results = []
    tag = 0
    index = 0
    gradient = [random_bf16(rng) for _ in range(32)]
    buffer = 0
    hot = None
    for number in range(count):
        if index == 0:
            gradient = [random_bf16(rng) for _ in range(32)]
            query_length = rng.choice([1, 1, 2, 4, 16])
            tag = rng.getrandbits(16)
            buffer = (buffer + 1) % 3
        level = rng.randrange(4)
        width, height, origin_x, origin_y, window_w, window_h, _ = geometry[level]
        if hot is not None and rng.random() < 0.3:
            loc_x, loc_y, level = hot
        else:
            loc_x = location(rng, width, origin_x, window_w)
            loc_y = location(rng, height, origin_y, window_h)
            hot = (loc_x, loc_y, level)
        weight = random_bf16(rng, 0.02)
        last = int(index == query_length - 1 or number == count - 1)
        attention, grad_x, grad_y, flags = evaluate(geometry[level], (loc_x, loc_y, weight), gradient, values, banks)
        beat = attention | (grad_x << 32) | (grad_y << 64) | (tag << 96) | (index << 112) | (flags << 116)
        samples.append((0, loc_x, loc_y, weight, level, buffer, tag, index, last))
        gradients.append(sum(g << (16 * c) for c, g in enumerate(gradient)))
        results.append((last << 128) | beat)
        index = 0 if last else index + 1
    samples.append((1, 0, 0, 0, 0, 0, 0, 0, 0))
    gradients.append(0)

    with open(f"{out}/geometry.hex", "w") as f:
        for width, height, origin_x, origin_y, window_w, window_h, base in geometry:
            word = (width << 65) | (height << 51) | (origin_x << 37) | (origin_y << 23) | (window_w << 15) | (window_h << 7) | base
            f.write(f"{word:020x}\n")
    with open(f"{out}/values.hex", "w") as f:
        for lane in range(4):
            for word in values[lane]:
                f.write(f"{word:016x}\n")
    with open(f"{out}/samples.hex", "w") as f:
        for window_end, loc_x, loc_y, weight, level, buffer, tag, index, last in samples:
            word = (window_end << 108) | (loc_x << 76) | (loc_y << 44) | (weight << 28) | (level << 26) | (buffer << 24) | (tag << 8) | (index << 4) | last
            f.write(f"{word:028x}\n")
    with open(f"{out}/gradients.hex", "w") as f:
        for word in gradients:
            f.write(f"{word:0128x}\n")
    with open(f"{out}/results.hex", "w") as f:
        for word in results:
            f.write(f"{word:033x}\n")
    with open(f"{out}/banks.hex", "w") as f:
        for lane in range(4):
            for word in banks[lane]:
                f.write(f"{sum(w << (32 * i) for i, w in enumerate(word)):032x}\n")


if __name__ == "__main__":
    main()
