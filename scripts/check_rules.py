import argparse
import bisect
import fnmatch
import os

import odb_session

try:
    import odb
    from openroad import Design, Tech
    from layout_shapes import special_shapes, transformed, wire_shapes
except ImportError:
    odb = None

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
SRAM_LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
CELL_LIBERTY = os.path.join(PLATFORM, "lib/sg13g2_stdcell_slow_1p08V_125C.lib")
FILL_PATTERNS = ("sg13g2_fill_*", "sg13g2_decap_*")
TRUNK_LAYERS = ("Metal4", "Metal5")
LISTED = 20
PADDING = os.path.join(ROOT, "flow/padding.tcl")

parser = argparse.ArgumentParser(description="The three manufacturability reports on the final layout.")
parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/6_final.odb"))
parser.add_argument("--reserved", default=os.path.join(ROOT, "build/flow/reports/reserved_tracks.txt"),
                    help="reserved Metal4 tracks as written by the flow's rules stage")
parser.add_argument("--padded", default=os.path.join(ROOT, "build/flow/reports/padded_masters.txt"),
                    help="the flow's list of padded masters, compared with the query")
parser.add_argument("--clock-port", default="clk")
parser.add_argument("--window", type=float, default=2.0, help="pin access window in um around each pin of a trunk net")
parser.add_argument("--report", default=os.path.join(ROOT, "build/checks/rules.txt"))
parser.add_argument("--placed", action="store_true", help="placed database: no routing and the routing obstructions are expected")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for the openroad session")
arguments = parser.parse_args()

# SUPERVISOR
if odb is None:
    odb_session.supervise(__file__, "rules", arguments, [f"database: {arguments.odb}", ""])

lines = [f"database: {arguments.odb}", f"mode: {'placed, routing not required' if arguments.placed else 'final'}"]
verdicts = []


def finish(text=None):
    if text is not None:
        verdicts.append(("inputs", False, text))
    passed = bool(verdicts) and all(passed for _, passed, _ in verdicts)
    parts = "; ".join(f"{name} {'PASS' if passed else 'FAIL'} ({text})" for name, passed, text in verdicts)
    odb_session.conclude("rules", arguments.report, lines, passed, parts)


def section(name, passed, text):
    verdicts.append((name, passed, text))
    lines.append(odb_session.verdict(name, passed, text))


def um(value):
    return value / scale


def box_text(box):
    return f"({um(box[0]):.3f} {um(box[1]):.3f}) ({um(box[2]):.3f} {um(box[3]):.3f})"


def is_fill(master):
    return any(fnmatch.fnmatch(master.getName(), pattern) for pattern in FILL_PATTERNS)


# CLOCK TRUNK
# A trunk net is a net of the clock network whose every load is the input of
# a buffer or an inverter or the clock input of a clock gate. Nets with a
# register or SRAM clock pin among their loads are leaf nets, free to use any
# layer. Off Metal4 and Metal5 a trunk shape is pin access only when it lies
# inside the window around one of the net's pins.
def check_trunk():
    lines.append("")
    lines.append("CLOCK TRUNK LAYERS")
    lines.append(f"trunk net: a clock net from port {arguments.clock_port} whose every load is a buffer, an inverter "
                 "or a clock gate's clock pin (none is a register or SRAM clock pin)")
    lines.append(f"allowed: {' and '.join(TRUNK_LAYERS)}; elsewhere only within {arguments.window} um of one of the net's pins")

    def load_kind(term):
        master = term.getInst().getMaster()
        if master.getName() in gates:
            return "tree" if term.getMTerm().getSigType() == "CLOCK" else "other"
        if master.isBlock() or design.isSequential(master):
            return "register"
        if design.isBuffer(master) or design.isInverter(master):
            return "tree"
        return "other"

    port = block.findBTerm(arguments.clock_port)
    if port is None or port.getNet() is None:
        section("trunk", False, f"no clock port {arguments.clock_port} with a net")
        return
    trunk = []
    leaves = 0
    others = []
    seen = set()
    pending = [port.getNet()]
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        loads = [term for term in net.getITerms() if term.isInputSignal()]
        kinds = [load_kind(term) for term in loads]
        if "register" in kinds:
            leaves += 1
        elif loads and all(kind == "tree" for kind in kinds):
            trunk.append(net)
        else:
            others.append(net.getName())
        for term, kind in zip(loads, kinds):
            if kind != "tree":
                continue
            for output in term.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())

    window = round(arguments.window * scale)
    routed_nets = sum(1 for net in block.getNets() if net.getWire() is not None)
    unrouted = [net.getName() for net in trunk if net.getWire() is None]
    violations = []
    access = 0
    checked = 0
    for net in trunk:
        if net.getWire() is None:
            continue
        pins = [term.getBBox() for term in net.getITerms()]
        pins += [box for term in net.getBTerms() for pin in term.getBPins() for box in pin.getBoxes()]
        areas = [(pin.xMin() - window, pin.yMin() - window, pin.xMax() + window, pin.yMax() + window) for pin in pins]
        for layer, box in wire_shapes(net.getWire()):
            if layer.getType() != "ROUTING":
                continue
            checked += 1
            if layer.getName() in TRUNK_LAYERS:
                continue
            if any(area[0] <= box[0] and area[1] <= box[1] and box[2] <= area[2] and box[3] <= area[3] for area in areas):
                access += 1
                continue
            violations.append(f"{net.getName()} {layer.getName()} {box_text(box)}")
    lines.append(f"clock network: {len(seen)} nets, {len(trunk)} trunk, {leaves} leaf, {len(others)} other {others[:3]}")
    lines.append(f"routed nets in the database: {routed_nets}; trunk nets without wires: {len(unrouted)} {unrouted[:3]}")
    lines.append(f"trunk shapes on routing layers: {checked}, of which {access} pin access and {len(violations)} violations")
    lines.extend(f"  {violation}" for violation in violations[:LISTED])
    layers = "/".join(TRUNK_LAYERS)
    if arguments.placed:
        section("trunk", not violations, f"{len(violations)} shapes off {layers}, "
                f"{len(trunk) - len(unrouted)} of {len(trunk)} trunk nets routed, placed database")
    elif not routed_nets:
        section("trunk", False, "no routing in the database")
    elif not trunk:
        section("trunk", False, "no trunk net, so no clock tree")
    elif unrouted:
        section("trunk", False, f"no routing on {len(unrouted)} of {len(trunk)} trunk nets")
    else:
        section("trunk", not violations, f"{len(violations)} shapes off {layers} on {len(trunk)} trunk nets, "
                f"{access} pin access shapes")


