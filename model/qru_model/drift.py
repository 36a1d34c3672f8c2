import argparse
import functools
import math
from unittest import mock

import numpy

from . import arith
from . import reference
from . import stimulus
from .slice import Slice

COMMAND = "PYTHONPATH=model python3 -m qru_model.drift"
GROUP = 0
CHECKPOINTS = (100, 400, 1000)
UNITARY_BOUND = 48.0
PRODUCT_BOUND = 32.0
LSB = 1.0 / arith.ONE

ANGLES = {
    "rtl": arith.angle,
    "table": functools.partial(arith.angle, table=arith.UNBIASED_TABLE),
    "rounded": functools.partial(arith.angle, rounded=True),
    "unbiased": arith.unbiased_angle,
}
STEPS = ("table", "mantissa", "magnitude", "phasor", "quotient", "cosine", "sine", "clamp")

DESCRIPTION = f"""\
Measure how Q drifts from unitary over updates of one group, and where the
bias of c^2 + abs(s)^2 comes from. Angle procedures: rtl is the normative
one, table uses the unbiased table, rounded rounds the two truncations, and
unbiased does both. Figures are in LSB of 1.0. The plan's section Accuracy
quotes the output of {COMMAND}.
"""


# DRIFT OF ONE GROUP


def unitary_error(q):
    values = reference.to_array(q)
    return numpy.abs(values.conj().T @ values - numpy.eye(len(values))).max() / LSB


def norm_excess(q):
    values = reference.to_array(q)
    return (numpy.mean(numpy.sum(numpy.abs(values) ** 2, axis=0)) - 1.0) / LSB


def track(seed, updates, angle=arith.angle):
    """Return abs(Q^H Q - I), abs(QR - A) and the mean of diag(Q^H Q) - 1 after each update.

    A is tracked in floating point from the loaded factors.
    """
    rng = numpy.random.default_rng(seed)
    q, r = stimulus.random_factors(rng)
    machine = Slice(angle)
    machine.receive_all(stimulus.load_message(GROUP, q, r))
    target = stimulus.product(q, r)
    unitary = []
    product = []
    norm = []
    for _ in range(updates):
        u, v = stimulus.random_correction(rng, q, r)
        target = target + numpy.outer(reference.to_vector(u), reference.to_vector(v).conj())
        machine.receive_all(stimulus.correction_message(GROUP, u, v))
        q, r = machine.factors(GROUP)
        unitary.append(unitary_error(q))
        product.append(numpy.abs(stimulus.product(q, r) - target).max() / LSB)
        norm.append(norm_excess(q))
    return numpy.array(unitary), numpy.array(product), numpy.array(norm)


def first_above(values, bound):
    above = numpy.nonzero(values > bound)[0]
    return int(above[0]) + 1 if len(above) else None


# BIAS BY STEP


