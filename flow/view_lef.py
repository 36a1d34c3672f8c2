import bisect
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
top = os.environ["TOP"]
target = os.path.join(build, "views", f"{top}.lef")
reserved = os.path.join(os.environ["REPORTS"], "reserved_tracks.txt")
clearance = float(os.environ["LEF_TRACK_CLEARANCE"])

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(build, "6_final.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


# ABSTRACT
# OpenROAD's obstructions are replaced below.
abstract = target + ".abstract"
design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {{{abstract}}}")
with open(abstract) as file:
    text = file.read()
os.remove(abstract)


# ANTENNA FIGURES
def metal_areas(net):
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer()
            area = (shape.xMax() - shape.xMin()) * (shape.yMax() - shape.yMin()) / dbu ** 2
            areas[layer] = areas.get(layer, 0.0) + area
    return areas


def antenna_lines(bterm):
    net = bterm.getNet()
    pin_layer = next(box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes())
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        diffusion += sum(area for area, _ in mterm.getDiffArea())
        if mterm.hasDefaultAntennaModel():
            gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
    lines = []
    for layer, area in sorted(metal_areas(net).items(), key=lambda entry: entry[0].getRoutingLevel()):
        lines.append(f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer.getName()} ;")
    if diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {pin_layer} ;")
    if gate > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {pin_layer} ;")
    return lines


def with_antenna(match):
    bterm = block.findBTerm(match.group(2))
    return match.group(1) + "".join(line + "\n" for line in antenna_lines(bterm))


text, signals = re.subn(r"(  PIN (\S+)\n    DIRECTION \w+ ;\n    USE (?:SIGNAL|CLOCK) ;\n)", with_antenna, text)


# RESERVED METAL4 TRACKS
# Each reserved track is cut out of the Metal4 obstruction over its span,
# one wire wide plus the clearance on each side. The clearance is the kit's
# spacing to a shape wider than 0.39 um, which each strip of obstruction
# between two tracks is, so that a chip wire on the track is legal.
metal4 = design.getDb().getTech().findLayer("Metal4")
half = metal4.getWidth() // 2 + round(clearance * dbu)
strips = []
with open(reserved) as file:
    for row in file:
        if row.strip() and not row.startswith("#"):
            x, low, high = (round(float(value) * dbu) for value in row.split())
            strips.append((x - half, x + half, low, high))
strips.sort()


# Block Metal4 inside a cut: each shape that reaches into a strip is
# obstructed on its own, so the chip's router sees all block metal. Run
# full-8b had two, a via pad of delaynet_79_core_clk 0.335 um from a
# track's centre. The router keeps such shapes the kit's minimum spacing
# of 0.21 um from the track's wire, which holds for a run under 1 um
# beside it; the LEF check holds each obstruction to the spacing of its
# run.
sys.path.insert(0, os.path.join(os.environ["ROOT"], "scripts"))
import layout_shapes  # noqa: E402


def metal4_shapes():
    for net in block.getNets():
        shapes = layout_shapes.special_shapes(net)
        if net.getWire() is not None:
            shapes += layout_shapes.wire_shapes(net.getWire())
        for layer, box in shapes:
            if layer is not None and layer.getName() == "Metal4":
                yield box
    for layer, box, _ in layout_shapes.instance_shapes(block):
        if layer.getName() == "Metal4":
            yield box


def shapes_in_strips():
    lefts = [strip[0] for strip in strips]
    found = set()
    for box in metal4_shapes():
        index = max(0, bisect.bisect_right(lefts, box[0]) - 1)
        while index > 0 and strips[index - 1][1] > box[0]:
            index -= 1
        for left, right, low, high in strips[index:]:
            if left >= box[2]:
                break
            if box[0] < right and left < box[2] and box[1] < high and low < box[3]:
                found.add(box)
    return sorted(found)


inside = shapes_in_strips()


def metal4_rects():
    cuts = sorted({die.yMin(), die.yMax()} | {strip[2] for strip in strips} | {strip[3] for strip in strips})
    open_rects = {}
    rects = []
    for bottom, top_edge in zip(cuts, cuts[1:]):
        across = [(left, right) for left, right, low, high in strips if low <= bottom and high >= top_edge]
        edges = [die.xMin()] + [edge for span in across for edge in span] + [die.xMax()]
        spans = [(left, right) for left, right in zip(edges[::2], edges[1::2]) if right > left]
        still_open = {}
        for span in spans:
            still_open[span] = open_rects.pop(span, bottom)
        for (left, right), start in open_rects.items():
            rects.append((left, start, right, bottom))
        open_rects = still_open
    for (left, right), start in open_rects.items():
        rects.append((left, start, right, die.yMax()))
    return sorted(rects)


# OBSTRUCTIONS
occupied = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
layers = re.findall(r"LAYER (\S+) ;", occupied.group(1))
whole = f"{um(die.xMin())} {um(die.yMin())} {um(die.xMax())} {um(die.yMax())}"
lines = ["  OBS"]
for layer in layers:
    lines.append(f"    LAYER {layer} ;")
    if layer == "Metal4":
        lines.extend(f"      RECT {um(a)} {um(b)} {um(c)} {um(d)} ;" for a, b, c, d in metal4_rects() + inside)
    else:
        lines.append(f"      RECT {whole} ;")
lines.append("  END")
text = text[:occupied.start()] + "\n" + "\n".join(lines) + "\n" + text[occupied.end():]

with open(target, "w") as file:
    file.write(text)
print(f"{signals} signal pins, obstructions on {' '.join(layers)}, "
      f"{len(strips)} reserved Metal4 spans kept free, {len(inside)} block Metal4 shapes beside them obstructed alone")
