import numpy

from . import arith
from . import reference
from .slice import CODE_CORRECTION, CODE_LOAD, LINES, header, pack_factors, pack_vectors

TARGET = 0.995
LIMIT = 0.999


def column_norms(values):
    return numpy.sqrt(numpy.sum(numpy.abs(values) ** 2, axis=0))


def complex_normal(rng, shape):
    return rng.standard_normal(shape) + 1j * rng.standard_normal(shape)


def random_phase(rng, count):
    return numpy.exp(2j * numpy.pi * rng.random(count))


# FACTORS


def random_unitary(rng):
    q, r = numpy.linalg.qr(complex_normal(rng, (LINES, LINES)))
    return q * (numpy.diag(r) / numpy.abs(numpy.diag(r)))


def random_triangular(rng, low=0.3, high=1.0):
    r = numpy.triu(complex_normal(rng, (LINES, LINES)))
    return r * (rng.uniform(low, high, LINES) / column_norms(r))


def factors(q, r):
    """Quantize Q and R so that every column of Q*R stays inside the bound."""
    q_entries = reference.from_array(q)
    while True:
        r_entries = reference.from_array(r)
        product = reference.to_array(q_entries) @ reference.to_array(r_entries)
        if column_norms(product).max() <= TARGET:
            return q_entries, r_entries
        r = r * 0.999


def random_factors(rng):
    return factors(random_unitary(rng), random_triangular(rng))


def identity():
    return [[(arith.ONE if row == column else 0, 0) for column in range(LINES)]
            for row in range(LINES)]


# CORRECTIONS


def product(q_entries, r_entries):
    return reference.to_array(q_entries) @ reference.to_array(r_entries)


def in_bound(a, u_entries, v_entries):
    u = reference.to_vector(u_entries)
    v = reference.to_vector(v_entries)
    if numpy.linalg.norm(u) > 1.0 or numpy.abs(v).max() > 1.0:
        return False
    return column_norms(a + numpy.outer(u, v.conj())).max() <= LIMIT


def fit(a, u, v):
    """Scale v down until Q*R + u*v^H meets the bound after quantization."""
    low = 0.0
    high = 1.0
    if column_norms(a + numpy.outer(u, v.conj())).max() > TARGET:
        for _ in range(30):
            middle = (low + high) / 2
            if column_norms(a + middle * numpy.outer(u, v.conj())).max() <= TARGET:
                low = middle
            else:
                high = middle
        high = low
    u_entries = reference.from_vector(u)
    while True:
        v_entries = reference.from_vector(v * high)
        if in_bound(a, u_entries, v_entries) or set(v_entries) == {arith.ZERO}:
            return u_entries, v_entries
        high *= 0.99


def random_correction(rng, q_entries, r_entries):
    a = product(q_entries, r_entries)
    norms = column_norms(a)
    if norms.max() > TARGET or rng.random() < 0.3:
        column = norms.argmax() if norms.max() > TARGET else rng.integers(LINES)
        u = -rng.uniform(0.2, 0.8) * a[:, column]
        v = 0.1 * complex_normal(rng, LINES)
        v[column] = 1.0
    else:
        u = complex_normal(rng, LINES)
        u *= rng.uniform(0.05, 0.999) / numpy.linalg.norm(u)
        v = rng.uniform(0.0, 1.0, LINES) * random_phase(rng, LINES)
    v *= min(1.0, 0.999 / numpy.abs(v).max())
    return fit(a, u, v)


# MESSAGES


def load_message(group, q_entries, r_entries):
    words = [(1, header(CODE_LOAD, group))]
    for line in pack_factors(q_entries, r_entries):
        words.extend((0, word) for word in line)
    return words


def correction_message(group, u_entries, v_entries):
    words = [(1, header(CODE_CORRECTION, group))]
    words.extend((0, word) for word in pack_vectors(u_entries, v_entries))
    return words
