import argparse
import os
import re
import subprocess
import sys

import odb_session

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VIEWS = os.path.join(ROOT, "build/flow/views")
LISTED = 20

parser = argparse.ArgumentParser(description="A Liberty view of the block against the block's own timing at its corner.")
parser.add_argument("--corner", required=True, choices=("slow", "fast", "typ"))
parser.add_argument("--liberty", help="default: build/flow/views/qru_CORNER.lib")
parser.add_argument("--netlist", default=os.path.join(VIEWS, "qru.v"))
parser.add_argument("--spef", help="default: build/flow/views/qru_CORNER.spef")
parser.add_argument("--sdc", default=os.path.join(VIEWS, "qru_func.sdc"))
parser.add_argument("--top", default="qru")
parser.add_argument("--clock-port", default="clk")
parser.add_argument("--tolerance", type=float, default=0.01, help="ns between a Liberty figure and the block's own")
parser.add_argument("--load", type=float, default=0.010, help="pF on each output, at which clock-to-output is compared")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--report", help="default: build/flow/views/check_liberty_CORNER.txt")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for the openroad session")
arguments = parser.parse_args()
arguments.liberty = arguments.liberty or os.path.join(VIEWS, f"qru_{arguments.corner}.lib")
arguments.spef = arguments.spef or os.path.join(VIEWS, f"qru_{arguments.corner}.spef")
arguments.report = arguments.report or os.path.join(VIEWS, f"check_liberty_{arguments.corner}.txt")
check = f"liberty_{arguments.corner}"
lines = [f"liberty: {arguments.liberty}", f"netlist: {arguments.netlist}", f"parasitics: {arguments.spef}",
         f"constraints: {arguments.sdc}",
         f"tolerance: {arguments.tolerance} ns on every setup, hold and clock-to-output figure",
         f"clock-to-output compared at {arguments.load} pF on each output, added to the pin's own capacitance"]


def finish(passed, text):
    line = odb_session.verdict(check, passed, text)
    lines.extend(["", line])
    odb_session.write_report(arguments.report, lines)
    print(line)
    sys.exit(0 if passed else 1)


# LIBERTY READER
# Anything that is not a group, a simple attribute or a complex attribute
# stops the check.
class LibertyError(Exception):
    pass


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]]+|[(){}:;,]', re.S)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise LibertyError(f"line {line}: cannot read {text[position:position + 30]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            yield word, line
        line += word.count("\n")
        position = match.end()


def read_liberty(path):
    with open(path) as file:
        stream = list(tokens(file.read()))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError("the file ends early")
        word, line = stream[index]
        if expected is not None and word != expected:
            raise LibertyError(f"line {line}: {word!r} where {expected!r} belongs")
        index += 1
        return word

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    def group_body(kind, values):
        attributes = {}
        children = []
        while stream[index][0] != "}":
            name = take()
            if stream[index][0] == ":":
                take(":")
                value = take()
                if index < len(stream) and stream[index][0] == ";":
                    take(";")
                attributes[name] = unquote(value)
                continue
            take("(")
            inner = []
            while stream[index][0] != ")":
                word = take()
                if word != ",":
                    inner.append(unquote(word))
            take(")")
            if stream[index][0] == "{":
                take("{")
                children.append(group_body(name, inner))
                take("}")
            else:
                take(";")
                attributes.setdefault(name, []).append(inner)
        return kind, values, attributes, children

    kind = take()
    take("(")
    name = unquote(take())
    take(")")
    take("{")
    library = group_body(kind, [name])
    take("}")
    if index != len(stream):
        raise LibertyError(f"line {stream[index][1]}: text after the library")
    return library


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


def table(group):
    _, _, attributes, _ = group
    values = [number for row in attributes["values"][0] for number in numbers(row)]
    axis = numbers(attributes["index_1"][0][0]) if "index_1" in attributes else []
    return axis, values


