import sys

# fp32 values are tuples (kind, sign, mantissa, exponent) with value mantissa * 2**exponent
ZERO, FINITE, INF, NAN = 0, 1, 2, 3
CANONICAL_NAN = 0x7FC00000
NAN_VALUE = (NAN, 0, 0, 0)


def zero(sign):
    return (ZERO, sign, 0, 0)


def inf(sign):
    return (INF, sign, 0, 0)


def from_bits(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return zero(sign)
    if exponent == 255:
        return NAN_VALUE if fraction else inf(sign)
    return (FINITE, sign, fraction | 0x800000, exponent - 150)


def to_bits(value):
    kind, sign, mantissa, exponent = value
    if kind == ZERO:
        return sign << 31
    if kind == INF:
        return (sign << 31) | 0x7F800000
    if kind == NAN:
        return CANONICAL_NAN
    return (sign << 31) | ((exponent + 150) << 23) | (mantissa & 0x7FFFFF)


def from_int(number):
    if number == 0:
        return zero(0)
    return round_value(1 if number < 0 else 0, abs(number), 0)


def round_value(sign, mantissa, exponent):
    # round an exact nonzero value to 24 bits with unbounded exponent, then flush or overflow
    length = mantissa.bit_length()
    if length > 24:
        shift = length - 24
        kept = mantissa >> shift
        rest = mantissa - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
            if kept >> 24:
                kept >>= 1
                shift += 1
        mantissa = kept
        exponent += shift
    elif length < 24:
        mantissa <<= 24 - length
        exponent -= 24 - length
    biased = exponent + 150
    if biased >= 255:
        return inf(sign)
    if biased <= 0:
        return zero(sign)
    return (FINITE, sign, mantissa, exponent)


def negate(value):
    if value[0] == NAN:
        return value
    return (value[0], value[1] ^ 1, value[2], value[3])


def mul(a, b):
    if a[0] == NAN or b[0] == NAN:
        return NAN_VALUE
    sign = a[1] ^ b[1]
    if a[0] == INF or b[0] == INF:
        if a[0] == ZERO or b[0] == ZERO:
            return NAN_VALUE
        return inf(sign)
    if a[0] == ZERO or b[0] == ZERO:
        return zero(sign)
    return round_value(sign, a[2] * b[2], a[3] + b[3])


def add(a, b):
    if a[0] == NAN or b[0] == NAN:
        return NAN_VALUE
    if a[0] == INF:
        if b[0] == INF and b[1] != a[1]:
            return NAN_VALUE
        return a
    if b[0] == INF:
        return b
    if a[0] == ZERO and b[0] == ZERO:
        return zero(a[1] & b[1])
    if a[0] == ZERO:
        return round_value(b[1], b[2], b[3])
    if b[0] == ZERO:
        return round_value(a[1], a[2], a[3])
    exponent = min(a[3], b[3])
    left = a[2] << (a[3] - exponent)
    right = b[2] << (b[3] - exponent)
    total = (-left if a[1] else left) + (-right if b[1] else right)
    if total == 0:
        return zero(0)
    if total < 0:
        return round_value(1, -total, exponent)
    return round_value(0, total, exponent)


def sub(a, b):
    return add(a, negate(b))


def is_invalid_bits(bits):
    return ((bits >> 23) & 0xFF) == 0xFF


BF16_TABLE = [from_bits(half << 16) for half in range(65536)]


def bf16(half):
    return BF16_TABLE[half & 0xFFFF]


ONE = from_bits(0x3F800000)
HALF = from_bits(0x3F000000)


def floor_fraction(x):
    # clamped floor, and the fraction x - floor(x) rounded like any other result
    kind, sign, mantissa, exponent = x
    if kind == INF:
        return (-2 if sign else 16384), zero(0)
    if kind == ZERO:
        return 0, zero(0)
    if kind == NAN:
        return 0, zero(0)
    if exponent >= 0:
        whole = mantissa << exponent
        floor = -whole if sign else whole
        fraction = zero(0)
    else:
        shift = -exponent
        if sign:
            floor = -((mantissa + (1 << shift) - 1) >> shift)
            numerator = -mantissa - (floor << shift)
        else:
            floor = mantissa >> shift
            numerator = mantissa - (floor << shift)
        fraction = round_value(0, numerator, exponent) if numerator else zero(0)
    return max(-2, min(16384, floor)), fraction


def dot(gradient, pixel):
    partial = [add(mul(gradient[2 * i], pixel[2 * i]), mul(gradient[2 * i + 1], pixel[2 * i + 1])) for i in range(16)]
    sums = [add(add(add(partial[j], partial[j + 4]), partial[j + 8]), partial[j + 12]) for j in range(4)]
    return add(add(sums[0], sums[1]), add(sums[2], sums[3]))


class Level:
    def __init__(self, shape=0, origin=0, window=0):
        self.width = shape & 0x3FFF
        self.height = (shape >> 16) & 0x3FFF
        self.origin_x = origin & 0x3FFE
        self.origin_y = (origin >> 16) & 0x3FFE
        self.window_width = window & 0xFE
        self.window_height = (window >> 8) & 0xFE
        self.base = (window >> 16) & 0x7C

    def place(self, x, y):
        rx = x - self.origin_x
        ry = y - self.origin_y
        if not (0 <= rx < self.window_width and 0 <= ry < self.window_height):
            return None
        bank = 2 * (ry % 2) + rx % 2
        index = (self.base // 4 + (ry // 2) * (self.window_width // 2) + rx // 2) % 32
        return bank, index


def geometry_from_registers(words):
    return [Level(words[3 * level], words[3 * level + 1], words[3 * level + 2]) for level in range(4)]


class Sample:
    def __init__(self, loc_x, loc_y, weight, level):
        self.loc_x = loc_x
        self.loc_y = loc_y
        self.weight = weight
        self.level = level

    def beat(self, junk=0):
        return self.loc_x | (self.loc_y << 32) | (self.weight << 64) | (self.level << 80) | ((junk & ((1 << 46) - 1)) << 82)


def evaluate(level, sample, gradient, values):
    # returns attention, x and y gradients, flags (invalid, out of window, off map) and corner writes
    width = from_int(level.width)
    height = from_int(level.height)
    invalid = is_invalid_bits(sample.loc_x) or is_invalid_bits(sample.loc_y)
    x = sub(mul(from_bits(sample.loc_x), width), HALF)
    y = sub(mul(from_bits(sample.loc_y), height), HALF)
    x0, lx = floor_fraction(x)
    y0, ly = floor_fraction(y)
    corners = []
    off_map = False
    out_of_window = False
    for dy in (0, 1):
        for dx in (0, 1):
            px, py = x0 + dx, y0 + dy
            on_map = 0 <= px < level.width and 0 <= py < level.height
            place = level.place(px, py) if on_map else None
            off_map |= not on_map
            out_of_window |= on_map and place is None
            corners.append(place)
    if invalid:
        return zero(0), zero(0), zero(0), (1, 0, 0), []
    if out_of_window:
        return zero(0), zero(0), zero(0), (0, 1, int(off_map)), []

    hx = sub(ONE, lx)
    hy = sub(ONE, ly)
    weights = [mul(hy, hx), mul(hy, lx), mul(ly, hx), mul(ly, lx)]
    sums = [dot(gradient, values[place[0]][place[1]]) if place else zero(0) for place in corners]
    attention = add(add(mul(weights[0], sums[0]), mul(weights[1], sums[1])),
                    add(mul(weights[2], sums[2]), mul(weights[3], sums[3])))
    a = bf16(sample.weight)
    grad_x = mul(mul(a, width), add(mul(hy, sub(sums[1], sums[0])), mul(ly, sub(sums[3], sums[2]))))
    grad_y = mul(mul(a, height), add(mul(hx, sub(sums[2], sums[0])), mul(lx, sub(sums[3], sums[1]))))
    writes = [(place, mul(a, weights[k])) for k, place in enumerate(corners) if place]
    return attention, grad_x, grad_y, (0, 0, int(off_map)), writes


def sample_result(attention, grad_x, grad_y, tag, index, flags):
    return (to_bits(attention) | (to_bits(grad_x) << 32) | (to_bits(grad_y) << 64) | (tag << 96) | (index << 112)
            | (flags[0] << 116) | (flags[1] << 117) | (flags[2] << 118))


class LoadParser:
    def __init__(self):
        self.count = 0
        self.words = [[[0] * 4 for _ in range(256)] for _ in range(4)]

    def beat(self, data, last):
        # returns 'done', 'error' or None
        b = self.count
        w, r, p = b % 8, (b // 8) % 2, b // 16
        for column in (0, 1):
            self.words[2 * r + column][8 * p + w] = [(data >> (64 * column + 16 * i)) & 0xFFFF for i in range(4)]
        self.count += 1
        if last != (b == 511):
            self.count = 0
            return 'error'
        if last:
            self.count = 0
            return 'done'
        return None

    def pixels(self):
        # value buffer as [bank][pixel index][channel] of fp32 values
        return [[[bf16(self.words[bank][8 * index + channel // 4][channel % 4]) for channel in range(32)]
                 for index in range(32)] for bank in range(4)]


class Engine:
    def __init__(self):
        self.reset()

    def reset(self):
        self.counters = [0] * 8
        self.used_corners = 0
        self.gradients = [[[zero(0)] * 4 for _ in range(256)] for _ in range(4)]
        self.active = None
        self.geometry = None
        self.loader = LoadParser()
        self.loaded = []
        self.sample_beats = []
        self.drain_beats = []
        self.state = 'header'
        self.tag = 0
        self.buffer = []
        self.query_gradient = None
        self.sample_index = 0

    def load(self, beats):
        # returns the position just past each accepted load
        ends = []
        for position, (data, last) in enumerate(beats):
            outcome = self.loader.beat(data, last)
            if outcome == 'error':
                self.counters[5] += 1
            elif outcome == 'done':
                self.loaded.append(self.loader.pixels())
                ends.append(position + 1)
        return ends

    def swap(self, registers):
        if not self.loaded:
            raise RuntimeError('swap without a loaded buffer')
        self.active = self.loaded.pop(0)
        self.geometry = geometry_from_registers(registers)
        self.counters[2] += 1

    def query_beat(self, data, last):
        opcode = data >> 124
        state = self.state
        if state == 'drop':
            if last:
                self.state = 'header'
            return None
        if state == 'header':
            if opcode == 1 and not last:
                self.tag = data & 0xFFFF
                self.buffer = []
                self.state = 'gradient'
                return None
            if opcode == 2 and last:
                return 'window_end'
            self.counters[6] += 1
            self.state = 'header' if last else 'drop'
            return None
        if state == 'gradient':
            if last:
                self.counters[6] += 1
                self.state = 'header'
                return None
            self.buffer += [bf16((data >> (16 * i)) & 0xFFFF) for i in range(8)]
            if len(self.buffer) == 32:
                self.query_gradient = self.buffer
                self.sample_index = 0
                self.state = 'sample'
            return None
        if self.sample_index == 16:
            self.counters[6] += 1
            self.state = 'header' if last else 'drop'
            return None
        sample = Sample(data & 0xFFFFFFFF, (data >> 32) & 0xFFFFFFFF, (data >> 64) & 0xFFFF, (data >> 80) & 3)
        self.run_sample(sample, last)
        self.sample_index += 1
        if last:
            self.state = 'header'
        return None

    def run_sample(self, sample, last):
        level = self.geometry[sample.level]
        attention, grad_x, grad_y, flags, writes = evaluate(level, sample, self.query_gradient, self.active)
        self.used_corners += len(writes)
        for (bank, index), coefficient in writes:
            for channel in range(32):
                word = self.gradients[bank][8 * index + channel // 4]
                lane = channel % 4
                word[lane] = add(word[lane], mul(coefficient, self.query_gradient[channel]))
        self.sample_beats.append((sample_result(attention, grad_x, grad_y, self.tag, self.sample_index, flags), int(last)))
        self.counters[0] += 1
        self.counters[1] += int(last)
        self.counters[3] += flags[1]
        self.counters[4] += flags[0]

    def drain(self):
        for d in range(1024):
            word = self.gradients[d % 4][d // 4]
            data = 0
            for lane in range(4):
                data |= to_bits(word[lane]) << (32 * lane)
            self.gradients[d % 4][d // 4] = [zero(0)] * 4
            self.drain_beats.append((data, int(d == 1023)))
        self.counters[7] += 1


def run_segment(engine, load_beats, geometries, query_beats):
    # windows swap in commit order, and every executed window end drains and swaps in the next one
    load_ends = engine.load(load_beats)
    query_ends = []
    result_ends = []
    engine.swap(geometries[0])
    for position, (data, last) in enumerate(query_beats):
        if engine.query_beat(data, last) == 'window_end':
            engine.drain()
            query_ends.append(position + 1)
            result_ends.append(len(engine.sample_beats))
            if len(query_ends) < len(geometries):
                engine.swap(geometries[len(query_ends)])
    return load_ends, query_ends, result_ends


def self_test():
    def bits(value):
        return to_bits(value)

    def f(word):
        return from_bits(word)

    cases = [
        ('mul 1.5 2', bits(mul(f(0x3FC00000), f(0x40000000))), 0x40400000),
        ('add 1 tie down', bits(add(f(0x3F800000), f(0x33800000))), 0x3F800000),
        ('add tie up odd', bits(add(f(0x3F800001), f(0x33800000))), 0x3F800002),
        ('add above tie', bits(add(f(0x3F800000), f(0x33800001))), 0x3F800001),
        ('mul flush', bits(mul(f(0x0D800000), f(0x30800000))), 0x00000000),
        ('mul flush negative', bits(mul(f(0x8D800000), f(0x30800000))), 0x80000000),
        ('mul just below min normal', bits(mul(f(0x1FFFFFFF), f(0x20000000))), 0x00000000),
        ('mul rounds up to min normal', bits(mul(f(0x1FFFFFFF), f(0x20000001))), 0x00800000),
        ('mul min normal exact', bits(mul(f(0x1F800000), f(0x20800000))), 0x00800000),
        ('add inf minus inf', bits(add(f(0x7F800000), f(0xFF800000))), CANONICAL_NAN),
        ('mul zero inf', bits(mul(f(0x00000000), f(0xFF800000))), CANONICAL_NAN),
        ('mul subnormal inf', bits(mul(f(0x00000001), f(0x7F800000))), CANONICAL_NAN),
        ('nan payload', bits(add(f(0x7F800001), f(0x3F800000))), CANONICAL_NAN),
        ('negative zeros', bits(add(f(0x80000000), f(0x80000000))), 0x80000000),
        ('mixed zeros', bits(add(f(0x80000000), f(0x00000000))), 0x00000000),
        ('cancel', bits(add(f(0xC0490FDB), f(0x40490FDB))), 0x00000000),
        ('subnormal negative operand', bits(add(f(0x80000001), f(0x80000000))), 0x80000000),
        ('subnormal plus one', bits(add(f(0x00400000), f(0x3F800000))), 0x3F800000),
        ('overflow', bits(add(f(0x7F7FFFFF), f(0x7F7FFFFF))), 0x7F800000),
        ('overflow by rounding', bits(add(f(0x7F7FFFFF), f(0x73000000))), 0x7F800000),
        ('no overflow below half', bits(add(f(0x7F7FFFFF), f(0x72FFFFFF))), 0x7F7FFFFF),
        ('flush of a difference', bits(sub(f(0x00800001), f(0x00800000))), 0x00000000),
        ('negative flush of a difference', bits(sub(f(0x00800000), f(0x00800001))), 0x80000000),
        ('inf times negative', bits(mul(f(0x7F800000), f(0xBF800000))), 0xFF800000),
        ('zero sign of product', bits(mul(f(0x80000000), f(0x3F800000))), 0x80000000),
        ('far operands', bits(add(f(0x7F000000), f(0x00800000))), 0x7F000000),
        ('sticky far negative', bits(sub(f(0x3F800000), f(0x00800000))), 0x3F800000),
    ]
    failures = 0
    for name, got, expected in cases:
        if got != expected:
            print('fp self test %s: got %08x expected %08x' % (name, got, expected))
            failures += 1

    x0, lx = floor_fraction(from_bits(0xBF000000 + 0))
    if (x0, to_bits(add(lx, zero(0)))) != (-1, 0x3F000000):
        print('floor of -0.5 wrong')
        failures += 1
    x0, lx = floor_fraction(sub(from_bits(0x33000000), HALF))
    # x = -0.5 + 2**-25 gives a fraction of 0.5 + 2**-25, a tie that rounds to 0.5
    if x0 != -1 or to_bits(lx) != 0x3F000000:
        print('rounded fraction wrong', x0, lx)
        failures += 1
    x0, lx = floor_fraction(from_bits(0xCB000001))
    if x0 != -2 or lx[0] != ZERO:
        print('large negative floor wrong')
        failures += 1

    # random agreement with numpy on results in the normal range
    import numpy as np
    rng = np.random.default_rng(7)
    with np.errstate(all='ignore'):
        for trial in range(40000):
            a_bits, b_bits = [int(v) for v in rng.integers(0, 1 << 32, 2)]
            if trial % 3 == 0:
                b_bits = (b_bits & 0x807FFFFF) | (((a_bits >> 23) & 0xFF) + int(rng.integers(-30, 30)) & 0xFF) << 23
            fa = np.array([a_bits], dtype=np.uint32).view(np.float32)[0]
            fb = np.array([b_bits], dtype=np.uint32).view(np.float32)[0]
            if abs(float(fa)) < 2.0 ** -126 or abs(float(fb)) < 2.0 ** -126:
                continue
            for name, op, reference in (('add', add, fa + fb), ('mul', mul, fa * fb)):
                expected = int(np.array([reference], dtype=np.float32).view(np.uint32)[0])
                if np.isnan(reference):
                    expected = CANONICAL_NAN
                elif reference != 0 and abs(float(reference)) < 2.0 ** -126:
                    continue
                elif reference == 0 and name == 'mul':
                    continue
                got = to_bits(op(from_bits(a_bits), from_bits(b_bits)))
                if got != expected:
                    print('numpy disagrees: %s %08x %08x got %08x expected %08x' % (name, a_bits, b_bits, got, expected))
                    failures += 1
                    if failures > 10:
                        return failures
    return failures


if __name__ == '__main__':
    count = self_test()
    print('fp self test: %d failures' % count)
    sys.exit(1 if count else 0)
