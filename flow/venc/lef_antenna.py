# ----------------------------------------------------------------------
# lef_antenna.py   antenna figures on the signal pins of the abstract
# ----------------------------------------------------------------------

import os
import re
import sys

import odb

SUPPLY_TYPES = ("POWER", "GROUND")

# Wire opcodes of the database encoding, which the Python binding of
# dbWireDecoder cannot return for a patch rectangle
OPCODE_MASK = 0x1F
OPCODE_RECT = 14


class CannotMeasure(Exception):
    pass


# ======================================================================
# Areas
# ======================================================================

def union_area(boxes):
    """Area covered by a set of (xl, yl, xh, yh) boxes, overlaps once."""
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low >= top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def cell_gate_area(mterm):
    if mterm.hasOxide2AntennaModel():
        raise CannotMeasure(f"{mterm.getMaster().getName()}/{mterm.getName()} has an OXIDE2 model")
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((area for area, layer in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


def cell_diffusion_area(mterm):
    return max((area for area, layer in mterm.getDiffArea()), default=0.0)


# ======================================================================
# Wire shapes of a net
# ======================================================================

def via_boxes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def wire_boxes(wire):
    """Every metal and cut box of a routed wire, as (layer, box)."""
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                yield from via_boxes(via, path_shape.point.x(), path_shape.point.y())
            else:
                rect = shape.getBox()
                yield shape.getTechLayer(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    # The path iterator skips the patch rectangles of the router. Each
    # is four offsets from the last point, on the layer of the path.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    patch_layers = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.RECT:
            patch_layers.append(decoder.getLayer())
    patch_starts = [index for index in range(wire.length())
                    if wire.getOpcode(index) & OPCODE_MASK == OPCODE_RECT]
    if len(patch_starts) != len(patch_layers):
        raise CannotMeasure(f"{wire.getNet().getName()} decodes {len(patch_layers)} patches "
                            f"but encodes {len(patch_starts)}")
    for index, layer in zip(patch_starts, patch_layers):
        x, y = wire.getCoord(index)
        left, bottom, right, top = (wire.getData(index + offset) for offset in range(4))
        yield layer, (x + left, y + bottom, x + right, y + top)


# ======================================================================
# Figures of one signal pin
# ======================================================================

def pin_figures(bterm):
    """Gate, diffusion, metal and cut areas (um2) that a block pin reaches."""
    net = bterm.getNet()
    if net is None:
        raise CannotMeasure(f"{bterm.getName()} has no net")
    block = net.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Cell pins on the net
    gate = 0.0
    diffusion = 0.0
    boxes = {}
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        gate_area = cell_gate_area(mterm)
        diffusion_area = cell_diffusion_area(mterm)
        if gate_area == 0 and diffusion_area == 0:
            raise CannotMeasure(f"{bterm.getName()} reaches {iterm.getInst().getName()}/{mterm.getName()} "
                                f"({mterm.getMaster().getName()}), which has no gate or diffusion area")
        gate += gate_area
        diffusion += diffusion_area
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                boxes.setdefault(layer, []).append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    # Routed and special wire. The pin shape itself is left out, because
    # it is in the abstract and the parent counts it with its own wire.
    wire = net.getWire()
    if wire is None:
        raise CannotMeasure(f"{bterm.getName()} has no routed wire")
    for layer, box in wire_boxes(wire):
        boxes.setdefault(layer, []).append(box)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                raise CannotMeasure(f"{bterm.getName()} has a special via")
            boxes.setdefault(box.getTechLayer(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    metal = {}
    cut = {}
    for layer, layer_boxes in boxes.items():
        area = union_area(layer_boxes) / (dbu * dbu)
        if layer.getType() == "ROUTING":
            metal[layer.getName()] = area
        elif layer.getType() == "CUT":
            cut[layer.getName()] = area
        else:
            raise CannotMeasure(f"{bterm.getName()} has a shape on {layer.getName()} ({layer.getType()})")
    return {"gate": gate, "diffusion": diffusion, "metal": metal, "cut": cut}


def block_figures(block):
    """Figures of every signal pin of the block, by pin name."""
    tech = block.getDb().getTech()
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING" and layer.getWrongWayWidth() != layer.getWidth():
            raise CannotMeasure(f"{layer.getName()} has a wrong-way width, which the path iterator ignores")
    figures = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in SUPPLY_TYPES:
            figures[bterm.getName()] = pin_figures(bterm)
    return figures


# ======================================================================
# Abstract with the figures
# ======================================================================

def layer_order(tech):
    return {layer.getName(): index for index, layer in enumerate(tech.getLayers())}


def number(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def antenna_lines(figures, order, indent):
    """Statements in the order of the PIN syntax of the LEF reference."""
    lines = []
    for name in sorted(figures["metal"], key=order.get):
        lines.append(f"{indent}ANTENNAPARTIALMETALAREA {number(figures['metal'][name])} LAYER {name} ;")
    for name in sorted(figures["cut"], key=order.get):
        lines.append(f"{indent}ANTENNAPARTIALCUTAREA {number(figures['cut'][name])} LAYER {name} ;")
    if figures["diffusion"] > 0:
        lines.append(f"{indent}ANTENNADIFFAREA {number(figures['diffusion'])} ;")
    if figures["gate"] > 0:
        lines.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
        lines.append(f"{indent}ANTENNAGATEAREA {number(figures['gate'])} ;")
    return lines


def add_figures(text, figures, order):
    """The abstract with statements before the END of each signal PIN."""
    if re.search(r"^\s*ANTENNA", text, re.MULTILINE):
        raise CannotMeasure("the abstract already holds antenna statements")
    lines = text.splitlines(keepends=True)
    output = []
    pin = None
    written = set()
    for line in lines:
        start = re.match(r"^(\s*)PIN\s+(\S+)\s*$", line)
        end = pin and re.match(rf"^(\s*)END\s+{re.escape(pin)}\s*$", line)
        if start:
            pin = start.group(2)
            indent = start.group(1) + "  "
        elif end:
            if pin in figures:
                newline = "\r\n" if line.endswith("\r\n") else "\n"
                output.extend(statement + newline for statement in antenna_lines(figures[pin], order, indent))
                written.add(pin)
            pin = None
        output.append(line)
    missing = sorted(set(figures) - written)
    if missing:
        raise CannotMeasure(f"the abstract has no PIN for {len(missing)} signal pins: {' '.join(missing[:10])}")
    return "".join(output)


# ======================================================================
# Session
# ======================================================================

def main():
    database_path = os.environ["DATABASE"]
    lef_in = os.environ["LEF_IN"]
    lef_out = os.environ["LEF_OUT"]
    for path in (database_path, lef_in):
        if not os.path.isfile(path):
            print(f"lef_antenna: {path} is missing", file=sys.stderr)
            sys.exit(1)

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()

    with open(lef_in, newline="") as channel:
        text = channel.read()
    try:
        figures = block_figures(block)
        text = add_figures(text, figures, layer_order(database.getTech()))
    except CannotMeasure as fault:
        print(f"lef_antenna: {fault}", file=sys.stderr)
        sys.exit(1)
    with open(lef_out, "w", newline="") as channel:
        channel.write(text)

    counts = {
        "gate": sum(1 for item in figures.values() if item["gate"] > 0),
        "diffusion": sum(1 for item in figures.values() if item["diffusion"] > 0),
        "metal": sum(len(item["metal"]) for item in figures.values()),
        "cut": sum(len(item["cut"]) for item in figures.values()),
    }
    print(f"lef_antenna: {lef_out}, {len(figures)} signal pins, gate area on {counts['gate']}, "
          f"diffusion area on {counts['diffusion']}, {counts['metal']} metal and {counts['cut']} cut layer figures")


if __name__ == "__main__":
    main()
