# ----------------------------------------------------------------------
# base_digest.py   digest of a routed base's placement and fill
# ----------------------------------------------------------------------

import hashlib
import lzma
import os
import sys

import odb

SHOWN = 10


def give_up(message):
    print(f"BASE DIGEST ERROR: {message}")
    sys.exit(2)


def required(name):
    value = os.environ.get(name, "").strip()
    if not value:
        give_up(f"{name} is not set")
    return value


def digest(lines):
    return hashlib.sha256("".join(line + "\n" for line in lines).encode()).hexdigest()


def list_path(digest_path):
    root, _ = os.path.splitext(digest_path)
    return root + ".list.xz"


# ======================================================================
# Placement of the database
# ======================================================================

# One line for each instance, fill included: name, master, origin in
# database units and orientation, sorted by name.
def placement(database_path):
    if not os.path.isfile(database_path):
        give_up(f"database {database_path} cannot be read")
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        give_up(f"{database_path} holds no block")
    rows = []
    for inst in chip.getBlock().getInsts():
        x, y = inst.getLocation()
        rows.append((inst.getName(), inst.getMaster().getName(), x, y, inst.getOrient()))
    if not rows:
        give_up(f"{database_path} holds no instances")
    rows.sort()
    return rows


def summary(rows):
    masters = {}
    for name, master, x, y, orient in rows:
        masters.setdefault(master, []).append(f"{name} {x} {y} {orient}")
    lines = [" ".join(str(field) for field in row) for row in rows]
    return {
        "instances": len(rows),
        "total": digest(lines),
        "masters": {master: (len(items), digest(items)) for master, items in masters.items()},
        "lines": lines,
    }


# ======================================================================
# Digest file
# ======================================================================

def write(database_path, digest_path):
    figures = summary(placement(database_path))
    packed = list_path(digest_path)
    os.makedirs(os.path.dirname(os.path.abspath(digest_path)), exist_ok=True)
    with open(digest_path, "w") as out:
        out.write("# " + "-" * 70 + "\n")
        out.write(f"# {os.path.basename(digest_path)}   placement and fill of the released base\n")
        out.write("# " + "-" * 70 + "\n")
        out.write(f"# Written by scripts/base_digest.py from {os.path.basename(database_path)}.\n")
        out.write("# Each master's hash covers its instances' name, origin and orientation,\n")
        out.write(f"# sorted by name. {os.path.basename(packed)} lists every instance.\n\n")
        out.write(f"instances  {figures['instances']}\n")
        out.write(f"total      {figures['total']}\n\n")
        width = max(len(master) for master in figures["masters"])
        for master in sorted(figures["masters"]):
            count, value = figures["masters"][master]
            out.write(f"master     {master:<{width}}  {count:>7}  {value}\n")
    with lzma.open(packed, "wt") as out:
        out.write("".join(line + "\n" for line in figures["lines"]))
    print(f"database   {database_path}")
    print(f"digest     {digest_path}, {len(figures['masters'])} masters, {figures['instances']} instances")
    print(f"list       {packed}, {os.path.getsize(packed)} bytes")
    print(f"total      {figures['total']}")


def read_digest(digest_path):
    if not os.path.isfile(digest_path):
        give_up(f"digest {digest_path} cannot be read")
    recorded = {"masters": {}}
    with open(digest_path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "instances" and len(fields) == 2 and fields[1].isdigit():
                recorded["instances"] = int(fields[1])
            elif fields[0] == "total" and len(fields) == 2:
                recorded["total"] = fields[1]
            elif fields[0] == "master" and len(fields) == 4 and fields[2].isdigit():
                recorded["masters"][fields[1]] = (int(fields[2]), fields[3])
            else:
                give_up(f"{digest_path} line {number}: unparsed line '{line.rstrip()}'")
    if "instances" not in recorded or "total" not in recorded or not recorded["masters"]:
        give_up(f"{digest_path} lacks the instance count, the total or the masters")
    if sum(count for count, value in recorded["masters"].values()) != recorded["instances"]:
        give_up(f"{digest_path}: the masters' counts do not add up to the instance count")
    return recorded


# ======================================================================
# Check
# ======================================================================

# Instances that differ between the recorded list and the database, in
# name order: missing, added, or changed in master, place or orientation
def differences(recorded_lines, lines):
    before = {line.split(" ", 1)[0]: line for line in recorded_lines}
    after = {line.split(" ", 1)[0]: line for line in lines}
    found = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            found.append(f"missing  {before[name]}")
        elif name not in before:
            found.append(f"added    {after[name]}")
        elif before[name] != after[name]:
            found.append(f"changed  {before[name]}  ->  {after[name].split(' ', 1)[1]}")
    return found


def check(database_path, digest_path):
    recorded = read_digest(digest_path)
    figures = summary(placement(database_path))
    print(f"database   {database_path}")
    print(f"digest     {digest_path}")
    print(f"instances  {recorded['instances']} recorded, {figures['instances']} in the database")
    print(f"total      {recorded['total']} recorded")
    print(f"           {figures['total']} in the database")

    if figures["total"] == recorded["total"] and figures["instances"] == recorded["instances"]:
        print(f"BASE DIGEST PASS: {figures['instances']} instances of {len(figures['masters'])} masters as recorded")
        return 0

    masters = sorted(set(recorded["masters"]) | set(figures["masters"]))
    changed = []
    for master in masters:
        before = recorded["masters"].get(master, (0, "-"))
        after = figures["masters"].get(master, (0, "-"))
        if before != after:
            changed.append((master, before[0], after[0]))
    print("")
    print("Masters that differ (instance counts).")
    print(f"{'master':<28} {'recorded':>9} {'database':>9}")
    for master, before, after in changed:
        print(f"{master:<28} {before:>9} {after:>9}")

    packed = list_path(digest_path)
    shown = []
    if os.path.isfile(packed):
        with lzma.open(packed, "rt") as source:
            recorded_lines = source.read().splitlines()
        if digest(recorded_lines) != recorded["total"]:
            print("")
            print(f"{packed} does not match the digest's total, so no instance is named")
        else:
            shown = differences(recorded_lines, figures["lines"])
            print("")
            print(f"Instances that differ: {len(shown)}, the first {min(SHOWN, len(shown))} by name.")
            for line in shown[:SHOWN]:
                print(f"  {line}")
    else:
        print("")
        print(f"{packed} is absent, so no instance is named")

    detail = f" ({len(shown)} {'instance' if len(shown) == 1 else 'instances'})" if shown else ""
    print(f"BASE DIGEST FAIL: {len(changed)} of {len(masters)} masters differ{detail}")
    return 1


mode = required("MODE")
database_path = required("DATABASE")
digest_path = required("DIGEST")
try:
    if mode == "write":
        write(database_path, digest_path)
        status = 0
    elif mode == "check":
        status = check(database_path, digest_path)
    else:
        give_up(f"MODE must be write or check, not {mode}")
except (OSError, lzma.LZMAError, RuntimeError) as error:
    give_up(str(error))
sys.exit(status)
