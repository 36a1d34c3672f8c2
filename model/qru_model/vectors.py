import argparse
import random
import sys

from . import arith

MODE_ROW = 0
MODE_COLUMN = 1
MODE_PROJECT = 2
MODE_CORRECT = 3

WIDE_MIN = -(1 << 17)
WIDE_MAX = (1 << 17) - 1

FULL_SCALE = (arith.PART_MIN, arith.PART_MIN)

DESCRIPTION = """\
Print random test vectors for the angle unit or the rotator, one vector a
line, as hexadecimal fields joined by underscores, so that $readmemh reads
a line as one number. An entry is 8 digits with I in the low 16 bits and Q
in the high 16 bits. The special cases come first, then random vectors
with parts spread over all magnitudes.

angle N SEED prints N lines of
  a_b_c_s_kept_saturated
  (8, 8, 4, 8, 8 and 1 digits; c is unsigned).

rotator N SEED prints N operations of
  mode_first_last_x_y_c_s_u0_u1_valid_outx_outy_saturated
  (1, 1, 1, 8, 8, 4, 8, 8, 8, 1, 9, 9 and 1 digits).
Modes are 0 row, 1 column, 2 project and 3 correct. The outputs outx and
outy are 18-bit parts, I in bits 17:0 and Q in bits 35:18, and saturated
is the number of clamped entries. A projection takes four lines, the first
with first = 1 and the last with last = 1, and only the last is valid, with
w in outx. In the correction s carries alpha, the outputs are alpha*conj(x)
and alpha*conj(y) rounded and limited to 18 bits, and nothing is counted.
Fields of a line that is not valid are zero.
"""


# FORMAT


def entry_hex(entry):
    return f"{arith.pack_entry(entry):08x}"


def wide_hex(entry):
    real, imag = entry
    return f"{((imag & 0x3FFFF) << 18) | (real & 0x3FFFF):09x}"


def wide(value):
    return max(WIDE_MIN, min(WIDE_MAX, value))


# RANDOM DATA


def random_part(rng):
    bits = rng.randint(0, 15)
    return rng.randint(-(1 << bits), (1 << bits) - 1)


def random_entry(rng):
    return random_part(rng), random_part(rng)


def random_angle(rng):
    found = arith.angle(random_entry(rng), random_entry(rng))
    return found.c, found.s


# ANGLE VECTORS


def angle_specials(rng):
    tiny = [(1, 0), (0, 1), (-1, 0), (0, -1), (1, -1)]
    pairs = [
        (random_entry(rng), arith.ZERO),
        (arith.ZERO, arith.ZERO),
        (FULL_SCALE, arith.ZERO),
        (arith.ZERO, random_entry(rng)),
        (arith.ZERO, FULL_SCALE),
        (arith.ZERO, (0, 1)),
        (FULL_SCALE, FULL_SCALE),
        (FULL_SCALE, (arith.PART_MAX, arith.PART_MAX)),
        ((arith.PART_MIN, 0), (0, arith.PART_MIN)),
        ((arith.PART_MAX, arith.PART_MAX), (arith.PART_MAX, arith.PART_MAX)),
        ((arith.ONE, 0), (arith.ONE, 0)),
        ((0, arith.ONE), (-arith.ONE, 0)),
    ]
    for first in tiny:
        for second in tiny[:3]:
            pairs.append((first, second))
    pairs.append(((1, 1), FULL_SCALE))
    pairs.append((FULL_SCALE, (1, 1)))
    return pairs


def angle_line(a, b):
    found = arith.angle(a, b)
    fields = [entry_hex(a), entry_hex(b), f"{found.c:04x}", entry_hex(found.s),
              entry_hex(found.kept), f"{int(found.saturated):x}"]
    return "_".join(fields)


def angle_vectors(count, seed):
    rng = random.Random(seed)
    pairs = angle_specials(rng)
    while len(pairs) < count:
        pairs.append((random_entry(rng), random_entry(rng)))
    return [angle_line(a, b) for a, b in pairs[:count]]


# ROTATOR VECTORS


def rotator_line(mode, first, last, x, y, c, s, u0, u1, valid, out_x, out_y, saturated):
    fields = [f"{mode:x}", f"{first:x}", f"{last:x}", entry_hex(x), entry_hex(y),
              f"{c:04x}", entry_hex(s), entry_hex(u0), entry_hex(u1), f"{valid:x}",
              wide_hex(out_x), wide_hex(out_y), f"{saturated:x}"]
    return "_".join(fields)


