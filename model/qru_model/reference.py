import numpy

from . import arith

LINES = 8


def to_array(entries):
    return numpy.array([[complex(*entry) for entry in line] for line in entries]) / arith.ONE


def to_vector(entries):
    return numpy.array([complex(*entry) for entry in entries]) / arith.ONE


def from_array(values):
    return [[arith.from_complex(value) for value in line] for line in values]


def from_vector(values):
    return [arith.from_complex(value) for value in values]


def angle(a, b):
    if b == 0:
        return 1.0, 0j, a
    if a == 0:
        return 0.0, numpy.conj(b) / abs(b), abs(b) + 0j
    radius = numpy.hypot(abs(a), abs(b))
    phase = a / abs(a)
    return abs(a) / radius, phase * numpy.conj(b) / radius, radius * phase


def rotate(r, q, line, c, s):
    x = r[line].copy()
    y = r[line + 1].copy()
    r[line] = c * x + s * y
    r[line + 1] = c * y - numpy.conj(s) * x
    x = q[:, line].copy()
    y = q[:, line + 1].copy()
    q[:, line] = c * x + numpy.conj(s) * y
    q[:, line + 1] = c * y - s * x


def update(q, r, u, v):
    """Givens update of complex128 factors in the order of the integer model."""
    q = numpy.array(q, dtype=complex)
    r = numpy.array(r, dtype=complex)
    w = q.conj().T @ u

    kept = w[LINES - 1]
    for line in range(LINES - 2, -1, -1):
        c, s, kept = angle(w[line], kept)
        rotate(r, q, line, c, s)

    r[0] += kept * numpy.conj(v)

    for line in range(LINES - 1):
        c, s, _ = angle(r[line, line], r[line + 1, line])
        rotate(r, q, line, c, s)
        r[line + 1, line] = 0
    return q, r
