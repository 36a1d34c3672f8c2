import argparse
import pathlib

import numpy

from . import arith
from . import stimulus
from .slice import COUNTERS, GROUPS, KIND_UPDATE, LINES, Slice, header

REGISTERS = COUNTERS + ("LOADED_LO", "LOADED_HI")
COMMAND = "PYTHONPATH=model python3 -m qru_model.cases tests/cases"


class Case:
    def __init__(self, seed):
        self.rng = numpy.random.default_rng(seed)
        self.machine = Slice()
        self.stream = []

    def send(self, words):
        self.stream.extend(words)
        self.machine.receive_all(words)

    def load(self, group, q, r):
        self.send(stimulus.load_message(group, q, r))

    def load_random(self, group):
        self.load(group, *stimulus.random_factors(self.rng))

    def correct(self, group, u, v):
        self.send(stimulus.correction_message(group, u, v))

    def correct_random(self, group):
        q, r = self.machine.factors(group)
        self.correct(group, *stimulus.random_correction(self.rng, q, r))

    # FILES

    def pre_lines(self):
        lines = []
        for operation in self.machine.operations:
            words = operation.words
            if operation.kind == KIND_UPDATE:
                words = sorted(words)
            lines.extend(f"{address:03x}{data:016x}" for address, data in words)
        return lines

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        registers = self.machine.registers()
        files = {
            "est": [f"{first:01x}{data:016x}" for first, data in self.stream],
            "pre": self.pre_lines(),
            "ops": [f"{operation.kind:02x}{len(operation.words):04x}"
                    for operation in self.machine.operations],
            "regs": [f"{registers[name] & 0xFFFFFFFF:08x}" for name in REGISTERS],
        }
        files["count"] = [f"{len(files[name]):08x}" for name in ("est", "pre", "ops")]
        for name, lines in files.items():
            (folder / f"{name}.hex").write_text("".join(line + "\n" for line in lines))


# ENTRIES AND MATRICES


def entry(value):
    return arith.from_complex(complex(value))


def basis(index, value):
    entries = [arith.ZERO] * LINES
    entries[index] = entry(value)
    return entries


def diagonal(values):
    r = [[arith.ZERO] * LINES for _ in range(LINES)]
    for index, value in enumerate(values):
        r[index][index] = entry(value)
    return r


def quadrant_phases(rng, quadrant):
    return numpy.exp(1j * numpy.radians(90 * quadrant + rng.uniform(5, 85, LINES)))


# CASES


def workload():
    case = Case(101)
    for group in range(GROUPS):
        case.load_random(group)
    for index in range(3 * GROUPS):
        case.correct_random(index * 5 % GROUPS)
    return case


def phases():
    case = Case(102)
    groups = [1, 2, 3, 4]
    for group in groups:
        case.load_random(group)
    for index in range(16):
        group = groups[index % 4]
        q, r = case.machine.factors(group)
        u = case.rng.uniform(0.2, 1.0, LINES) * quadrant_phases(case.rng, index % 4)
        u *= case.rng.uniform(0.3, 0.999) / numpy.linalg.norm(u)
        v = case.rng.uniform(0.2, 0.999, LINES) * quadrant_phases(case.rng, index // 4)
        case.correct(group, *stimulus.fit(stimulus.product(q, r), u, v))

    # R1
    case.load(10, stimulus.identity(), stimulus.identity())
    case.correct(10, basis(0, 1j), basis(0, 1.0))

    # R2, c = 0.6 and s = 0.8j
    case.load(11, stimulus.identity(), diagonal([0.5] * LINES))
    u = basis(6, 0.6)
    u[7] = entry(-0.8j)
    case.correct(11, u, basis(7, 0.5))

    # R11
    case.load(12, stimulus.identity(), diagonal([0.5] * LINES))
    case.correct(12, basis(0, 1.0), basis(1, 0.5))

    # a = 0 in both sweeps
    case.load(13, stimulus.identity(), diagonal([0.7] * LINES))
    case.correct(13, basis(7, 0.6 - 0.3j), basis(7, 0.5j))
    return case


def same_group():
    case = Case(103)
    case.load_random(20)
    case.load_random(21)
    for _ in range(12):
        case.correct_random(20)
    for index in range(12):
        case.correct_random(20 + index % 2)
    return case


def saturation():
    case = Case(104)
    half = 0.5 + 0.5j

    # In the bound at full scale
    case.load(0, stimulus.identity(), stimulus.identity())
    u = basis(0, -half)
    u[7] = entry(half)
    case.correct(0, u, basis(0, 1.0))
    case.load(1, stimulus.identity(), diagonal([-1.0] * LINES))
    case.correct(1, basis(3, 1.0), basis(3, 1.0))

    # Beyond the bound
    r = stimulus.identity()
    r[0][0] = entry(1.5)
    case.load(2, stimulus.identity(), r)
    case.correct(2, basis(0, 1.0), basis(0, 1.0))
    case.load(3, stimulus.identity(), diagonal([0.3] + [0.9] * 7))
    case.correct(3, [entry(0.75)] * LINES, basis(0, 1.0))
    return case


def malformed():
    case = Case(105)
    case.send([(0, 0x1111), (0, 0x2222), (0, 0x3333)])
    case.load_random(5)
    case.load_random(6)

    q, r = stimulus.random_factors(case.rng)
    reserved = stimulus.load_message(7, q, r)
    reserved[0] = (1, reserved[0][1] | 0x0ABC_DEF0_0000_1240)
    case.send(reserved)

    case.correct_random(5)
    case.send([(0, 0x4444), (0, 0x5555)])
    case.send([(1, header(3, 5)), (0, 0x6666), (0, 0x7777), (0, 0x8888), (0, 0x9999)])
    case.send([(1, header(15, 6))])

    q, r = case.machine.factors(6)
    u, v = stimulus.random_correction(case.rng, q, r)
    case.send(stimulus.correction_message(6, u, v)[:4])
    case.correct(6, u, v)

    case.send(stimulus.load_message(5, *stimulus.random_factors(case.rng))[:31])
    case.correct(5, basis(0, 0.5), basis(0, 0.5))
    case.correct_random(7)

    case.correct(40, basis(1, 0.5), basis(1, 0.5))
    case.correct(63, basis(2, 0.5), basis(2, 0.5))
    case.send([(1, header(0, 6))])
    case.correct_random(6)
    return case


def small():
    case = Case(106)
    case.load_random(0)
    case.load_random(63)
    for group in (0, 63, 0, 63):
        case.correct_random(group)
    return case


def small_b():
    case = Case(107)
    case.load_random(17)
    case.load_random(46)
    for group in (46, 17, 17, 46):
        case.correct_random(group)
    return case


CASES = {
    "workload": workload,
    "phases": phases,
    "same_group": same_group,
    "saturation": saturation,
    "malformed": malformed,
    "small": small,
    "small_b": small_b,
}


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m qru_model.cases",
                                     description="Write the testbench case files.")
    parser.add_argument("folder", type=pathlib.Path)
    options = parser.parse_args(arguments)
    options.folder.mkdir(parents=True, exist_ok=True)
    (options.folder / "GENERATED").write_text(COMMAND + "\n")
    for name, build in CASES.items():
        build().write(options.folder / name)


if __name__ == "__main__":
    main()
