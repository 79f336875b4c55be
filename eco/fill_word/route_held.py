# ----------------------------------------------------------------------
# route_held.py   routes changed nets with every other wire held
# ----------------------------------------------------------------------

import json
import os
import sys

import odb
from openroad import Design, Tech

lefs = os.environ["HELD_LEFS"].split()
def_in = os.environ["HELD_DEF"]
wires_out = os.environ["HELD_WIRES"]
top_layer = os.environ["HELD_TOP_LAYER"]
threads = os.environ["HELD_THREADS"]
drc_report = os.environ["HELD_DRC"]


def read_pin_lists(path):
    lists = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if fields:
                lists[fields[0]] = [tuple(pin.rsplit("/", 1)) for pin in fields[1:]]
    return lists


with open(os.environ["HELD_NETS"]) as listing:
    route_names = set(line.strip() for line in listing if line.strip())
taps = read_pin_lists(os.environ["HELD_TAPS"])
trims = read_pin_lists(os.environ["HELD_TRIMS"])

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(def_in)
block = design.getBlock()

decoder_ops = odb.dbWireDecoder

# ======================================================================
# Wire geometry
# ======================================================================

# The decoder gives no patch offsets to Python, so they are read from
# the four words of wire data that the patch opcode starts.
def rect_deltas(wire, decoder):
    start = decoder.getJunctionId()
    return [wire.getData(start + offset) for offset in range(4)]


def segment(layer, width, start, end):
    half = width // 2
    (x0, y0, e0), (x1, y1, e1) = start, end
    e0 = half if e0 is None else e0
    e1 = half if e1 is None else e1
    if y0 == y1:
        if x0 > x1:
            (x0, e0), (x1, e1) = (x1, e1), (x0, e0)
        return ("rect", layer, x0 - e0, y0 - half, x1 + e1, y0 + half)
    if x0 != x1:
        raise RuntimeError("diagonal wire segment")
    if y0 > y1:
        (y0, e0), (y1, e1) = (y1, e1), (y0, e0)
    return ("rect", layer, x0 - half, y0 - e0, x0 + half, y1 + e1)


