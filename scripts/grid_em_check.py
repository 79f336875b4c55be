#!/usr/bin/env python3
# ----------------------------------------------------------------------
# grid_em_check.py   electromigration of the power grid against the LEF
# ----------------------------------------------------------------------

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

# ======================================================================
# Settings
# ======================================================================

SHAPES_SCRIPT = Path(__file__).with_name("grid_shapes.tcl")
TOOL_SECONDS = 1800
BIN_UM = 20.0
VIA_REACH_UM = 3.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CannotJudge(Exception):
    pass


# ======================================================================
# Technology LEF
# ======================================================================

NAMED_BLOCKS = ("VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE")
PLAIN_BLOCKS = ("PROPERTYDEFINITIONS", "UNITS", "SPACING", "ARRAY", "BEGINEXT")


def layer_statements(text):
    """Yield (layer name, statement words) for every statement inside a
    top-level LAYER block, and skip every other block."""
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', re.sub(r"#[^\n]*", " ", text))
    index = 0

    def skip_to_end(name):
        nonlocal index
        while index + 1 < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
            index += 1
        index += 2

    # The kit's LEF writes some keywords in mixed case (Via)
    while index < len(tokens):
        token = tokens[index].upper()
        if token == "LAYER" and index + 1 < len(tokens):
            name = tokens[index + 1]
            index += 2
            yield name, []
            words = []
            while index < len(tokens) and not (tokens[index] == "END" and words == []
                                                and index + 1 < len(tokens) and tokens[index + 1] == name):
                if tokens[index] == ";":
                    yield name, words
                    words = []
                else:
                    words.append(tokens[index])
                index += 1
            index += 2
        elif token in NAMED_BLOCKS and index + 1 < len(tokens):
            index += 1
            skip_to_end(tokens[index])
        elif token in PLAIN_BLOCKS:
            skip_to_end(token)
        elif token == "END":
            index += 2
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1


def numbers(words, where):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise CannotJudge(f"unparsed numbers in {where}: {' '.join(words)}")


