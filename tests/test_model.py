import math
import pathlib
import random

import numpy
import pytest

from qru_model import arith
from qru_model import cases
from qru_model import drift
from qru_model import reference
from qru_model import slice as qru
from qru_model import stimulus

LSB = 1.0 / arith.ONE

# Limits in LSB for 40 updates a group. Seeds 21 to 26 peak at 4.5, 13.6,
# 23.0 and 32.5, and the last three grow with the number of updates.
ROUNDING_LIMIT = 6.0
STEP_LIMIT = 20.0
DRIFT_LIMIT = 32.0
UNITARY_LIMIT = 48.0
LOADED_UNITARY = 2.0


def entry(value):
    return arith.from_complex(complex(value))


def vector(values):
    return [entry(value) for value in values]


def basis(index, value=1.0):
    values = [0.0] * 8
    values[index] = value
    return vector(values)


def diagonal(values):
    r = [[arith.ZERO] * 8 for _ in range(8)]
    for index, value in enumerate(values):
        r[index][index] = entry(value)
    return r


def error(q, r, target):
    return numpy.abs(stimulus.product(q, r) - target).max() / LSB


def unitary_error(q):
    values = reference.to_array(q)
    return numpy.abs(values.conj().T @ values - numpy.eye(8)).max() / LSB


def expected(q, r, u, v):
    outer = numpy.outer(reference.to_vector(u), reference.to_vector(v).conj())
    return stimulus.product(q, r) + outer


def assert_triangular(r):
    for line in range(8):
        for column in range(line):
            assert r[line][column] == arith.ZERO


