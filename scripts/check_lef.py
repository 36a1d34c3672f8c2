import argparse
import os
from collections import Counter, defaultdict

import odb_session

try:
    import odb
    from openroad import Design, Tech

    import layout_shapes
except ImportError:
    odb = None

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LISTED = 20
BIN = 10000
NEAR = 2000
AREA_TOLERANCE = 0.001

parser = argparse.ArgumentParser(description="The block's LEF abstract against its final layout.")
parser.add_argument("--lef", default=os.path.join(ROOT, "build/flow/views/qru.lef"))
parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/6_final.odb"))
parser.add_argument("--reserved", default=os.path.join(ROOT, "build/flow/reports/reserved_tracks.txt"),
                    help="reserved Metal4 tracks as written by the flow's rules stage")
parser.add_argument("--clearance", type=float, default=0.24,
                    help="um beside a reserved track's wire that must be free of obstruction")
parser.add_argument("--short-clearance", type=float, default=0.21,
                    help="um beside the wire that must be free of an obstruction with a short run along it")
parser.add_argument("--short-run", type=float, default=1.0,
                    help="um of run along the track under which the short clearance applies")
parser.add_argument("--wide-width", type=float, default=0.39,
                    help="um of width up to which an obstruction is held to the short clearance at any run")
parser.add_argument("--report", default=os.path.join(ROOT, "build/flow/views/check_lef.txt"))
parser.add_argument("--timeout", type=int, default=1800, help="seconds for the openroad session")
arguments = parser.parse_args()

# SUPERVISOR
if odb is None:
    odb_session.supervise(__file__, "lef", arguments, [f"abstract: {arguments.lef}", f"layout: {arguments.odb}", ""])

lines = [f"abstract: {arguments.lef}", f"layout: {arguments.odb}"]
verdicts = []


def finish(text=None):
    if text is not None:
        verdicts.append(("inputs", False, text))
    passed = bool(verdicts) and all(passed for _, passed, _ in verdicts)
    parts = "; ".join(f"{name} {'PASS' if passed else 'FAIL'} ({text})" for name, passed, text in verdicts)
    odb_session.conclude("lef", arguments.report, lines, passed, parts)


def section(name, passed, text):
    verdicts.append((name, passed, text))
    lines.append(odb_session.verdict(name, passed, text))


def um(value):
    return value / scale


def box_text(box):
    return f"({um(box[0]):.3f} {um(box[1]):.3f}) ({um(box[2]):.3f} {um(box[3]):.3f})"


# LEF READER
# Only the statements that OpenROAD's abstract and the views script write
# are known. Any other line stops the check.
class LefError(Exception):
    pass