# A routed wire as groups, one for each path, with the decoder's
# operations of the group and its shapes as the DEF reader builds them:
# a segment runs between two points of one path, half the layer width
# to each side, and extends past each end by the point's extension or
# by half the width. Segment shapes are marked as such.
def wire_groups(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    junctions = {}
    groups = []
    layer = None
    width = 0
    previous = None
    virtual = False
    while True:
        op = decoder.next()
        if op == decoder_ops.END_DECODE:
            break
        if op == decoder_ops.PATH:
            layer = decoder.getLayer()
            width = layer.getWidth()
            previous = None
            virtual = False
            groups.append({"ops": [["path", layer.getName(), decoder.getWireType()]], "shapes": []})
        elif op in (decoder_ops.JUNCTION, decoder_ops.SHORT, decoder_ops.VWIRE):
            kind = {decoder_ops.JUNCTION: "junction", decoder_ops.SHORT: "short",
                    decoder_ops.VWIRE: "virtual"}[op]
            layer = decoder.getLayer()
            width = layer.getWidth()
            x, y = junctions[decoder.getJunctionValue()]
            previous = (x, y, None)
            virtual = op == decoder_ops.VWIRE
            groups.append({"ops": [[kind, decoder.getJunctionValue(), layer.getName(),
                                    decoder.getWireType()]], "shapes": []})
        elif op in (decoder_ops.POINT, decoder_ops.POINT_EXT):
            if op == decoder_ops.POINT:
                x, y = decoder.getPoint()
                extension = None
                groups[-1]["ops"].append(["point", x, y, decoder.getJunctionId()])
            else:
                x, y, extension = decoder.getPoint_ext()
                groups[-1]["ops"].append(["point_ext", x, y, extension, decoder.getJunctionId()])
            if previous is not None and not virtual:
                groups[-1]["shapes"].append(("segment",) + segment(layer, width, previous,
                                                                   (x, y, extension))[1:])
            previous = (x, y, extension)
            junctions[decoder.getJunctionId()] = (x, y)
        elif op in (decoder_ops.VIA, decoder_ops.TECH_VIA):
            if op == decoder_ops.VIA:
                via = decoder.getVia()
                groups[-1]["ops"].append(["via", via.getName(), decoder.getJunctionId()])
            else:
                via = decoder.getTechVia()
                groups[-1]["ops"].append(["tech_via", via.getName(), decoder.getJunctionId()])
            x, y = previous[0], previous[1]
            groups[-1]["shapes"].append(("via", via, x, y))
            if via.getBottomLayer().getName() == layer.getName():
                layer = via.getTopLayer()
            else:
                layer = via.getBottomLayer()
            width = layer.getWidth()
            previous = (x, y, None)
            junctions[decoder.getJunctionId()] = (x, y)
        elif op == decoder_ops.RECT:
            left, bottom, right, top = rect_deltas(wire, decoder)
            groups[-1]["ops"].append(["rect", left, bottom, right, top])
            x, y = previous[0], previous[1]
            groups[-1]["shapes"].append(("rect", layer, x + left, y + bottom, x + right, y + top))
        elif op == decoder_ops.RULE:
            width = decoder.getRule().getWidth()
        elif op not in (decoder_ops.ITERM, decoder_ops.BTERM):
            sys.exit(f"route_held: unknown wire opcode {op} on {wire.getNet().getName()}")
    return groups


def shape_box(shape):
    if shape[0] == "via":
        box = shape[1].getBBox()
        return (box.xMin() + shape[2], box.yMin() + shape[3],
                box.xMax() + shape[2], box.yMax() + shape[3])
    return shape[2:]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def length(shape):
    left, bottom, right, top = shape[2:]
    return max(right - left, top - bottom)


# The landing pin stops short of both ends of its segment, so that the
# branch lands clear of the vias and bends that the segment meets.
def trimmed(shape, margin):
    left, bottom, right, top = shape[2:]
    if right - left > top - bottom:
        return (left + margin, bottom, right - margin, top)
    return (left, bottom + margin, right, top - margin)


def gap(point, shape):
    x, y = point
    left, bottom, right, top = shape[2:]
    return max(left - x, 0, x - right) + max(bottom - y, 0, y - top)


def pin_centre(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def find_iterm(instance, terminal):
    inst = block.findInst(instance)
    iterm = inst.findITerm(terminal) if inst is not None else None
    if iterm is None:
        sys.exit(f"route_held: no pin {instance}/{terminal}")
    return iterm


# A held net keeps its shapes as special wires of the same net, so that
# the router can neither move nor reroute them.
def hold_net(net, groups, left_out=()):
    special = odb.dbSWire_create(net, "ROUTED")
    for shape in [shape for group in groups for shape in group["shapes"]]:
        if id(shape) in left_out:
            continue
        if shape[0] == "via":
            odb.dbSBox_create(special, shape[1], shape[2], shape[3], "NONE")
        else:
            odb.dbSBox_create(special, shape[1], *shape[2:], "NONE")
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    net.setSpecial()


# ======================================================================
# Nets that keep their wires
# ======================================================================

# A net that gains loads keeps every shape. Its new loads move to a net
# of their own that ends on a pin drawn over the nearest of its Metal2
# and Metal3 segments, and that segment leaves the held shapes, so that
# the landing is not taken for a short. A net that also lost a pin first
# drops its Metal1 and Metal2 paths and their vias over that pin, which
# the pin's new net needs for access, and keeps the rest of the stack.
# The change session adds the branch to the kept wire.
trim = block.getDbUnitsPerMicron()
clearance = trim // 2
access_layers = ("Metal1", "Metal2")
branches = {}
kept_wires = {}
for name, pins in sorted(taps.items()):
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit(f"route_held: net {name} that gains loads has no wire")
    groups = wire_groups(net.getWire())

    dropped = 0
    lost = []
    for instance, terminal in trims.get(name, []):
        for layer, box in find_iterm(instance, terminal).getGeometries():
            lost.append((box.xMin() - clearance, box.yMin() - clearance,
                         box.xMax() + clearance, box.yMax() + clearance))
    for group in groups:
        for shape in group["shapes"]:
            layer = shape[1].getBottomLayer() if shape[0] == "via" else shape[1]
            if layer.getName() in access_layers and any(overlaps(box, shape_box(shape)) for box in lost):
                group["dropped"] = True
        dropped += group.get("dropped", False)
    if trims.get(name) and dropped == 0:
        sys.exit(f"route_held: no path of {name} touches its lost pin")
    kept = [group for group in groups if not group.get("dropped")]
    if name in trims:
        kept_wires[name] = [op for group in kept for op in group["ops"]]

    loads = []
    for instance, terminal in pins:
        iterm = find_iterm(instance, terminal)
        if iterm.getNet() is None or iterm.getNet().getName() != name:
            sys.exit(f"route_held: {instance}/{terminal} is not a load of {name}")
        loads.append(iterm)
    middle = (sum(pin_centre(iterm)[0] for iterm in loads) // len(loads),
              sum(pin_centre(iterm)[1] for iterm in loads) // len(loads))
    candidates = [shape for group in kept for shape in group["shapes"]
                  if shape[0] == "segment" and shape[1].getName() in ("Metal2", "Metal3")]
    if not candidates:
        sys.exit(f"route_held: net {name} has no Metal2 or Metal3 segment to tap")
    long_enough = [shape for shape in candidates if length(shape) >= 3 * trim]
    if long_enough:
        tap = min(long_enough, key=lambda shape: (gap(middle, shape), shape[1].getName()))
        landing = trimmed(tap, trim)
    else:
        tap = max(candidates, key=length)
        landing = tap[2:]
    hold_net(net, kept, left_out={id(tap)})

    branch = odb.dbNet_create(block, f"{name}_branch")
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(branch)
    terminal = odb.dbBTerm_create(branch, f"{name}_tap")
    terminal.setIoType("INPUT")
    terminal.setSigType("SIGNAL")
    pin = odb.dbBPin_create(terminal)
    odb.dbBox_create(pin, tap[1], *landing)
    pin.setPlacementStatus("FIRM")
    branches[branch.getName()] = name
    route_names.add(branch.getName())
    print(f"route_held: {name} tapped on {tap[1].getName()} at {tap[2:]}, "
          f"{dropped} paths dropped")

# ======================================================================
# Held nets
# ======================================================================

held = 0
for net in block.getNets():
    if net.getName() in route_names or net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    hold_net(net, wire_groups(net.getWire()) if net.getWire() is not None else [])
    held += 1
missing = route_names - set(net.getName() for net in block.getNets())
if missing:
    sys.exit(f"route_held: nets to route not in the design: {sorted(missing)[:5]}")
print(f"route_held: {held} nets held, {len(route_names)} to route up to {top_layer}")

# ======================================================================
# Global and detailed route of the changed nets
# ======================================================================

design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal Metal2-{top_layer}")
design.evalTclString("global_route -verbose")
design.evalTclString(
    f"detailed_route -output_drc {drc_report} "
    f"-droute_end_iter 24 -verbose 1")
violations = int(design.evalTclString("drt::detailed_route_num_drvs"))

# ======================================================================
# Routed wires
# ======================================================================

# Each wire is written as the decoder reads it, so that the change
# session can encode the same paths on the base database.
wires = {}
branch_wires = {}
for name in sorted(route_names):
    wire = block.findNet(name).getWire()
    ops = [op for group in wire_groups(wire) for op in group["ops"]] if wire is not None else []
    if name in branches:
        base = branches[name]
        branch_wires[base] = {"kept": kept_wires.get(base, []), "trimmed": int(base in kept_wires),
                              "branch": ops}
    else:
        wires[name] = ops

with open(wires_out, "w") as handle:
    json.dump({"top_layer": top_layer, "violations": violations, "wires": wires,
               "branches": branch_wires}, handle)
print(f"route_held: {violations} violations after detailed route")