def read_lef(path):
    """Each layer's type and its DC limit: one value, or a table of
    (width or cut area, value) pairs."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotJudge(f"cannot read the LEF: {error}")
    layers = {}
    table_key = None
    for name, words in layer_statements(text):
        if not words:
            layers.setdefault(name, {"name": name, "type": None, "limit": None})
            table_key = None
            continue
        layer = layers[name]
        where = f"layer {name}"
        if words[0] == "TYPE" and len(words) > 1:
            layer["type"] = words[1]
        elif words[0] == "DCCURRENTDENSITY":
            if len(words) < 3 or words[1] != "AVERAGE":
                raise CannotJudge(f"unparsed DCCURRENTDENSITY in {where}: {' '.join(words)}")
            if words[2] in ("WIDTH", "CUTAREA"):
                table_key = numbers(words[3:], where)
                layer["limit"] = {"by": words[2].lower(), "keys": table_key}
            else:
                layer["limit"] = numbers(words[2:3], where)[0]
                table_key = None
        elif words[0] == "TABLEENTRIES" and table_key is not None:
            values = numbers(words[1:], where)
            if len(values) != len(table_key):
                raise CannotJudge(f"{where}: {len(table_key)} table keys and {len(values)} entries")
            layer["limit"]["values"] = values
            table_key = None
        else:
            table_key = None
    for layer in layers.values():
        limit = layer["limit"]
        if isinstance(limit, dict) and "values" not in limit:
            raise CannotJudge(f"layer {layer['name']}: DC limit table without TABLEENTRIES")
    return layers


def limit_for(layer, key):
    """The LEF limit at a width (um) or cut area (um2), interpolated
    linearly inside a table and held at its ends."""
    limit = layer["limit"]
    if not isinstance(limit, dict):
        return limit
    pairs = sorted(zip(limit["keys"], limit["values"]))
    if key <= pairs[0][0]:
        return pairs[0][1]
    for (low_key, low_value), (high_key, high_value) in zip(pairs, pairs[1:]):
        if key <= high_key:
            return low_value + (high_value - low_value) * (key - low_key) / (high_key - low_key)
    return pairs[-1][1]


# ======================================================================
# Grid geometry
# ======================================================================

def dump_shapes(database, nets, folder):
    output = Path(folder) / "grid_shapes.tsv"
    environment = dict(os.environ, DATABASE=database, NETS=" ".join(nets), OUTPUT=str(output))
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(SHAPES_SCRIPT)]
    try:
        done = subprocess.run(command, env=environment, capture_output=True, text=True,
                              timeout=TOOL_SECONDS)
    except FileNotFoundError:
        raise CannotJudge("openroad is not on the PATH")
    except subprocess.TimeoutExpired:
        raise CannotJudge(f"the shape dump took over {TOOL_SECONDS} s")
    errors = [line for line in done.stdout.splitlines() if line.startswith(("ERROR", "[ERROR"))]
    if done.returncode or errors or "DONE" not in done.stdout.split():
        raise CannotJudge("the shape dump failed: " + (errors[0] if errors else f"exit {done.returncode}"))
    return output


class Shapes:
    def __init__(self, path):
        self.units = None
        self.cut_above = {}
        self.metal = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.cell_pins = defaultdict(lambda: defaultdict(list))
        self.counts = {}
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise CannotJudge(f"cannot read the grid shapes: {error}")
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            try:
                kind = fields[0]
                if kind == "units":
                    self.units = int(fields[1])
                elif kind == "cut":
                    self.cut_above[fields[1]] = (fields[2], fields[3])
                elif not self.units:
                    raise CannotJudge(f"{path}: shapes before the database units")
                elif kind in ("wire", "enclosure", "pin"):
                    box = tuple(int(value) for value in fields[3:7])
                    self.add(self.metal[fields[1], fields[2]], box, box)
                elif kind == "cellpin":
                    box = tuple(int(value) for value in fields[2:6])
                    self.add(self.cell_pins[fields[1]], box, box)
                elif kind == "via":
                    box = tuple(int(value) for value in fields[5:9])
                    via = {"cuts": int(fields[3]), "area": int(fields[4]), "box": box, "current": 0.0}
                    self.add(self.vias[fields[1], fields[2]], box, via)
                elif kind == "count":
                    self.counts[fields[1]] = [int(value) for value in fields[2:6]]
                else:
                    raise ValueError
            except (IndexError, ValueError):
                raise CannotJudge(f"{path}:{number}: unparsed line '{line}'")
        if not self.units:
            raise CannotJudge(f"{path} gives no database units")

    def add(self, bins, box, item):
        size = BIN_UM * self.units
        for column in range(int(box[0] // size), int(box[2] // size) + 1):
            for row in range(int(box[1] // size), int(box[3] // size) + 1):
                bins[column, row].append(item)

    def near(self, bins, point):
        size = BIN_UM * self.units
        return bins.get((int(point[0] // size), int(point[1] // size)), [])


def inside(point, box, slack=1):
    return (box[0] - slack <= point[0] <= box[2] + slack and
            box[1] - slack <= point[1] <= box[3] + slack)


# ======================================================================
# Segments
# ======================================================================

def check(lef_path, current_paths, shapes):
    layers = read_lef(lef_path)
    units = shapes.units
    worst = {}
    over = []
    unmatched = []
    terminals = []
    rows_read = 0
    used_layers = set()
    via_rows = defaultdict(list)
    for path in current_paths:
        net = Path(path).name.split(".")[0]
        if net not in shapes.counts:
            raise CannotJudge(f"no grid shapes of net {net}")
        try:
            stream = open(path, newline="")
        except OSError as error:
            raise CannotJudge(f"cannot read {path}: {error}")
        with stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header is None or [field.strip() for field in header] != HEADER:
                raise CannotJudge(f"{path}: unexpected header {header}")
            for number, row in enumerate(reader, 2):
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = row
                    point0 = (round(float(x0) * units), round(float(y0) * units))
                    point1 = (round(float(x1) * units), round(float(y1) * units))
                    milliamps = abs(float(amperes)) * 1e3
                except ValueError:
                    raise CannotJudge(f"{path}:{number}: unparsed line '{','.join(row)}'")
                rows_read += 1
                where = f"{net} {layer0} ({x0}, {y0})"
                if layer0 == layer1:
                    if layer0 not in layers or layers[layer0]["limit"] is None:
                        raise CannotJudge(f"the LEF gives no DC limit for {layer0}")
                    used_layers.add(layer0)
                    width = wire_width(shapes, net, layer0, point0, point1)
                    if width is None and in_cell_pin(shapes, net, layer0, point0, point1):
                        terminals.append(milliamps)
                        continue
                    if width is None:
                        unmatched.append(f"{where} to ({x1}, {y1})")
                        continue
                    width_um = width / units
                    limit = limit_for(layers[layer0], width_um)
                    ratio = milliamps / width_um / limit
                    text = (f"{where} to ({x1}, {y1})  {milliamps:.4f} mA on {width_um:.3f} um, "
                            f"{milliamps / width_um:.4f} of {limit:g} mA/um")
                else:
                    cut = cut_between(shapes, layer0, layer1)
                    if cut is None:
                        raise CannotJudge(f"{path}:{number}: no cut layer joins {layer0} and {layer1}")
                    via = via_at(shapes, net, cut, point0, point1)
                    if via is None:
                        unmatched.append(f"{where} {cut}")
                        continue
                    via["current"] += milliamps
                    via_rows[id(via)] = (via, net, cut, where)
                    continue
                record(worst, over, layer0, ratio, text)

    # A via array may carry several rows of the solver. Their sum is shared
    # equally among the array's cuts.
    for via, net, cut, where in via_rows.values():
        if cut not in layers or layers[cut]["limit"] is None:
            raise CannotJudge(f"the LEF gives no DC limit for {cut}")
        used_layers.add(cut)
        area_um2 = via["area"] / units / units
        limit = limit_for(layers[cut], area_um2)
        per_cut = via["current"] / via["cuts"]
        box = ", ".join(f"{value / units:g}" for value in via["box"])
        record(worst, over, cut, per_cut / limit,
               f"{net} {cut} ({box})  {via['current']:.4f} mA on {via['cuts']} cuts, "
               f"{per_cut:.4f} of {limit:g} mA/cut")
    return layers, worst, over, unmatched, terminals, rows_read, used_layers


def record(worst, over, layer, ratio, text):
    if layer not in worst or ratio > worst[layer][0]:
        worst[layer] = (ratio, text)
    if ratio > 1.0:
        over.append((ratio, layer, text))


def wire_width(shapes, net, layer, point0, point1):
    widths = []
    for box in shapes.near(shapes.metal[net, layer], point0):
        if not (inside(point0, box) and inside(point1, box)):
            continue
        if point0[1] == point1[1] and point0[0] != point1[0]:
            widths.append(box[3] - box[1])
        elif point0[0] == point1[0] and point0[1] != point1[1]:
            widths.append(box[2] - box[0])
        else:
            widths.append(min(box[2] - box[0], box[3] - box[1]))
    return max(widths) if widths else None


def in_cell_pin(shapes, net, layer, point0, point1):
    """A row from a rail into a cell's supply pin, or between the pins of
    two cells that share a rail."""
    def on(bins, point):
        return any(inside(point, box) for box in shapes.near(bins, point))
    pins = shapes.cell_pins[net]
    rails = shapes.metal[net, layer]
    return ((on(pins, point0) or on(rails, point0)) and (on(pins, point1) or on(rails, point1))
            and (on(pins, point0) or on(pins, point1)))


def cut_between(shapes, lower, upper):
    for first, second in ((lower, upper), (upper, lower)):
        cut, above = shapes.cut_above.get(first, (None, None))
        if above == second:
            return cut
    return None


def via_at(shapes, net, cut, point0, point1):
    """The via array of a solver row. The row's two nodes need not lie in
    the array, so the array nearest to the line between them is taken."""
    candidates = {}
    reach = VIA_REACH_UM * shapes.units
    for point in (point0, point1):
        for dx in (-reach, 0, reach):
            for dy in (-reach, 0, reach):
                for via in shapes.near(shapes.vias[net, cut], (point[0] + dx, point[1] + dy)):
                    candidates[id(via)] = via
    best, best_distance = None, VIA_REACH_UM * shapes.units
    for via in candidates.values():
        distance = min(box_distance(via["box"], (point0[0] + (point1[0] - point0[0]) * step / 8,
                                                 point0[1] + (point1[1] - point0[1]) * step / 8))
                       for step in range(9))
        if distance < best_distance or (distance == best_distance and best is not None
                                        and area(via["box"]) < area(best["box"])):
            best, best_distance = via, distance
    return best


def box_distance(box, point):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return (dx * dx + dy * dy) ** 0.5


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# ======================================================================
# Report
# ======================================================================

def report(args, layers, worst, over, unmatched, terminals, rows_read, used_layers, shapes):
    lines = ["Power grid electromigration against the technology LEF's DC limits",
             f"{'lef':<10} {args.lef}",
             f"{'geometry':<10} {args.database or args.shapes}"]
    for path in args.current:
        lines.append(f"{'currents':<10} {path}")
    for net, (wires, vias, pins, cells) in sorted(shapes.counts.items()):
        lines.append(f"{'shapes':<10} {net}: {wires} wires, {vias} vias, {pins} macro pin shapes, "
                     f"{cells} cell pins")
    lines.append(f"{'rows':<10} {rows_read} solver segments read")
    if terminals:
        lines.append(f"{'not judged':<10} {len(terminals)} connections from a rail into a standard cell's "
                     f"own supply pin, largest {max(terminals):.4f} mA (the cell's metal)")
    lines.append("The LEF states no temperature for its DC limits, so they apply as written, "
                 "wires in mA/um of width and cuts in mA per cut.")
    lines.append("")
    lines.append("Worst ratio of current to limit on each layer.")
    lines.append(f"{'layer':<10} {'type':<8} {'limit':>10} {'ratio':>8}  worst segment")
    for name in sorted(used_layers, key=lambda name: list(layers).index(name)):
        layer = layers[name]
        limit = layer["limit"]
        shown = f"{limit:g}" if not isinstance(limit, dict) else "table"
        ratio, text = worst.get(name, (0.0, "-"))
        lines.append(f"{name:<10} {layer['type'] or '-':<8} {shown:>10} {ratio:>8.3f}  {text}")
    lines.append("")
    if over:
        lines.append(f"Segments over their limit ({len(over)}).")
        for ratio, layer, text in sorted(over, reverse=True):
            lines.append(f"{ratio:8.3f}  {text}")
        lines.append("")
    if unmatched:
        lines.append(f"Segments on no grid shape ({len(unmatched)}), first ten:")
        lines.extend(f"  {text}" for text in unmatched[:10])
        lines.append("")
    if unmatched:
        lines.append(f"GRID EM ERROR: {len(unmatched)} segments lie on no shape of the grid, "
                     "so their width is unknown")
        return 2, lines
    if not rows_read:
        lines.append("GRID EM ERROR: no segments read")
        return 2, lines
    top = max((ratio for ratio, _ in worst.values()), default=0.0)
    if over:
        lines.append(f"GRID EM FAIL: {len(over)} segments over their limit, worst ratio {top:.3f}")
        return 1, lines
    lines.append(f"GRID EM PASS: worst ratio {top:.3f}")
    return 0, lines


def run(args, quiet=False):
    try:
        for path in [args.lef] + args.current:
            if not os.access(path, os.R_OK):
                raise CannotJudge(f"{path} cannot be read")
        with tempfile.TemporaryDirectory() as folder:
            if args.shapes:
                shapes = Shapes(args.shapes)
            else:
                nets = [Path(path).name.split(".")[0] for path in args.current]
                shapes = Shapes(dump_shapes(args.database, nets, folder))
        results = check(args.lef, args.current, shapes)
        code, lines = report(args, *results, shapes)
    except CannotJudge as error:
        code, lines = 2, [f"GRID EM ERROR: {error}"]
    print(lines[-1] if quiet else "\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return code


# ======================================================================
# Self-test
# ======================================================================

SELF_LEF = """
LAYER Metal1
  TYPE ROUTING ;
  WIDTH 0.16 ;
  SPACINGTABLE
  PARALLELRUNLENGTH 0.00 1.00
  WIDTH 0.00 0.18 0.18
  WIDTH 0.30 0.18 0.22 ;
  DCCURRENTDENSITY AVERAGE 1 ; # mA/um