# RESERVED TRACKS
# Each reserved track is a line one minimum Metal4 width wide over its free
# span. Any Metal4 shape that touches or crosses it counts.
def check_tracks():
    lines.append("")
    lines.append("RESERVED METAL4 TRACKS")
    spans = {}
    try:
        with open(arguments.reserved) as file:
            for row in file:
                if row.strip() and not row.startswith("#"):
                    x, low, high = (round(float(value) * scale) for value in row.split())
                    spans.setdefault(x, []).append((low, high))
    except (OSError, ValueError) as error:
        section("tracks", False, f"reserved tracks unreadable, {error}")
        return
    if not spans:
        section("tracks", False, f"no reserved track in {arguments.reserved}")
        return
    metal4 = db.getTech().findLayer("Metal4")
    half = metal4.getMinWidth() // 2
    positions = sorted(spans)
    lines.append(f"{len(positions)} tracks in {sum(len(value) for value in spans.values())} spans from "
                 f"{arguments.reserved}, line width {um(2 * half):.3f} um")
    found = {}
    shapes = {}

    def test(kind, owner, layer, box):
        if layer != metal4:
            return
        shapes[kind] = shapes.get(kind, 0) + 1
        first = bisect.bisect_left(positions, box[0] - half)
        for index in range(first, len(positions)):
            x = positions[index]
            if x - half > box[2]:
                break
            if any(box[1] <= high and box[3] >= low for low, high in spans[x]):
                found.setdefault(kind, []).append(f"{owner} {box_text(box)} on x {um(x):.3f}")

    for net in block.getNets():
        if net.getWire() is not None:
            for layer, box in wire_shapes(net.getWire()):
                test("signal wires", net.getName(), layer, box)
        for layer, box in special_shapes(net):
            test("special wires", net.getName(), layer, box)
    geometry = {}
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        if master.getName() not in geometry:
            pins = [box for term in master.getMTerms() for pin in term.getMPins() for box in pin.getGeometry()
                    if box.getTechLayer() == metal4]
            blocked = [box for box in master.getObstructions() if box.getTechLayer() == metal4]
            geometry[master.getName()] = (pins, blocked)
        pins, blocked = geometry[master.getName()]
        for box in pins:
            test("instance pins", inst.getName(), metal4, transformed(inst, box))
        for box in blocked:
            test("instance obstructions", inst.getName(), metal4, transformed(inst, box))
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                test("block pins", term.getName(), box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for fill in block.getFills():
        rect = fill.getRect()
        test("metal fill", "fill", fill.getTechLayer(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        test("routing obstructions", "obstruction", box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    kinds = ("signal wires", "special wires", "instance pins", "instance obstructions", "block pins", "metal fill")
    for kind in (*kinds, "routing obstructions"):
        lines.append(f"{kind}: {shapes.get(kind, 0)} Metal4 shapes, {len(found.get(kind, []))} on a reserved track")
        lines.extend(f"  {entry}" for entry in found.get(kind, [])[:LISTED])
    shapes_on = sum(len(found.get(kind, [])) for kind in kinds)
    obstructions_on = len(found.get("routing obstructions", []))
    if arguments.placed:
        lines.append("the routing obstructions stay on the tracks until the final database, so they pass here")
    section("tracks", shapes_on == 0 and (arguments.placed or obstructions_on == 0),
            f"{shapes_on} shapes and {obstructions_on} routing obstructions on {len(positions)} tracks")


# PADDING
# A padded cell needs one free site on each side in its row. Fill and decap
# cells count as free. Neighbours are looked for along the whole row line,
# across the row's ends, so a cell at a row's end next to an SRAM halo or the
# core boundary passes when no cell stands within a site beyond it.
def check_padding():
    lines.append("")
    lines.append("PADDING")
    if os.path.isfile(arguments.padded):
        with open(arguments.padded) as file:
            listed = {row.split()[0] for row in file if row.strip()}
        agreement = "the same as" if listed == set(padded) else f"differs from ({sorted(set(padded) ^ listed)})"
        lines.append(f"padded masters by Liberty query: {len(padded)}, {agreement} {arguments.padded}")
    else:
        lines.append(f"padded masters by Liberty query: {len(padded)} ({arguments.padded} absent)")
    lines.append("  " + " ".join(sorted(padded)))
    rows = {}
    site = None
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), [box.yMax(), [], []])[2].append((box.xMin(), box.xMax()))
        site = row.getSite().getWidth() if site is None else min(site, row.getSite().getWidth())
    if not rows:
        section("padding", False, "the database has no rows")
        return
    heights = sorted(rows)
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_fill(master):
            continue
        if not inst.isPlaced():
            if master.getName() in padded:
                unplaced.append(inst.getName())
            continue
        box = inst.getBBox()
        first = bisect.bisect_left(heights, box.yMin())
        for y in heights[max(first - 1, 0):]:
            if y >= box.yMax():
                break
            if rows[y][0] > box.yMin():
                rows[y][1].append((box.xMin(), box.xMax(), inst))
    cells = 0
    short = []
    ends = 0
    for y in heights:
        _, members, segments = rows[y]
        edges = {edge for segment in segments for edge in segment}
        members.sort(key=lambda member: member[0])
        reach = [None]
        for member in members:
            reach.append(member[1] if reach[-1] is None else max(reach[-1], member[1]))
        start = [None]
        for member in reversed(members):
            start.append(member[0] if start[-1] is None else min(start[-1], member[0]))
        start.reverse()
        for index, (left, right, inst) in enumerate(members):
            if inst.getMaster().getName() not in padded:
                continue
            cells += 1
            before = reach[index]
            after = start[index + 1]
            gaps = (None if before is None else (left - before) // site, None if after is None else (after - right) // site)
            if left in edges or right in edges:
                ends += 1
            if any(gap is not None and gap < 1 for gap in gaps):
                sides = ", ".join(f"{'no cell' if gap is None else gap} {side}" for gap, side in zip(gaps, ("left", "right")))
                short.append(f"{inst.getName()} ({inst.getMaster().getName()}) at {um(left):.3f} {um(y):.3f}: "
                             f"free sites {sides}")
    lines.append(f"padded instances: {cells} placed in rows, {len(unplaced)} unplaced {unplaced[:3]}")
    lines.append(f"padded instances at a row's end: {ends}, judged by the cells beyond the end")
    lines.append(f"without a free site on a side: {len(short)}")
    lines.extend(f"  {entry}" for entry in short[:LISTED])
    section("padding", not short and not unplaced and cells > 0,
            f"{len(short)} of {cells} padded cells short of a free site, {len(unplaced)} unplaced")


# INPUTS
if not os.path.isfile(arguments.odb):
    finish(f"{arguments.odb} is missing")
tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
if block is None:
    finish(f"{arguments.odb} holds no design")
db = design.getDb()
scale = float(block.getDbUnitsPerMicron())
design.evalTclString(f"read_liberty {{{CELL_LIBERTY}}}")
for name in sorted({inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()}):
    design.evalTclString(f"read_liberty {{{os.path.join(SRAM_LIBERTY, name + '_slow_1p08V_125C.lib')}}}")
# The flow's padding script finds the flops, clock gates and cells with five
# or more signal pins by their Liberty arcs, and pads them in this session.
design.evalTclString(f"source {{{PADDING}}}")
entries = design.evalTclString('join [lmap {name reason} $padded_masters {string cat $name | $reason}] "\\n"')
padded = dict(entry.split("|", 1) for entry in entries.splitlines() if "|" in entry)
gates = {name for name, reason in padded.items() if reason == "clock gate"}
if not padded:
    finish("the Liberty query found no padded master")

# SECTIONS
# Each section fails on its own, also when it cannot run.
for name, check in (("trunk", check_trunk), ("tracks", check_tracks), ("padding", check_padding)):
    try:
        check()
    except Exception as error:
        section(name, False, f"could not run, {type(error).__name__}: {error}")
finish()
