"""Bit-exact FP32 rules of the engine, on integer encodings."""

NAN = 0x7FC00000
INF = 0x7F800000


def decode(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0:
        return sign, "zero", 0, 0
    if exponent == 255:
        return sign, ("inf" if mantissa == 0 else "nan"), 0, 0
    return sign, "normal", mantissa | 0x800000, exponent - 150


def round_pack(sign, magnitude, scale):
    # value = magnitude * 2**scale, magnitude > 0
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        scale += shift
    else:
        kept = magnitude << (24 - width)
        scale -= 24 - width
    biased = scale + 23 + 127
    if biased < 1:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | INF
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def add(a, b):
    sa, ka, ma, xa = decode(a)
    sb, kb, mb, xb = decode(b)
    if ka == "nan" or kb == "nan":
        return NAN
    if ka == "inf" and kb == "inf":
        return NAN if sa != sb else a
    if ka == "inf":
        return a
    if kb == "inf":
        return b
    va = ma << (xa + 150) if ka == "normal" else 0
    vb = mb << (xb + 150) if kb == "normal" else 0
    total = (-va if sa else va) + (-vb if sb else vb)
    if total == 0:
        return (sa & sb) << 31
    sign = 1 if total < 0 else 0
    return round_pack(sign, abs(total), -150)


def sub(a, b):
    return add(a, b ^ 0x80000000)


def mul(a, b):
    sa, ka, ma, xa = decode(a)
    sb, kb, mb, xb = decode(b)
    sign = sa ^ sb
    if ka == "nan" or kb == "nan":
        return NAN
    if (ka == "inf" and kb == "zero") or (kb == "inf" and ka == "zero"):
        return NAN
    if ka == "inf" or kb == "inf":
        return (sign << 31) | INF
    if ka == "zero" or kb == "zero":
        return sign << 31
    return round_pack(sign, ma * mb, xa + xb)


def bf16(value16):
    return (value16 & 0xFFFF) << 16


def from_int(value):
    if value == 0:
        return 0
    return round_pack(1 if value < 0 else 0, abs(value), 0)


def floor_parts(x):
    """floor of x as FP32 bits, and x0 clamped to -2 .. 16384."""
    sign, kind, mantissa, scale = decode(x)
    if kind == "nan":
        return NAN, 0
    if kind == "inf":
        return x, (-2 if sign else 16384)
    if kind == "zero":
        return x & 0x80000000, 0
    if scale >= 0:
        whole = mantissa << scale
        value = -whole if sign else whole
    else:
        whole = mantissa >> -scale
        fraction = mantissa & ((1 << -scale) - 1)
        value = -whole - (1 if fraction else 0) if sign else whole
    clamped = min(max(value, -2), 16384)
    return from_int(value), clamped


def frac(x):
    """lx = x - floor(x), rounded; +0 for an infinite x."""
    sign, kind, _, _ = decode(x)
    if kind == "inf":
        return 0
    floor_bits, _ = floor_parts(x)
    return sub(x, floor_bits)
