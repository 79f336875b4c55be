# ----------------------------------------------------------------------
# lef_antenna_check.py   antenna figures of the venc abstract read back
# ----------------------------------------------------------------------

import os
import re
import sys
import tempfile

import odb
from openroad import Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "venc"))
import lef_antenna

# A figure read back must match the database to 0.001%, or to
# 0.000001 um2 below 0.1 um2. The database writes partial areas with six
# significant digits, which the relative bound covers.
RELATIVE_TOLERANCE = 1e-5
ABSOLUTE_TOLERANCE = 1e-6

failures = 0
checks = 0


def judge(name, passed, detail):
    global failures, checks
    checks += 1
    print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
    if not passed:
        failures += 1


# A view or database that cannot be read leaves the check unjudged
def unreadable(name, detail):
    print(f"ERROR {name:<28} {detail}")
    print("LEF ANTENNA CHECK ERROR: the figures cannot be judged")
    sys.exit(2)


def close(expected, found):
    return abs(expected - found) <= max(ABSOLUTE_TOLERANCE, RELATIVE_TOLERANCE * abs(expected))


# ======================================================================
# Abstract beside the kit
# ======================================================================

view_dir = os.environ.get("VIEW_DIR", "build/venc/views")
build_dir = os.environ.get("BUILD_DIR", "build/venc")
lef_path = os.path.join(view_dir, "venc.lef")
database_path = os.path.join(build_dir, "final.odb")
kit_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
print(f"lef antenna check: {lef_path} beside sg13g2_tech.lef and sg13g2_stdcell.lef")

tech = Tech()
for path in (os.path.join(kit_dir, "sg13g2_tech.lef"), os.path.join(kit_dir, "sg13g2_stdcell.lef"), lef_path):
    if not os.path.isfile(path):
        unreadable("antenna/read", f"{path}: missing")
    try:
        tech.readLef(path)
    except Exception as fault:
        unreadable("antenna/read", f"{path}: {fault}")
master = tech.getDB().findMaster("venc")
if master is None:
    unreadable("antenna/read", f"{lef_path} holds no macro venc")

# The Python binding has no getter for partial areas, so the database
# writes the macro as it holds it, and those statements are read there.
with tempfile.TemporaryDirectory() as work_dir:
    dump_path = os.path.join(work_dir, "venc_read_back.lef")
    odb.write_macro_lef(master.getLib(), dump_path)
    with open(dump_path) as channel:
        dump = channel.read()

partial = {}
for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", dump, re.MULTILINE | re.DOTALL):
    pin = match.group(1)
    partial[pin] = {"metal": {}, "cut": {}}
    for line in match.group(2).splitlines():
        if not re.match(r"^\s*ANTENNA", line):
            continue
        area = re.match(r"^\s*ANTENNAPARTIAL(METAL|CUT)AREA\s+(\S+)\s+LAYER\s+(\S+)\s*;\s*$", line)
        if area:
            partial[pin][area.group(1).lower()][area.group(3)] = float(area.group(2))
        elif not re.match(r"^\s*ANTENNA(GATE|DIFF)AREA\s+\S+\s*;\s*$", line):
            unreadable("antenna/read", f"{pin}: unparsed line in the read-back macro: {line.strip()}")

# ======================================================================
# Figures of the routed database
# ======================================================================

design = odb.dbDatabase.create()
if not os.path.isfile(database_path):
    unreadable("antenna/database", f"{database_path}: missing")
try:
    odb.read_db(design, database_path)
    block = design.getChip().getBlock()
    expected = lef_antenna.block_figures(block)
except Exception as fault:
    unreadable("antenna/database", f"{database_path}: {fault}")

# ======================================================================
# Every signal pin against the database
# ======================================================================

signal_pins = {mterm.getName(): mterm for mterm in master.getMTerms()
               if mterm.getSigType() not in lef_antenna.SUPPLY_TYPES}
missing = sorted(set(expected) - set(signal_pins))
extra = sorted(set(signal_pins) - set(expected))
judge("antenna/pins", not missing and not extra,
      f"{len(signal_pins)} signal pins in the abstract, {len(expected)} in {os.path.basename(database_path)}"
      + (f", missing {' '.join(missing[:10])}" if missing else "")
      + (f", not in the database {' '.join(extra[:10])}" if extra else ""))

counts = {"gate": [0, 0], "diffusion": [0, 0], "metal": [0, 0], "cut": [0, 0]}
faults = {"gate": [], "diffusion": [], "metal": [], "cut": []}
worst = {"gate": 0.0, "diffusion": 0.0, "metal": 0.0, "cut": 0.0}


def compare(kind, pin, label, want, found):
    counts[kind][1] += want > 0
    if found is None:
        if want > 0:
            faults[kind].append(f"{pin} {label}none, database {want:g}")
        return
    counts[kind][0] += 1
    if want > 0:
        worst[kind] = max(worst[kind], abs(found - want) / want)
    if not close(want, found):
        faults[kind].append(f"{pin} {label}{found:g}, database {want:g}")


for pin in sorted(set(expected) & set(signal_pins)):
    mterm = signal_pins[pin]
    figures = expected[pin]

    # Gate and diffusion area by query
    gate_areas = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []
    diffusion_areas = mterm.getDiffArea()
    for kind, areas in (("gate", gate_areas), ("diffusion", diffusion_areas)):
        if len(areas) > 1:
            faults[kind].append(f"{pin} has {len(areas)} statements")
            continue
        compare(kind, pin, "", figures[kind], areas[0][0] if areas else None)

    # Partial areas by layer
    for kind in ("metal", "cut"):
        read_back = partial.get(pin, {}).get(kind, {})
        for layer in sorted(set(figures[kind]) | set(read_back)):
            compare(kind, pin, f"{layer} ", figures[kind].get(layer, 0.0), read_back.get(layer))

names = {"gate": "ANTENNAGATEAREA", "diffusion": "ANTENNADIFFAREA",
         "metal": "ANTENNAPARTIALMETALAREA", "cut": "ANTENNAPARTIALCUTAREA"}
for kind, statement in names.items():
    found, wanted = counts[kind]
    judge(f"antenna/{kind}", not faults[kind],
          f"{statement} {found} read back, {wanted} expected, worst deviation of those read {100 * worst[kind]:.4f}%"
          + (f", {len(faults[kind])} faults: {'; '.join(faults[kind][:5])}" if faults[kind] else ""))

if failures:
    print(f"LEF ANTENNA CHECK FAIL: {failures} of {checks} failed")
    sys.exit(1)
print(f"LEF ANTENNA CHECK PASS: {checks} passed")
sys.exit(0)