def staged_angle(a, b, inexact, table=arith.TABLE, rounded=False):
    """c and s of the angle procedure with the steps in inexact as built and the others exact."""
    if b == arith.ZERO:
        return float(arith.ONE), (0.0, 0.0)
    largest = max(abs(part) for part in a + b)
    lift = max(0, 15 - largest.bit_length())
    a_real, a_imag, b_real, b_imag = (part << lift for part in a + b)
    power_a = a_real * a_real + a_imag * a_imag
    power = power_a + b_real * b_real + b_imag * b_imag

    def scale(value, shift, step, nearest=True):
        if step not in inexact:
            return value / 2.0 ** shift
        return math.floor(value / 2.0 ** shift + (0.5 if nearest else 0.0))

    def invsqrt(value):
        gain, exponent, _ = arith.invsqrt(value, table)
        mantissa = value >> exponent if exponent >= 0 else value << -exponent
        if "table" not in inexact:
            gain = 2.0 ** 32 / math.sqrt(mantissa)
        return gain, exponent, scale(mantissa, 16, "mantissa", rounded)

    gain, exponent, _ = invsqrt(power)
    quotient = (scale(b_real * gain, 16 + exponent // 2, "quotient"),
                scale(-b_imag * gain, 16 + exponent // 2, "quotient"))
    if power_a == 0:
        c = 0.0
        phasor = (2.0 ** 16, 0.0)
    else:
        gain_a, exponent_a, top_a = invsqrt(power_a)
        phasor = (scale(a_real * gain_a, 16 + exponent_a // 2, "phasor"),
                  scale(a_imag * gain_a, 16 + exponent_a // 2, "phasor"))
        magnitude = scale(top_a * gain_a, 16, "magnitude", rounded)
        c = scale(magnitude * gain, 18 + (exponent - exponent_a) // 2, "cosine")
        if "clamp" in inexact:
            c = min(arith.ONE, c)
    s = (scale(phasor[0] * quotient[0] - phasor[1] * quotient[1], 18, "sine"),
         scale(phasor[0] * quotient[1] + phasor[1] * quotient[0], 18, "sine"))
    return c, s


def excess(c, s):
    """c^2 + abs(s)^2 - 1 in LSB, the change of a unit column's squared norm."""
    return (c * c + s[0] * s[0] + s[1] * s[1] - arith.ONE * arith.ONE) / arith.ONE


def mean_excess(pairs, inexact, table=arith.TABLE, rounded=False):
    return float(numpy.mean([excess(*staged_angle(a, b, inexact, table, rounded))
                             for a, b in pairs]))


def kept_bias(pairs, angle):
    errors = [abs(complex(*angle(a, b).kept)) - math.hypot(*a, *b) for a, b in pairs]
    return float(numpy.mean(errors))


COLUMN = arith.column


class Recorder:
    """Angle pairs and the squared-norm change of the Q columns in each rotation."""

    def __init__(self):
        self.pairs = []
        self.calls = 0
        self.gain = 0
        self.rounding = 0
        self.ties = 0
        self.tie_rounding = 0
        self.parts = 0

    def angle(self, a, b):
        self.pairs.append((a, b))
        return arith.angle(a, b)

    def column(self, c, s, x, y):
        x_new, y_new, clamped = COLUMN(c, s, x, y)
        exact = (c * x[0] + s[0] * y[0] + s[1] * y[1],
                 c * x[1] + s[0] * y[1] - s[1] * y[0],
                 c * y[0] - s[0] * x[0] + s[1] * x[1],
                 c * y[1] - s[0] * x[1] - s[1] * x[0])
        before = sum(part * part for part in x + y) << (2 * arith.FRACTION)
        after = sum(part * part for part in x_new + y_new) << (2 * arith.FRACTION)
        exact_norm = sum(part * part for part in exact)
        self.gain += exact_norm - before
        self.rounding += after - exact_norm
        for value, result in zip(exact, x_new + y_new):
            if value & (arith.ONE - 1) == arith.ONE >> 1:
                self.ties += 1
                self.tie_rounding += (result * result << (2 * arith.FRACTION)) - value * value
        self.calls += 1
        self.parts += 4
        return x_new, y_new, clamped

    def per_rotation(self, total):
        return total / (self.calls / 8) / 2.0 ** (3 * arith.FRACTION)


def record(seed, updates):
    recorder = Recorder()
    with mock.patch.object(arith, "column", recorder.column):
        track(seed, updates, recorder.angle)
    return recorder


# REPORT


def drift_table(seeds, updates, names, reload):
    points = [point for point in CHECKPOINTS if point <= updates]
    runs = {name: [track(seed, updates, ANGLES[name]) for seed in seeds] for name in names}
    figures = (("abs(Q^H Q - I)", 0, UNITARY_BOUND), ("abs(QR - A)", 1, PRODUCT_BOUND),
               ("mean of diag(Q^H Q) - 1", 2, None))
    for title, figure, bound in figures:
        print(f"{title} of one group, mean and worst of seeds {seeds[0]} to {seeds[-1]}")
        print(f"{'angle':10}" + "".join(f"{point:>16}" for point in points)
              + (f"{'over ' + str(int(bound)):>10}{'peak to ' + str(reload):>13}" if bound else ""))
        for name, results in runs.items():
            cells = []
            for point in points:
                values = [result[figure][point - 1] for result in results]
                cells.append(f"{numpy.mean(values):9.1f}{max(values, key=abs):7.1f}")
            line = f"{name:10}" + "".join(cells)
            if bound:
                first = min(first_above(result[figure], bound) or updates + 1
                            for result in results)
                peak = max(result[figure][:reload].max() for result in results)
                line += f"{first:10}{peak:13.1f}"
            print(line)
        if bound:
            print(f"over {int(bound)}: first update at which any seed passes {bound:.0f} LSB, "
                  f"peak to {reload}: worst value in the first {reload} updates")
        print()


def bias_table(seed, updates):
    recorder = record(seed, updates)
    pairs = recorder.pairs
    every = set(STEPS)
    for a, b in pairs[:500]:
        found = arith.angle(a, b)
        assert staged_angle(a, b, every) == (found.c, found.s)
    print(f"Mean c^2 + abs(s)^2 - 1 per angle, {len(pairs)} angles of {updates} updates, "
          f"seed {seed}")
    print(f"{'inexact step':14}{'rtl':>10}{'unbiased':>10}")
    for step in STEPS:
        rtl = mean_excess(pairs, {step})
        unbiased = mean_excess(pairs, {step}, arith.UNBIASED_TABLE, True)
        print(f"{step:14}{rtl:10.4f}{unbiased:10.4f}")
    rtl = mean_excess(pairs, every)
    unbiased = mean_excess(pairs, every, arith.UNBIASED_TABLE, True)
    print(f"{'all':14}{rtl:10.4f}{unbiased:10.4f}")
    for title, small in (("inputs under 64 LSB", True), ("inputs of 64 LSB or more", False)):
        chosen = [(a, b) for a, b in pairs if (max(abs(part) for part in a + b) < 64) == small]
        rtl = mean_excess(chosen, every)
        unbiased = mean_excess(chosen, every, arith.UNBIASED_TABLE, True)
        print(f"{title}, {len(chosen)} angles: rtl {rtl:.4f}, unbiased {unbiased:.4f}")
    clamped = sum(staged_angle(a, b, every - {"clamp"})[0] > arith.ONE for a, b in pairs)
    print(f"c above 0x4000 before the clamp: {clamped} of {len(pairs)}")
    print(f"kept entry, mean abs(k) - r: rtl {kept_bias(pairs, arith.angle):.3f}, "
          f"unbiased {kept_bias(pairs, arith.unbiased_angle):.3f}")

    print("\nSquared norm of the two Q columns, mean change per rotation (rtl)")
    print(f"from c^2 + abs(s)^2: {recorder.per_rotation(recorder.gain):.4f}")
    print(f"from output rounding: {recorder.per_rotation(recorder.rounding):.4f}, "
          f"of which ties {recorder.per_rotation(recorder.tie_rounding):.4f} "
          f"({recorder.ties} ties in {recorder.parts} parts)")


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m qru_model.drift", description=DESCRIPTION,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--seeds", type=int, default=8, help="runs, from seed 20 up")
    parser.add_argument("--updates", type=int, default=1000)
    parser.add_argument("--angles", nargs="+", choices=list(ANGLES), default=list(ANGLES))
    parser.add_argument("--reload", type=int, default=40,
                        help="updates between reloads for the peak column")
    parser.add_argument("--bias-updates", type=int, default=400, help="0 leaves out the split")
    options = parser.parse_args(arguments)
    seeds = list(range(20, 20 + options.seeds))
    drift_table(seeds, options.updates, options.angles, options.reload)
    if options.bias_updates:
        bias_table(seeds[0], options.bias_updates)


if __name__ == "__main__":
    main()