def read_lef(path):
    macro = {"pins": {}, "obstructions": defaultdict(list), "size": None, "foreign": None, "class": None,
             "units": None, "name": None}
    context = ["library"]
    pin = None
    layer = None
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            where = context[-1]
            key = words[0]
            if where == "library" and key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if where == "library" and key == "UNITS":
                context.append("units")
            elif where == "units" and key == "DATABASE":
                macro["units"] = float(words[2])
            elif where == "units" and line == "END UNITS":
                context.pop()
            elif where == "library" and key == "MACRO":
                if macro["name"] is not None:
                    raise LefError(f"line {number}: a second MACRO {words[1]}")
                macro["name"] = words[1]
                context.append("macro")
            elif where == "library" and line == "END LIBRARY":
                context.pop()
            elif where == "macro" and key == "FOREIGN":
                macro["foreign"] = (words[1], float(words[2]), float(words[3]))
            elif where == "macro" and key == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif where == "macro" and key == "SIZE" and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif where == "macro" and key in ("ORIGIN", "SYMMETRY"):
                macro[key.lower()] = words[1:]
            elif where == "macro" and key == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": [], "gate": 0.0, "diffusion": 0.0}
                if pin["name"] in macro["pins"]:
                    raise LefError(f"line {number}: pin {pin['name']} given twice")
                macro["pins"][pin["name"]] = pin
                context.append("pin")
            elif where == "pin" and key in ("DIRECTION", "USE", "SHAPE"):
                pin[key.lower()] = words[1]
            elif where == "pin" and key in ("ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
                continue
            elif where == "pin" and key == "ANTENNAGATEAREA":
                pin["gate"] += float(words[1])
            elif where == "pin" and key == "ANTENNADIFFAREA":
                pin["diffusion"] += float(words[1])
            elif where == "pin" and key == "PORT":
                context.append("port")
            elif where == "pin" and key == "END":
                if words[1:] != [pin["name"]]:
                    raise LefError(f"line {number}: {line} closes pin {pin['name']}")
                context.pop()
            elif where in ("port", "obstruction") and key == "LAYER":
                layer = words[1]
            elif where in ("port", "obstruction") and key == "RECT":
                if layer is None or len(words) != 5:
                    raise LefError(f"line {number}: {line}")
                box = tuple(round(float(value) * scale) for value in words[1:])
                if where == "port":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obstructions"][layer].append(box)
            elif where == "port" and line == "END":
                context.pop()
                layer = None
            elif where == "macro" and line == "OBS":
                context.append("obstruction")
            elif where == "obstruction" and line == "END":
                context.pop()
                layer = None
            elif where == "macro" and key == "END":
                if words[1:] != [macro["name"]]:
                    raise LefError(f"line {number}: {line} closes macro {macro['name']}")
                context.pop()
            else:
                raise LefError(f"line {number} not understood: {line}")
    if context:
        raise LefError(f"the file ends inside {context[-1]}")
    if macro["name"] is None:
        raise LefError("no MACRO")
    return macro


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def subtract(box, cut):
    if not overlaps(box, cut):
        return [box]
    pieces = []
    if box[0] < cut[0]:
        pieces.append((box[0], box[1], cut[0], box[3]))
    if cut[2] < box[2]:
        pieces.append((cut[2], box[1], box[2], box[3]))
    low_x, high_x = max(box[0], cut[0]), min(box[2], cut[2])
    if box[1] < cut[1]:
        pieces.append((low_x, box[1], high_x, cut[1]))
    if cut[3] < box[3]:
        pieces.append((low_x, cut[3], high_x, box[3]))
    return pieces


class Cover:
    def __init__(self, boxes):
        self.bins = defaultdict(list)
        for box in boxes:
            for index in range(box[0] // BIN, box[2] // BIN + 1):
                self.bins[index].append(box)

    def uncovered(self, box):
        candidates = {cover for index in range(box[0] // BIN, box[2] // BIN + 1) for cover in self.bins.get(index, ())}
        if any(cover[0] <= box[0] and cover[1] <= box[1] and box[2] <= cover[2] and box[3] <= cover[3] for cover in candidates):
            return []
        pieces = [box]
        for cover in candidates:
            pieces = [piece for part in pieces for piece in subtract(part, cover)]
            if not pieces:
                break
        return pieces


# SIZE
def check_size():
    lines.append("")
    lines.append("SIZE")
    die = block.getDieArea()
    width, height = die.dx() / scale, die.dy() / scale
    lines.append(f"layout die: {box_text((die.xMin(), die.yMin(), die.xMax(), die.yMax()))}, {width:.3f} x {height:.3f} um")
    lines.append(f"abstract: macro {lef['name']}, class {lef['class']}, size {lef['size']}, foreign {lef['foreign']}")
    problems = []
    if lef["name"] != block.getName():
        problems.append(f"macro {lef['name']} for block {block.getName()}")
    if lef["class"] != "BLOCK":
        problems.append(f"class {lef['class']}")
    if lef["size"] is None or any(abs(value - expected) > 0.5 / scale for value, expected in zip(lef["size"], (width, height))):
        problems.append(f"size {lef['size']} against {width:.3f} x {height:.3f}")
    if lef["foreign"] is None or lef["foreign"][1:] != (die.xMin() / scale, die.yMin() / scale):
        problems.append(f"foreign origin {lef['foreign']} against the die's corner")
    section("size", not problems, "; ".join(problems) or f"{width:.3f} x {height:.3f} um")


# PINS
def check_pins(net_shapes):
    lines.append("")
    lines.append("PINS")
    problems = []
    notes = []
    names = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        names.add(name)
        pin = lef["pins"].get(name)
        if pin is None:
            problems.append(f"{name}: no pin in the abstract")
            continue
        signal = bterm.getSigType() not in ("POWER", "GROUND")
        use = "SIGNAL" if bterm.getSigType() == "CLOCK" else bterm.getSigType()
        if pin["direction"] != bterm.getIoType() or pin["use"] not in (use, bterm.getSigType()):
            problems.append(f"{name}: {pin['direction']} {pin['use']} against {bterm.getIoType()} {bterm.getSigType()}")
        shapes = Counter((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                         for bpin in bterm.getBPins() for box in bpin.getBoxes())
        if Counter(pin["shapes"]) != shapes:
            moved = sorted(Counter(pin["shapes"]) - shapes)[:2]
            layout = sorted(shapes - Counter(pin["shapes"]))[:2]
            problems.append(f"{name}: abstract {[(layer, box_text(box)) for layer, box in moved]} "
                            f"against layout {[(layer, box_text(box)) for layer, box in layout]}")
        net = bterm.getNet()
        if net is None:
            problems.append(f"{name}: no net in the layout")
            continue
        if not signal:
            continue
        routed = net_shapes.get(net.getName(), [])
        if routed:
            for layer, box in pin["shapes"]:
                if not any(other == layer and touches(box, shape) for other, shape in routed):
                    problems.append(f"{name}: pin shape {layer} {box_text(box)} touches no wire of net {net.getName()}")
        elif net.getITerms():
            problems.append(f"{name}: net {net.getName()} has cells but no routing")
        else:
            notes.append(name)
        gate = 0.0
        diffusion = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            diffusion += sum(area for area, _ in mterm.getDiffArea())
            if mterm.hasDefaultAntennaModel():
                gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        for kind, expected in (("gate", gate), ("diffusion", diffusion)):
            if abs(pin[kind] - expected) > AREA_TOLERANCE:
                problems.append(f"{name}: antenna {kind} area {pin[kind]:.4f} against {expected:.4f} um2 in the layout")
        if bterm.getIoType() == "INPUT" and net.getITerms() and pin["gate"] <= 0:
            problems.append(f"{name}: input without gate area")
        if bterm.getIoType() == "OUTPUT" and pin["diffusion"] <= 0:
            problems.append(f"{name}: output without diffusion area")
    extra = sorted(set(lef["pins"]) - names)
    problems.extend(f"{name}: pin of the abstract without a port in the layout" for name in extra)
    layers = Counter(layer for pin in lef["pins"].values() for layer, _ in pin["shapes"])
    lines.append(f"layout ports: {len(names)}, abstract pins: {len(lef['pins'])}, pin shapes by layer: {dict(layers)}")
    lines.append(f"inputs read by no cell (no routing, no antenna figure): {len(notes)} {notes[:4]}")
    lines.append(f"problems: {len(problems)}")
    lines.extend(f"  {problem}" for problem in problems[:LISTED])
    section("pins", not problems and bool(names), f"{len(problems)} problems on {len(names)} ports")


# RESERVED TRACKS
def check_tracks(closest):
    lines.append("")
    lines.append("RESERVED METAL4 TRACKS")
    metal4 = tech_db.findLayer("Metal4")
    # The kit's Metal4 spacing is its minimum (--short-clearance) unless the
    # obstruction is wider than --wide-width and runs --short-run or more
    # along the wire (--clearance). A track's own wire is taken as narrow.
    half = metal4.getWidth() // 2 + round(arguments.clearance * scale)
    short_half = metal4.getWidth() // 2 + round(arguments.short_clearance * scale)
    short_run = round(arguments.short_run * scale)
    wide_width = round(arguments.wide_width * scale)
    obstructions = Cover(lef["obstructions"].get("Metal4", []))
    blocked = []
    short = 0
    for x, low, high in spans:
        strip = (x - half, low, x + half, high)
        for index in range(strip[0] // BIN, strip[2] // BIN + 1):
            for box in obstructions.bins.get(index, ()):
                if not overlaps(strip, box):
                    continue
                run = min(box[3], high) - max(box[1], low)
                width = min(box[2] - box[0], box[3] - box[1])
                narrow = run < short_run or width <= wide_width
                if narrow and not overlaps((x - short_half, low, x + short_half, high), box):
                    short += 1
                    continue
                blocked.append(f"x {um(x):.3f} from {um(low):.3f} to {um(high):.3f}: obstruction {box_text(box)}")
    blocked = sorted(set(blocked))
    lines.append(f"{len(spans)} spans from {arguments.reserved}, each kept free {um(half):.3f} um either side of its centre, "
                 f"{um(short_half):.3f} um beside an obstruction that runs under {arguments.short_run:g} um along it "
                 f"or is {arguments.wide_width:g} um wide or less")
    lines.append(f"obstructions within {um(half):.3f} um held to {um(short_half):.3f} um for their short run or width: {short}")
    lines.append(f"Metal4 obstruction rectangles: {len(lef['obstructions'].get('Metal4', []))}")
    if closest is not None:
        lines.append(f"closest Metal4 shape of the block to a reserved track's centre: {um(closest):.3f} um")
    lines.append(f"spans with obstruction: {len(blocked)}")
    lines.extend(f"  {entry}" for entry in blocked[:LISTED])
    section("tracks", not blocked and bool(spans), f"{len(blocked)} of {len(spans)} reserved spans obstructed")


# COVER
def check_cover(shapes_by_layer):
    lines.append("")
    lines.append("COVER")
    uncovered = defaultdict(list)
    counts = Counter()
    covers = {}
    for layer in shapes_by_layer:
        boxes = list(lef["obstructions"].get(layer, []))
        boxes += [box for pin in lef["pins"].values() for other, box in pin["shapes"] if other == layer]
        covers[layer] = Cover(boxes)
    for layer, entries in shapes_by_layer.items():
        for owner, box in entries:
            counts[layer] += 1
            if covers[layer].uncovered(box):
                uncovered[layer].append(f"{owner} {layer} {box_text(box)}")
    for layer in sorted(counts, key=lambda name: tech_db.findLayer(name).getRoutingLevel()):
        lines.append(f"{layer}: {counts[layer]} shapes, {len(lef['obstructions'].get(layer, []))} obstruction rectangles, "
                     f"{len(uncovered[layer])} not covered")
        lines.extend(f"  {entry}" for entry in uncovered[layer][:LISTED])
    missing = sum(len(entries) for entries in uncovered.values())
    section("cover", missing == 0 and bool(counts), f"{missing} of {sum(counts.values())} block shapes outside the obstructions")


# LAYOUT SHAPES
def collect_shapes():
    shapes_by_layer = defaultdict(list)
    net_shapes = {}
    port_nets = {bterm.getNet().getName() for bterm in block.getBTerms() if bterm.getNet() is not None}
    centres = sorted(spans)
    closest = None

    def keep(layer, owner, box):
        nonlocal closest
        if layer is None or layer.getType() != "ROUTING":
            return
        shapes_by_layer[layer.getName()].append((owner, box))
        if layer.getName() == "Metal4":
            for x, low, high in centres[bisect_left(centres, box[0] - NEAR):]:
                if x > box[2] + NEAR:
                    break
                if box[1] < high and low < box[3]:
                    distance = 0 if box[0] <= x <= box[2] else min(abs(box[0] - x), abs(box[2] - x))
                    closest = distance if closest is None else min(closest, distance)

    for net in block.getNets():
        if net.getWire() is not None:
            routed = layout_shapes.wire_shapes(net.getWire())
            for layer, box in routed:
                keep(layer, net.getName(), box)
            if net.getName() in port_nets:
                net_shapes[net.getName()] = [(layer.getName(), box) for layer, box in routed if layer.getType() == "ROUTING"]
        for layer, box in layout_shapes.special_shapes(net):
            keep(layer, net.getName(), box)
    for layer, box, owner in layout_shapes.instance_shapes(block):
        keep(layer, owner, box)
    return shapes_by_layer, net_shapes, closest


def bisect_left(items, x):
    low, high = 0, len(items)
    while low < high:
        middle = (low + high) // 2
        if items[middle][0] < x:
            low = middle + 1
        else:
            high = middle
    return low


# INPUTS
for path in (arguments.lef, arguments.odb, arguments.reserved):
    if not os.path.isfile(path):
        finish(f"{path} is missing")
tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
if block is None:
    finish(f"{arguments.odb} holds no design")
tech_db = design.getDb().getTech()
scale = float(block.getDbUnitsPerMicron())
try:
    lef = read_lef(arguments.lef)
except (LefError, ValueError, IndexError, TypeError) as error:
    finish(f"the abstract could not be read, {error}")
if lef["units"] != scale:
    finish(f"the abstract's database unit {lef['units']} differs from the layout's {scale}")
spans = []
try:
    with open(arguments.reserved) as file:
        for row in file:
            if row.strip() and not row.startswith("#"):
                spans.append(tuple(round(float(value) * scale) for value in row.split()))
except ValueError as error:
    finish(f"reserved tracks unreadable, {error}")
spans.sort()

# SECTIONS
# Each section fails on its own, also when it cannot run.
try:
    shapes_by_layer, net_shapes, closest = collect_shapes()
except Exception as error:
    finish(f"the layout's shapes could not be read, {type(error).__name__}: {error}")
for name, check in (("size", check_size), ("pins", lambda: check_pins(net_shapes)),
                    ("tracks", lambda: check_tracks(closest)), ("cover", lambda: check_cover(shapes_by_layer))):
    try:
        check()
    except Exception as error:
        section(name, False, f"could not run, {type(error).__name__}: {error}")
finish()