def lookup(axis, values, x):
    if not axis:
        return values[0]
    if len(axis) != len(values):
        raise LibertyError(f"a table of {len(values)} values on an axis of {len(axis)}")
    right = next((index for index, point in enumerate(axis) if point >= x), len(axis) - 1)
    right = max(right, 1)
    left = right - 1
    slope = (values[right] - values[left]) / (axis[right] - axis[left])
    return values[left] + slope * (x - axis[left])


def liberty_figures(library):
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != [arguments.top]:
        raise LibertyError(f"expected one cell {arguments.top}, found {[cell[1] for cell in cells]}")
    pins = {}
    figures = {}
    others = []

    def visit(group):
        for child in group[3]:
            if child[0] == "bus":
                visit(child)
            elif child[0] == "pin":
                pins[child[1][0]] = child[2]
                for arc in child[3]:
                    if arc[0] == "timing":
                        read_arc(child[1][0], child[2], arc)
            elif child[0] != "pg_pin":
                raise LibertyError(f"unexpected group {child[0]} in cell {arguments.top}")

    def read_arc(port, pin, arc):
        _, _, attributes, children = arc
        kind = attributes.get("timing_type", "combinational")
        related = attributes.get("related_pin")
        edge = {"setup_rising": "rise", "hold_rising": "rise", "rising_edge": "rise",
                "setup_falling": "fall", "hold_falling": "fall", "falling_edge": "fall"}.get(kind)
        if edge is None or related != arguments.clock_port:
            others.append(f"{port} {kind} from {related}")
            return
        for child in children:
            name = child[0]
            if kind.startswith(("setup", "hold")) and name in ("rise_constraint", "fall_constraint"):
                axis, values = table(child)
                figures[(kind.split("_")[0], port, name.split("_")[0], edge)] = lookup(axis, values, 0.0)
            elif name in ("cell_rise", "cell_fall"):
                axis, values = table(child)
                load = float(pin.get("capacitance", 0.0)) + arguments.load
                figures[("latest", port, name.split("_")[1], edge)] = lookup(axis, values, load)

    visit(cells[0])
    return pins, figures, others


# INPUTS
for path in (arguments.liberty, arguments.netlist, arguments.spef, arguments.sdc):
    if not os.path.isfile(path):
        finish(False, f"could not run, {path} is missing")
try:
    library = read_liberty(arguments.liberty)
    pins, modelled, others = liberty_figures(library)
except (LibertyError, ValueError, IndexError, KeyError) as error:
    finish(False, f"could not run, the Liberty could not be read: {error}")
lines.append(f"Liberty cell {arguments.top}: {len(pins)} pins, {len(modelled)} setup, hold and clock-to-output figures")
lines.append(f"other arcs, not judged: {len(others)} {others[:4]}")

# BLOCK TIMING
result = os.path.splitext(os.path.abspath(arguments.report))[0] + ".tsv"
log = os.path.splitext(os.path.abspath(arguments.report))[0] + ".log"
if os.path.exists(result):
    os.remove(result)
environment = dict(os.environ, LIBERTY_CORNER=arguments.corner, LIBERTY_NETLIST=os.path.abspath(arguments.netlist),
                   LIBERTY_SPEF=os.path.abspath(arguments.spef), LIBERTY_SDC=os.path.abspath(arguments.sdc),
                   LIBERTY_TOP=arguments.top, LIBERTY_CLOCK_PORT=arguments.clock_port,
                   LIBERTY_LOAD=str(arguments.load), LIBERTY_THREADS=str(arguments.threads), LIBERTY_RESULT=result,
                   FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"), PDK_ROOT=os.environ.get("PDK_ROOT", "/opt/pdk"),
                   TMPDIR=os.environ.get("TMPDIR", "/tmp"))
command = ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts/check_liberty.tcl")]
os.makedirs(os.path.dirname(log), exist_ok=True)
try:
    with open(log, "w") as output:
        run = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    finish(False, f"could not run, openroad timed out after {arguments.timeout} s")
except OSError as error:
    finish(False, f"could not run, openroad could not start: {error}")
with open(log) as output:
    errors = [line.strip() for line in output if line.startswith(("[ERROR", "Error"))]