def rotate_lines(mode, c, s, x, y):
    if mode == MODE_ROW:
        out_x, out_y, saturated = arith.row(c, s, x, y)
    else:
        out_x, out_y, saturated = arith.column(c, s, x, y)
    return [rotator_line(mode, 0, 0, x, y, c, s, arith.ZERO, arith.ZERO, 1,
                         out_x, out_y, saturated)]


def project_lines(q_entries, u_entries):
    w, saturated = arith.project(q_entries, u_entries)
    lines = []
    for index in range(4):
        last = int(index == 3)
        x = q_entries[2 * index]
        y = q_entries[2 * index + 1]
        u0 = u_entries[2 * index]
        u1 = u_entries[2 * index + 1]
        out_x = w if last else arith.ZERO
        lines.append(rotator_line(MODE_PROJECT, int(index == 0), last, x, y, 0, arith.ZERO,
                                  u0, u1, last, out_x, arith.ZERO, int(saturated) * last))
    return lines


def correct_lines(alpha, x, y):
    out_x = tuple(wide(part) for part in arith.correction_product(alpha, x))
    out_y = tuple(wide(part) for part in arith.correction_product(alpha, y))
    return [rotator_line(MODE_CORRECT, 0, 0, x, y, 0, alpha, arith.ZERO, arith.ZERO, 1,
                         out_x, out_y, 0)]


def rotator_specials(rng):
    full = [FULL_SCALE] * 8
    unit = arith.angle(arith.ZERO, random_entry(rng))
    operations = []
    for mode in (MODE_ROW, MODE_COLUMN):
        operations.append(rotate_lines(mode, arith.ONE, arith.ZERO,
                                       random_entry(rng), random_entry(rng)))
        operations.append(rotate_lines(mode, unit.c, unit.s, random_entry(rng), random_entry(rng)))
        operations.append(rotate_lines(mode, arith.ONE, arith.ZERO, FULL_SCALE, FULL_SCALE))
        operations.append(rotate_lines(mode, 0, (0, arith.ONE), FULL_SCALE, FULL_SCALE))
        # Angles with c^2 + |s|^2 above 1 force clamping
        operations.append(rotate_lines(mode, 11585, (11585, 11585), FULL_SCALE,
                                       (arith.PART_MAX, arith.PART_MIN)))
        operations.append(rotate_lines(mode, arith.ONE, (arith.ONE, arith.ONE),
                                       (arith.PART_MAX, arith.PART_MAX), FULL_SCALE))
        operations.append(rotate_lines(mode, 1, (0, 1), (1, 0), (0, -1)))
    operations.append(project_lines(full, full))
    operations.append(project_lines([arith.ZERO] * 8, full))
    operations.append(project_lines([(arith.ONE, 0)] + [arith.ZERO] * 7,
                                    [random_entry(rng) for _ in range(8)]))
    operations.append(project_lines([(1, 1)] * 8, [(-1, 1)] * 8))
    operations.append(correct_lines(FULL_SCALE, FULL_SCALE, (arith.PART_MAX, arith.PART_MIN)))
    operations.append(correct_lines(random_entry(rng), arith.ZERO, (arith.ONE, 0)))
    operations.append(correct_lines((arith.PART_MAX, arith.PART_MAX), FULL_SCALE, (1, -1)))
    return operations


def random_operation(rng, mode):
    if mode in (MODE_ROW, MODE_COLUMN):
        c, s = random_angle(rng)
        return rotate_lines(mode, c, s, random_entry(rng), random_entry(rng))
    if mode == MODE_PROJECT:
        q_entries = [random_entry(rng) for _ in range(8)]
        u_entries = [random_entry(rng) for _ in range(8)]
        return project_lines(q_entries, u_entries)
    return correct_lines(random_entry(rng), random_entry(rng), random_entry(rng))


def rotator_vectors(count, seed):
    rng = random.Random(seed)
    operations = rotator_specials(rng)
    while len(operations) < count:
        operations.append(random_operation(rng, len(operations) % 4))
    return [line for operation in operations[:count] for line in operation]


# COMMAND LINE


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m qru_model.vectors", description=DESCRIPTION,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("unit", choices=["angle", "rotator"])
    parser.add_argument("count", type=int, help="number of vectors (rotator: operations)")
    parser.add_argument("seed", type=int)
    options = parser.parse_args(arguments)
    if options.unit == "angle":
        lines = angle_vectors(options.count, options.seed)
    else:
        lines = rotator_vectors(options.count, options.seed)
    sys.stdout.write("".join(line + "\n" for line in lines))


if __name__ == "__main__":
    main()
