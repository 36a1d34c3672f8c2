import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from qru_model import arith, stimulus  # noqa: E402
from qru_model.slice import KIND_DROPPED, Slice  # noqa: E402

DESCRIPTION = """\
Write a core bench case into a folder: the estimator stream (stream.hex,
first flag and word), the output words of every operation in order
(words.hex, address and word; counts.hex, words per operation) and the
model's counters (counters.txt).
"""


def correction(model, rng, group, u=None, v=None):
    if u is None:
        q, r = model.factors(group)
        u, v = stimulus.random_correction(rng, q, r)
    return stimulus.correction_message(group, u, v)


def unit_vector(index, value):
    entries = [arith.ZERO] * 8
    entries[index] = value
    return entries


def check_case(model, rng):
    stream = []
    groups = [3, 17, 40, 63]
    for group in groups:
        q, r = stimulus.random_factors(rng)
        stream += stimulus.load_message(group, q, r)
    identity = stimulus.identity()
    stream += stimulus.load_message(9, identity, identity)

    def send(words):
        stream.extend(words)
        model.receive_all(words)

    model.receive_all(stream)

    # Q = R = I with u = j*e0 and v = e0 gives A'[0][0] = 1 + j
    send(correction(model, rng, 9, unit_vector(0, (0, arith.ONE)), unit_vector(0, (arith.ONE, 0))))
    send(correction(model, rng, 9, [arith.ZERO] * 8, unit_vector(0, (arith.ONE, 0))))
    for group in groups:
        send(correction(model, rng, group))
    send(correction(model, rng, 17))
    send(correction(model, rng, 17))
    send(stimulus.correction_message(5, [arith.ZERO] * 8, [arith.ZERO] * 8))
    send(correction(model, rng, 40))
    q, r = stimulus.random_factors(rng)
    send(stimulus.load_message(40, q, r))
    send(correction(model, rng, 40))
    for _ in range(8):
        send(correction(model, rng, groups[rng.integers(len(groups))]))

    # a load cut short by the next header leaves its group unloaded
    q, r = stimulus.random_factors(rng)
    send(stimulus.load_message(63, q, r)[:21])
    send(correction(model, rng, 3))
    send(stimulus.correction_message(63, [arith.ZERO] * 8, [arith.ZERO] * 8))
    send(correction(model, rng, 3))
    return stream


def large_entries(rng, scale):
    parts = rng.integers(-scale, scale, size=(8, 2))
    return [(int(real), int(imag)) for real, imag in parts]


def saturate_case(model, rng):
    stream = []
    groups = [0, 31, 32]
    for group in groups:
        q, r = stimulus.random_factors(rng)
        stream += stimulus.load_message(group, q, r)
    model.receive_all(stream)
    for index in range(12):
        group = groups[index % len(groups)]
        scale = [8000, 20000, 32767][index % 3]
        words = stimulus.correction_message(group, large_entries(rng, scale),
                                            large_entries(rng, scale))
        stream += words
        model.receive_all(words)
    return stream


def workload_case(model, rng, updates):
    stream = []
    groups = [1, 22, 35, 50]
    for group in groups:
        q, r = stimulus.random_factors(rng)
        stream += stimulus.load_message(group, q, r)
    model.receive_all(stream)
    for index in range(updates):
        group = groups[index % len(groups)] if index % 7 else groups[(index - 1) % len(groups)]
        words = correction(model, rng, group)
        stream += words
        model.receive_all(words)
    return stream


def main(arguments=None):
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("folder")
    parser.add_argument("case", choices=["check", "workload", "saturate"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--updates", type=int, default=40)
    options = parser.parse_args(arguments)

    rng = numpy.random.default_rng(options.seed)
    model = Slice()
    if options.case == "check":
        stream = check_case(model, rng)
    elif options.case == "saturate":
        stream = saturate_case(model, rng)
    else:
        stream = workload_case(model, rng, options.updates)

    os.makedirs(options.folder, exist_ok=True)
    with open(os.path.join(options.folder, "stream.hex"), "w") as file:
        for first, data in stream:
            file.write(f"{first:x}{data:016x}\n")
    counts = []
    with open(os.path.join(options.folder, "words.hex"), "w") as file:
        for operation in model.operations:
            if operation.kind == KIND_DROPPED:
                continue
            counts.append(len(operation.words))
            for address, data in operation.words:
                file.write(f"{address:03x}{data:016x}\n")
    with open(os.path.join(options.folder, "counts.hex"), "w") as file:
        for count in counts:
            file.write(f"{count:02x}\n")
    with open(os.path.join(options.folder, "counters.txt"), "w") as file:
        for name, value in model.counters.items():
            file.write(f"{name} {value}\n")
        file.write(f"STREAM {len(stream)}\nOPERATIONS {len(counts)}\n")


if __name__ == "__main__":
    main()
