#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scale_spef.py   SPEF copy with wire capacitance scaled
# ----------------------------------------------------------------------

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef_in")
parser.add_argument("spef_out")
parser.add_argument("factor", type=float)
args = parser.parse_args()

section = None
nets = 0
caps = 0

with open(args.spef_in) as source, open(args.spef_out, "w") as target:
    for line in source:
        fields = line.split()

        # Net totals and ground or coupling capacitors
        if fields and fields[0] == "*D_NET":
            if len(fields) != 3:
                sys.exit(f"scale_spef: unparsed net line: {line.strip()}")
            line = f"*D_NET {fields[1]} {float(fields[2]) * args.factor:.6g}\n"
            nets += 1
            section = None
        elif fields and fields[0].startswith("*"):
            section = fields[0]
        elif section == "*CAP" and fields:
            if len(fields) not in (3, 4):
                sys.exit(f"scale_spef: unparsed capacitor line: {line.strip()}")
            fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
            line = " ".join(fields) + "\n"
            caps += 1
        target.write(line)

if nets == 0 or caps == 0:
    sys.exit(f"scale_spef: {args.spef_in} holds {nets} nets and {caps} capacitors")
print(f"scale_spef: {nets} nets and {caps} capacitors scaled by {args.factor}")
