import math
from typing import NamedTuple

FRACTION = 14
ONE = 1 << FRACTION
PART_MIN = -(1 << 15)
PART_MAX = (1 << 15) - 1
ZERO = (0, 0)

# ROUNDING AND SATURATION


def rnd(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    if value > PART_MAX:
        return PART_MAX, True
    if value < PART_MIN:
        return PART_MIN, True
    return value, False


def sat_entry(real, imag):
    real, real_clamped = sat16(real)
    imag, imag_clamped = sat16(imag)
    return (real, imag), real_clamped or imag_clamped


# WORD FORMAT


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_entry(entry):
    real, imag = entry
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def unpack_entry(bits):
    return signed(bits, 16), signed(bits >> 16, 16)


def pack_word(low, high):
    return (pack_entry(high) << 32) | pack_entry(low)


def unpack_word(word):
    return unpack_entry(word & 0xFFFFFFFF), unpack_entry(word >> 32)


def to_complex(entry):
    return complex(entry[0], entry[1]) / ONE


def from_complex(value):
    real, _ = sat16(math.floor(value.real * ONE + 0.5))
    imag, _ = sat16(math.floor(value.imag * ONE + 0.5))
    return real, imag


# ANGLE UNIT

TABLE = {index: round((1 << 20) / math.sqrt(index)) for index in range(64, 257)}

# The chord of the convex 1/sqrt lies above it by 2^16/i^2.5 on average over
# step i, and the truncated interpolation fraction adds 64/i^1.5.
UNBIASED_TABLE = {index: round((1 << 20) / math.sqrt(index) - (1 << 16) / index ** 2.5
                               - 64 / index ** 1.5)
                  for index in range(64, 257)}


def invsqrt(value, table=TABLE, rounded=False):
    exponent = value.bit_length() - 32
    if exponent & 1:
        exponent += 1
    if exponent >= 0:
        mantissa = value >> exponent
    else:
        mantissa = value << -exponent
    index = mantissa >> 24
    fraction = (mantissa >> 12) & 0xFFF
    step = table[index] - table[index + 1]
    gain = table[index] - ((step * fraction + 2048) >> 12)
    if rounded:
        return gain, exponent, rnd(mantissa, 16)
    return gain, exponent, mantissa >> 16


class Angle(NamedTuple):
    c: int
    s: tuple
    kept: tuple
    saturated: bool


def angle(a, b, table=TABLE, rounded=False):
    if b == ZERO:
        return Angle(ONE, ZERO, a, False)

    largest = max(abs(a[0]), abs(a[1]), abs(b[0]), abs(b[1]))
    lift = max(0, 15 - largest.bit_length())
    a_real = a[0] << lift
    a_imag = a[1] << lift
    b_real = b[0] << lift
    b_imag = b[1] << lift

    power_a = a_real * a_real + a_imag * a_imag
    power = power_a + b_real * b_real + b_imag * b_imag
    gain, exponent, mantissa = invsqrt(power, table, rounded)
    y_real = rnd(b_real * gain, 16 + exponent // 2)
    y_imag = rnd(-b_imag * gain, 16 + exponent // 2)
    radius = rnd(mantissa * gain, 14 - exponent // 2)

    if power_a == 0:
        c = 0
        phase_real = 1 << 16
        phase_imag = 0
    else:
        gain_a, exponent_a, mantissa_a = invsqrt(power_a, table, rounded)
        phase_real = rnd(a_real * gain_a, 16 + exponent_a // 2)
        phase_imag = rnd(a_imag * gain_a, 16 + exponent_a // 2)
        if rounded:
            magnitude_a = rnd(mantissa_a * gain_a, 16)
        else:
            magnitude_a = (mantissa_a * gain_a) >> 16
        c = min(ONE, rnd(magnitude_a * gain, 18 + (exponent - exponent_a) // 2))

    s_real = rnd(phase_real * y_real - phase_imag * y_imag, 18)
    s_imag = rnd(phase_real * y_imag + phase_imag * y_real, 18)
    kept, saturated = sat_entry(rnd(phase_real * radius, 18 + lift),
                                rnd(phase_imag * radius, 18 + lift))
    return Angle(c, (s_real, s_imag), kept, saturated)


def unbiased_angle(a, b):
    """The angle with c^2 + abs(s)^2 centred on 1.0, which the RTL does not have."""
    return angle(a, b, UNBIASED_TABLE, True)


# ROTATOR


def multiply(x, y):
    return x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0]


def conj(x):
    return x[0], -x[1]


def combine(c, x, product, sign):
    return sat_entry(rnd(c * x[0] + sign * product[0], FRACTION),
                     rnd(c * x[1] + sign * product[1], FRACTION))


def row(c, s, x, y):
    x_new, x_clamped = combine(c, x, multiply(s, y), 1)
    y_new, y_clamped = combine(c, y, multiply(conj(s), x), -1)
    return x_new, y_new, x_clamped + y_clamped


def column(c, s, x, y):
    x_new, x_clamped = combine(c, x, multiply(conj(s), y), 1)
    y_new, y_clamped = combine(c, y, multiply(s, x), -1)
    return x_new, y_new, x_clamped + y_clamped


def project_sum(q_entries, u_entries):
    real = 0
    imag = 0
    for q, u in zip(q_entries, u_entries):
        product = multiply(conj(q), u)
        real += product[0]
        imag += product[1]
    return real, imag


def project(q_entries, u_entries):
    real, imag = project_sum(q_entries, u_entries)
    return sat_entry(rnd(real, FRACTION), rnd(imag, FRACTION))


def correction_product(alpha, v):
    product = multiply(alpha, conj(v))
    return rnd(product[0], FRACTION), rnd(product[1], FRACTION)


def correct(r1, alpha, v):
    product = correction_product(alpha, v)
    return sat_entry(r1[0] + product[0], r1[1] + product[1])
