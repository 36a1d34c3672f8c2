import odb

OPCODE_MASK = 0x1F
OPCODE_RECT = 14


def via_boxes(via, x, y):
    return [(box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())) for box in via.getBoxes()]


# Every shape of a routed wire as (layer, box), a via giving one per layer.
# The path iterator leaves out the router's patches, so these are decoded
# from the wire's own opcodes, whose offsets count from the decoder's point.
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                bounds = via.getBBox()
                shapes.extend(via_boxes(via, shape.xMin() - bounds.xMin(), shape.yMin() - bounds.yMin()))
            else:
                shapes.append((shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    patches = [index for index in range(wire.length()) if wire.getOpcode(index) & OPCODE_MASK == OPCODE_RECT]
    if patches:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation == odb.dbWireDecoder.RECT:
                index = patches.pop(0)
                x, y = decoder.getPoint()
                low_x, low_y, high_x, high_y = (wire.getData(index + offset) for offset in range(4))
                shapes.append((decoder.getLayer(), (x + low_x, y + low_y, x + high_x, y + high_y)))
            operation = decoder.next()
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                shapes.extend(via_boxes(via, x, y))
            else:
                shapes.append((box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def transformed(inst, box):
    transform = inst.getTransform()
    low = odb.Point(box.xMin(), box.yMin())
    high = odb.Point(box.xMax(), box.yMax())
    transform.apply(low)
    transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))


def instance_shapes(block):
    geometry = {}
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        if master.getName() not in geometry:
            boxes = [box for term in master.getMTerms() for pin in term.getMPins() for box in pin.getGeometry()]
            boxes += list(master.getObstructions())
            geometry[master.getName()] = [box for box in boxes if box.getTechLayer() is not None and not box.isVia()]
        for box in geometry[master.getName()]:
            yield box.getTechLayer(), transformed(inst, box), inst.getName()