if run.returncode != 0 or errors or not os.path.isfile(result):
    finish(False, f"could not run, openroad ended with code {run.returncode} {errors[:2]} (see {log})")
block = {}
detail = {}
with open(result) as file:
    rows = [row.rstrip("\n") for row in file]
if not rows or rows[-1] != "done":
    finish(False, f"could not run, the timing table {result} is incomplete")
lines.append(f"block timing: {rows[0]}")
earliest = {}
ports = {}
for row in rows[1:-1]:
    fields = row.split("\t")
    if len(fields) != 6:
        finish(False, f"could not run, unreadable row in {result}: {row}")
    kind, port, transition, edge, figure, through = fields
    if kind == "port":
        ports[port] = transition
        continue
    if kind == "earliest":
        earliest[(port, transition)] = float(figure)
        continue
    block[(kind, port, transition, edge)] = float(figure)
    detail[(kind, port, transition, edge)] = through

# COMPARISON
problems = []
for name in sorted(set(ports) | set(pins)):
    if name not in pins:
        problems.append(f"{name}: port of the netlist without a pin in the Liberty")
    elif name not in ports:
        problems.append(f"{name}: pin of the Liberty without a port in the netlist")
    elif pins[name].get("direction") != ports[name]:
        problems.append(f"{name}: {pins[name].get('direction')} in the Liberty, {ports[name]} in the netlist")
port_problems = len(problems)
worst = (0.0, None)
table_lines = []
for key in sorted(set(block) | set(modelled), key=lambda key: (key[1], key[0], key[2], key[3])):
    kind, port, transition, edge = key
    if key not in modelled:
        problems.append(f"{port} {kind} {transition} at clk {edge}: block {block[key]:.4f} ns, no arc in the Liberty")
        continue
    if key not in block:
        problems.append(f"{port} {kind} {transition} at clk {edge}: Liberty {modelled[key]:.4f} ns, no such timing in the block")
        continue
    difference = modelled[key] - block[key]
    if abs(difference) > abs(worst[0]):
        worst = (difference, key)
    if abs(difference) > arguments.tolerance:
        problems.append(f"{port} {kind} {transition} at clk {edge}: Liberty {modelled[key]:.4f} ns, "
                        f"block {block[key]:.4f} ns ({detail[key]}), off by {difference:+.4f}")
    extra = ""
    if kind == "latest" and (port, transition) in earliest:
        extra = f"  earliest {earliest[(port, transition)]:.4f}"
    table_lines.append(f"  {port:<16} {kind:<7} {transition:<4} {edge:<4} {modelled[key]:9.4f} {block[key]:9.4f} "
                       f"{difference:+8.4f}{extra}")
timed = {key[1] for key in block}
untimed = sorted(name for name, attributes in pins.items() if name not in timed and name != arguments.clock_port)
lines.append(f"netlist ports: {len(ports)}, Liberty pins: {len(pins)}")
lines.append(f"ports with timing in the block: {len(timed)}; without (constant or unread in this mode): {len(untimed)} "
             f"{untimed[:6]}")
lines.append("")
lines.append("FIGURES")
lines.append("In ns from the clk edge at the port, by the port's transition. Clock-to-output is the latest")
lines.append("path's, as the Liberty gives it; the earliest path's follows for information.")
lines.append(f"  {'port':<16} {'figure':<7} {'data':<4} {'clk':<4} {'Liberty':>9} {'block':>9} {'off':>8}")
lines.extend(table_lines)
lines.append("")
lines.append(f"problems: {len(problems)}")
lines.extend(f"  {problem}" for problem in problems[:LISTED])
if not block:
    finish(False, "the block has no port timing")
port_text = "no figure" if worst[1] is None else f"{worst[0]:+.4f} ns at {worst[1][1]} {worst[1][0]}"
finish(not problems, f"{len(problems) - port_problems} of {len(set(block) | set(modelled))} figures off by more than "
       f"{arguments.tolerance} ns or missing, {port_problems} ports unmatched; largest difference {port_text}")