END Metal1
LAYER Via1
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE
    WIDTH 1.0 3.0 ;
    TABLEENTRIES 2.0 1.0 ;
END Metal2
"""

SELF_SHAPES = "\n".join([
    "units\t1000",
    "cut\tMetal1\tVia1\tMetal2",
    "wire\tVDD\tMetal1\t0\t-220\t100000\t220",
    "wire\tVDD\tMetal2\t49000\t-1000\t51000\t50000",
    "via\tVDD\tVia1\t4\t36100\t49000\t-220\t51000\t220",
    "cellpin\tVDD\t60000\t-300\t61000\t300",
    "count\tVDD\t2\t1\t0\t1",
]) + "\n"

# Metal1 is 0.44 um wide, so 0.3 mA passes and 0.5 mA fails. Metal2 is
# 2 um wide, where the table gives 1.5 mA/um. Two solver rows meet in the
# via, whose four cuts then carry 0.35 mA each.
SELF_ROWS = [
    "Metal1,10.0000,0.0000,Metal1,20.0000,0.0000,3.0e-04",
    "Metal1,20.0000,0.0000,Metal1,30.0000,0.0000,5.0e-04",
    "Metal2,50.0000,10.0000,Metal2,50.0000,20.0000,2.9e-03",
    "Metal1,50.0000,0.0000,Metal2,50.0000,0.0000,1.0e-03",
    "Metal1,50.1000,0.0000,Metal2,50.1000,0.0000,4.0e-04",
]


def self_test():
    cases = [
        ("one Metal1 segment over its limit", SELF_LEF, SELF_ROWS, 1, ["0.5000 mA on 0.440 um"]),
        ("limits met", SELF_LEF, SELF_ROWS[:1] + SELF_ROWS[2:], 0, ["GRID EM PASS"]),
        ("via over its limit", SELF_LEF.replace("AVERAGE 0.4", "AVERAGE 0.3"), SELF_ROWS[2:], 1,
         ["0.3500 of 0.3 mA/cut"]),
        ("broken current line", SELF_LEF, SELF_ROWS + ["Metal1,1.0,oops"], 2, ["unparsed line"]),
        ("layer without a limit", SELF_LEF.replace("DCCURRENTDENSITY AVERAGE 1 ;", ""), SELF_ROWS, 2,
         ["no DC limit for Metal1"]),
        ("segment off the grid", SELF_LEF, SELF_ROWS + ["Metal1,200.0,0.0,Metal1,210.0,0.0,1e-6"], 2,
         ["on no shape"]),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        shapes = folder / "shapes.tsv"
        shapes.write_text(SELF_SHAPES)
        for name, lef_text, rows, expected, phrases in cases:
            lef = folder / "tech.lef"
            lef.write_text(lef_text)
            current = folder / "VDD.current.csv"
            current.write_text(",".join(HEADER) + "\n" + "\n".join(rows) + "\n")
            args = argparse.Namespace(lef=str(lef), current=[str(current)], database=None,
                                      shapes=str(shapes), report=str(folder / "report.txt"))
            code = run(args, quiet=True)
            text = (folder / "report.txt").read_text()
            good = code == expected and all(phrase in text for phrase in phrases)
            failures += not good
            print(f"self-test: {name}: exit {code}, expected {expected}: {'ok' if good else 'WRONG'}")
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Power grid electromigration against the LEF.")
    parser.add_argument("--lef", help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--current", nargs="+", default=[], help="NET.current.csv files")
    parser.add_argument("--database", help="routed database for the grid's shapes")
    parser.add_argument("--shapes", help="shape table written by grid_shapes.tcl")
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.lef or not args.current or not (args.database or args.shapes):
        parser.error("--lef, --current and --database (or --shapes) are needed")
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