def assert_zero_words(machine, group):
    words = machine.group_words(group)
    for line in range(8):
        low, high = arith.unpack_word(words[line][line // 2])
        if line % 2:
            assert low == arith.ZERO
        for word in range(line // 2):
            assert words[line][word] == 0


def loaded_slice(groups):
    machine = qru.Slice()
    for group, (q, r) in groups.items():
        machine.receive_all(stimulus.load_message(group, q, r))
    return machine


def apply(machine, group, u, v):
    machine.receive_all(stimulus.correction_message(group, u, v))
    return machine.factors(group)


# ARITHMETIC


def test_rounding_and_saturation():
    assert arith.rnd(1, 1) == 1
    assert arith.rnd(-1, 1) == 0
    assert arith.rnd(-3, 1) == -1
    assert arith.rnd(5, 0) == 5
    assert arith.rnd(5, -2) == 20
    assert arith.sat16(32768) == (32767, True)
    assert arith.sat16(-32769) == (-32768, True)
    assert arith.sat16(-32768) == (-32768, False)


def test_word_format():
    word = arith.pack_word((1, -2), (-32768, 32767))
    assert word == 0x7FFF8000_FFFE0001
    assert arith.unpack_word(word) == ((1, -2), (-32768, 32767))
    assert arith.pack_entry((arith.ONE, 0)) == 0x4000


def test_angle_special_cases():
    assert arith.angle((123, -45), arith.ZERO) == (arith.ONE, arith.ZERO, (123, -45), False)
    assert arith.angle(arith.ZERO, arith.ZERO) == (arith.ONE, arith.ZERO, arith.ZERO, False)
    found = arith.angle(arith.ZERO, (0, -arith.ONE))
    assert found.c == 0
    assert found.s == (0, arith.ONE)
    assert found.kept == (arith.ONE, 0)
    found = arith.angle((arith.PART_MIN, arith.PART_MIN), (arith.PART_MIN, arith.PART_MIN))
    assert found.saturated


def test_angle_accuracy():
    rng = random.Random(11)
    worst_c = 0.0
    worst_s = 0.0
    worst_norm = 0.0
    worst_kept = 0.0
    for _ in range(20000):
        bits = rng.randint(1, 15)
        parts = [rng.randint(-(1 << bits), (1 << bits) - 1) for _ in range(4)]
        a = complex(parts[0], parts[1])
        b = complex(parts[2], parts[3])
        if b == 0 or a == 0:
            continue
        found = arith.angle((parts[0], parts[1]), (parts[2], parts[3]))
        radius = math.hypot(abs(a), abs(b))
        c = abs(a) / radius
        s = a / abs(a) * b.conjugate() / radius
        got_s = complex(*found.s) * LSB
        worst_c = max(worst_c, abs(found.c * LSB - c) / LSB)
        worst_s = max(worst_s, abs(got_s - s) / LSB)
        worst_norm = max(worst_norm, abs((found.c * LSB) ** 2 + abs(got_s) ** 2 - 1.0) / LSB)
        if not found.saturated:
            worst_kept = max(worst_kept, abs(complex(*found.kept) - radius * a / abs(a)))
    assert worst_c <= 1.5
    assert worst_s <= 1.5
    assert worst_norm <= 3.0
    assert worst_kept <= 3.0


def test_unbiased_angle_switch():
    assert qru.Slice().angle is arith.angle
    assert arith.unbiased_angle((123, -45), arith.ZERO) == arith.angle((123, -45), arith.ZERO)
    rng = random.Random(13)
    for _ in range(2000):
        bits = rng.randint(1, 15)
        parts = [rng.randint(-(1 << bits), (1 << bits) - 1) for _ in range(4)]
        a = complex(parts[0], parts[1])
        b = complex(parts[2], parts[3])
        if b == 0 or a == 0:
            continue
        found = arith.unbiased_angle((parts[0], parts[1]), (parts[2], parts[3]))
        radius = math.hypot(abs(a), abs(b))
        s = a / abs(a) * b.conjugate() / radius
        assert abs(found.c * LSB - abs(a) / radius) <= 1.5 * LSB
        assert abs(complex(*found.s) * LSB - s) <= 1.5 * LSB
        assert abs(drift.excess(found.c, found.s)) <= 3.0

    # Mean of diag(Q^H Q) - 1 after 200 updates of one group
    normative = drift.track(20, 200)[2][-1]
    unbiased = drift.track(20, 200, arith.unbiased_angle)[2][-1]
    assert normative > 25.0
    assert abs(unbiased) < 0.3 * normative


def test_rotation_inverts_pair():
    rng = random.Random(12)
    for _ in range(2000):
        a = (rng.randint(-11000, 11000), rng.randint(-11000, 11000))
        b = (rng.randint(-11000, 11000), rng.randint(-11000, 11000))
        found = arith.angle(a, b)
        x, y, clamped = arith.row(found.c, found.s, a, b)
        assert abs(complex(*x) - complex(*found.kept)) <= 4
        assert abs(complex(*y)) <= 4
        assert clamped == 0


# RANDOM UPDATES


def random_run(seed, groups, count):
    rng = numpy.random.default_rng(seed)
    start = {group: stimulus.random_factors(rng) for group in groups}
    machine = loaded_slice(start)
    target = {group: stimulus.product(*factors) for group, factors in start.items()}
    figures = {"step": 0.0, "drift": 0.0, "unitary": 0.0, "rounding": 0.0}
    for index in range(count):
        group = groups[index % len(groups)]
        q, r = machine.factors(group)
        u, v = stimulus.random_correction(rng, q, r)
        q_float, r_float = reference.update(reference.to_array(q), reference.to_array(r),
                                            reference.to_vector(u), reference.to_vector(v))
        target[group] = target[group] + numpy.outer(reference.to_vector(u),
                                                    reference.to_vector(v).conj())
        step_target = expected(q, r, u, v)
        q, r = apply(machine, group, u, v)

        assert_triangular(r)
        assert_zero_words(machine, group)
        figures["step"] = max(figures["step"], error(q, r, step_target))
        figures["drift"] = max(figures["drift"], error(q, r, target[group]))
        figures["unitary"] = max(figures["unitary"], unitary_error(q))
        figures["rounding"] = max(figures["rounding"], error(q, r, q_float @ r_float))
    return machine, figures


def test_random_updates():
    groups = [0, 9, 31, 32, 63]
    machine, figures = random_run(21, groups, 200)
    print(figures)
    assert machine.counters["UPDATES"] == 200
    assert machine.counters["SATURATIONS"] == 0
    assert figures["step"] <= STEP_LIMIT
    assert figures["drift"] <= DRIFT_LIMIT
    assert figures["unitary"] <= UNITARY_LIMIT
    assert figures["rounding"] <= ROUNDING_LIMIT


def test_loaded_factors_in_bound():
    rng = numpy.random.default_rng(22)
    for _ in range(20):
        q, r = stimulus.random_factors(rng)
        assert unitary_error(q) <= LOADED_UNITARY
        assert stimulus.column_norms(stimulus.product(q, r)).max() <= 1.0


# NAMED CASES


def test_r1_phase_of_kept_entry():
    q = stimulus.identity()
    r = stimulus.identity()
    q, r, saturations = qru.update(q, r, basis(0, 1j), basis(0))
    assert r[0][0] == (arith.ONE, arith.ONE)
    assert q == stimulus.identity()
    assert saturations == 0


def test_r2_complex_s():
    q = stimulus.identity()
    r = diagonal([0.5] * 8)
    u = basis(6, 0.6)
    u[7] = entry(-0.8j)
    v = basis(7, 0.5)
    found = arith.angle(u[6], u[7])
    assert abs(found.c - 0.6 * arith.ONE) <= 1
    assert abs(complex(*found.s) - 0.8j * arith.ONE) <= 1
    q_new, r_new, saturations = qru.update(q, r, u, v)
    assert saturations == 0
    assert unitary_error(q_new) <= 4
    assert error(q_new, r_new, expected(q, r, u, v)) <= 4
    assert_triangular(r_new)


def test_r3_repeated_updates_keep_zero_words():
    rng = numpy.random.default_rng(23)
    machine = loaded_slice({5: stimulus.random_factors(rng), 6: stimulus.random_factors(rng)})
    for index in range(24):
        group = 5 if index < 12 else 5 + index % 2
        q, r = machine.factors(group)
        u, v = stimulus.random_correction(rng, q, r)
        target = expected(q, r, u, v)
        q, r = apply(machine, group, u, v)
        assert_zero_words(machine, group)
        assert error(q, r, target) <= STEP_LIMIT
    assert machine.counters["UPDATES"] == 24


def test_r8_full_scale_in_bound():
    half = 0.5 + 0.5j
    u = basis(0, -half)
    u[7] = entry(half)
    cases = [
        (stimulus.identity(), stimulus.identity(), u, basis(0)),
        (stimulus.identity(), diagonal([-1.0] * 8), basis(3, 1.0), basis(3, 1.0)),
        (stimulus.identity(), diagonal([1j] * 8), basis(7, 1.0), basis(7, 0.866 + 0.5j)),
    ]
    for q, r, u, v in cases:
        target = expected(q, r, u, v)
        assert stimulus.column_norms(target).max() <= 1.0 + LSB
        q_new, r_new, saturations = qru.update(q, r, u, v)
        assert saturations == 0
        assert error(q_new, r_new, target) <= 4


def test_r8_beyond_bound_counts():
    r = stimulus.identity()
    r[0][0] = entry(1.5)
    q, r, saturations = qru.update(stimulus.identity(), r, basis(0), basis(0))
    assert saturations >= 1
    assert r[0][0][0] == arith.PART_MAX


def test_r11_zero_pair():
    q = stimulus.identity()
    r = diagonal([0.5] * 8)
    u = basis(0)
    v = basis(1, 0.5)
    found = arith.angle(arith.ZERO, arith.ZERO)
    assert (found.c, found.s) == (arith.ONE, arith.ZERO)
    q_new, r_new, saturations = qru.update(q, r, u, v)
    assert q_new == q
    assert r_new[0][1] == entry(0.5)
    assert r_new[1:] == r[1:]
    assert saturations == 0


def test_zero_u_is_identity():
    rng = numpy.random.default_rng(24)
    q = stimulus.identity()
    _, r = stimulus.factors(numpy.eye(8), stimulus.random_triangular(rng))
    machine = loaded_slice({7: (q, r)})
    before = machine.group_words(7)
    zero = [arith.ZERO] * 8
    for _ in range(5000):
        v = reference.from_vector(rng.uniform(-1.0, 1.0, 8) * 0.99)
        machine.correction(7, zero, v)
    assert machine.group_words(7) == before
    assert machine.factors(7)[0][3][3] == (arith.ONE, 0)


def test_zero_a_in_both_sweeps():
    q = stimulus.identity()
    r = diagonal([0.7] * 8)
    u = basis(7, 0.6 - 0.3j)
    v = basis(7, 0.5j)
    found = arith.angle(arith.ZERO, u[7])
    assert found.c == 0
    q_new, r_new, saturations = qru.update(q, r, u, v)
    assert saturations == 0
    assert unitary_error(q_new) <= 4
    assert error(q_new, r_new, expected(q, r, u, v)) <= 4
    assert_triangular(r_new)


def u_half_case(value):
    q = stimulus.identity()
    r = diagonal([0.3] + [0.9] * 7)
    u = vector([value] * 8)
    return q, r, u, basis(0)


def test_u_outside_bound():
    # Every part stays below 2.0 with u entries of 0.5, so nothing clamps
    q, r, u, v = u_half_case(0.5)
    q_new, r_new, saturations = qru.update(q, r, u, v)
    assert saturations == 0
    assert error(q_new, r_new, expected(q, r, u, v)) <= 4

    q, r, u, v = u_half_case(0.75)
    _, _, saturations = qru.update(q, r, u, v)
    assert saturations >= 1

    q, r, u, v = u_half_case(0.5 / math.sqrt(2.0))
    q_new, r_new, saturations = qru.update(q, r, u, v)
    assert saturations == 0
    assert error(q_new, r_new, expected(q, r, u, v)) <= 4


# MESSAGES


def test_load_and_update_words():
    rng = numpy.random.default_rng(25)
    q, r = stimulus.random_factors(rng)
    machine = qru.Slice()
    stream = stimulus.load_message(12, q, r)
    machine.receive_all(stream[:10])
    assert not machine.loaded[12]
    machine.receive_all(stream[10:])
    assert machine.loaded[12]
    load = machine.operations[-1]
    assert [word for _, word in load.words] == [word for _, word in stream[1:]]
    assert [address for address, _ in load.words] == list(range(12 * 64, 13 * 64))

    u, v = stimulus.random_correction(rng, q, r)
    apply(machine, 12, u, v)
    operation = machine.operations[-1]
    assert operation.kind == qru.KIND_UPDATE
    assert len(operation.words) == 52
    assert [address for address, _ in operation.words] == qru.update_addresses(12)
    assert machine.registers()["LOADED_LO"] == 1 << 12


def test_framing_rules():
    rng = numpy.random.default_rng(26)
    q, r = stimulus.random_factors(rng)
    u, v = stimulus.random_correction(rng, q, r)
    machine = qru.Slice()

    machine.receive_all([(0, 1), (0, 2)])
    assert machine.counters["DROPPED_WORDS"] == 2

    machine.receive_all(stimulus.load_message(40, q, r))
    machine.receive_all([(1, 7 << 60), (0, 3), (0, 4)])
    assert machine.counters["BAD_HEADERS"] == 1
    assert machine.counters["DROPPED_WORDS"] == 5

    correction = stimulus.correction_message(40, u, v)
    machine.receive_all(correction[:5])
    machine.receive_all(correction)
    assert machine.counters["DROPPED_WORDS"] == 10
    assert machine.counters["UPDATES"] == 1

    load = stimulus.load_message(40, q, r)
    machine.receive_all(load[:31])
    machine.receive_all(correction)
    assert machine.counters["DROPPED_WORDS"] == 41
    assert machine.counters["DROPPED_CORRECTIONS"] == 1
    assert not machine.loaded[40]
    assert machine.group_words(40)[0] == [word for _, word in load[1:9]]

    machine.receive_all(stimulus.correction_message(41, u, v))
    assert machine.counters["DROPPED_CORRECTIONS"] == 2
    assert machine.counters["LOADS"] == 1
    kinds = [operation.kind for operation in machine.operations]
    assert kinds == [qru.KIND_LOAD, qru.KIND_UPDATE, qru.KIND_LOAD, qru.KIND_DROPPED,
                     qru.KIND_DROPPED]


def test_reset_clears_loaded_and_framing():
    rng = numpy.random.default_rng(27)
    q, r = stimulus.random_factors(rng)
    machine = loaded_slice({3: (q, r)})
    machine.receive_all(stimulus.load_message(4, q, r)[:20])
    machine.reset()
    machine.receive_all([(0, 5)])
    assert machine.counters["DROPPED_WORDS"] == 1
    assert machine.registers()["LOADED_LO"] == 0
    assert machine.counters["LOADS"] == 1


@pytest.mark.parametrize("group", [0, 33])
def test_loaded_registers(group):
    machine = loaded_slice({group: (stimulus.identity(), stimulus.identity())})
    registers = machine.registers()
    assert registers["LOADED_LO"] | (registers["LOADED_HI"] << 32) == 1 << group


# CASE FILES


def test_case_files_current(tmp_path):
    folder = pathlib.Path(__file__).resolve().parent / "cases"
    cases.main([str(tmp_path)])
    written = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    stored = sorted(path.relative_to(folder) for path in folder.rglob("*") if path.is_file())
    assert written == stored
    for name in written:
        assert (tmp_path / name).read_bytes() == (folder / name).read_bytes(), name
