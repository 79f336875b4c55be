#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_report.py   idle against full-load standard-cell power
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# ======================================================================
# Settings
# ======================================================================

TOOL_SCRIPT = Path(__file__).with_name("power_activity.tcl")
TOOL_SECONDS = 3600
LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0


class CannotJudge(Exception):
    pass


# ======================================================================
# One activity run
# ======================================================================

def measure(args, name, activity, scope):
    environment = dict(os.environ, DATABASE=args.database, SDC=args.sdc, SPEF=args.spef,
                       ACTIVITY=activity, SCOPE=scope, CORNER=args.corner)
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(TOOL_SCRIPT)]
    log = Path(args.report).with_suffix(f".{name}.log")
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        done = subprocess.run(command, env=environment, capture_output=True, text=True,
                              timeout=TOOL_SECONDS)
    except FileNotFoundError:
        raise CannotJudge("openroad is not on the PATH")
    except subprocess.TimeoutExpired:
        raise CannotJudge(f"the {name} run took over {TOOL_SECONDS} s")
    log.write_text(done.stdout + done.stderr)
    return parse(name, done.stdout, done.returncode, log)


def tool_error(text, message):
    """OpenROAD's own errors arrive as a bare code, with the text on an
    earlier line."""
    if re.fullmatch(r"[A-Z]+-\d+", message):
        for line in text.splitlines():
            if line.startswith(f"[ERROR {message}]"):
                return line
    return message


def parse(name, text, returncode, log):
    result = {"read": [], "clocks": {}, "sources": {}}
    finished = False
    for line in text.splitlines():
        words = line.split()
        if not words or not words[0].isupper() or words[0].startswith("["):
            continue
        key = words[0]
        try:
            if key == "ERROR":
                raise CannotJudge(f"{name}: {tool_error(text, line[6:])}")
            elif key == "READ":
                result["read"].append(" ".join(words[1:3]))
                if words[1] == "spef":
                    result["unannotated"] = int(words[3])
            elif key == "CLOCK":
                result["clocks"][words[1]] = float(words[2])
            elif key == "PINS":
                result["pins"], result["annotated"] = int(words[1]), int(words[2])
            elif key == "SOURCE":
                result["sources"][words[1]] = int(words[2])
            elif key == "POWER":
                result[words[1]] = {"count": int(words[2]),
                                    "watts": [float(value) for value in words[3:7]]}
                if len(words) != 7:
                    raise ValueError
            elif key == "DONE":
                finished = True
        except (IndexError, ValueError):
            raise CannotJudge(f"{name}: unparsed line '{line}' in {log}")
    if returncode != 0 or not finished:
        raise CannotJudge(f"{name}: openroad stopped (exit {returncode}) before its summary, see {log}")
    for key in ("unannotated", "pins", "cells", "macros"):
        if key not in result:
            raise CannotJudge(f"{name}: no {key} figure in {log}")
    if result["unannotated"]:
        raise CannotJudge(f"{name}: {result['unannotated']} drivers have no parasitics")
    if not result["clocks"]:
        raise CannotJudge(f"{name}: the SDC defines no clock")
    share = 100.0 * result["annotated"] / max(result["pins"], 1)
    result["annotated_pct"] = share
    if share < MIN_ANNOTATED_PCT:
        raise CannotJudge(f"{name}: the activity file covers {share:.1f}% of the pins, "
                          f"under {MIN_ANNOTATED_PCT:.0f}%")
    return result


# ======================================================================
# Report
# ======================================================================

def judge(args, idle, full):
    lines = [f"Power report, {args.corner} corner, standard cells against macros",
             f"{'database':<10} {args.database}",
             f"{'sdc':<10} {args.sdc}",
             f"{'spef':<10} {args.spef}",
             f"{'idle':<10} {args.idle} (scope {args.idle_scope})",
             f"{'full load':<10} {args.full} (scope {args.full_scope})",
             ""]
    for item in idle["read"]:
        if not item.startswith("activity"):
            lines.append(f"{'read':<10} {item}")
    for name, result in (("idle", idle), ("full load", full)):
        lines.append(f"{name}: activity on {result['annotated']} of {result['pins']} pins "
                     f"({result['annotated_pct']:.1f}%), sources "
                     + ", ".join(f"{key} {value}" for key, value in sorted(result["sources"].items())))
    lines.append("clocks: " + ", ".join(f"{name} {period:g} ns" for name, period in idle["clocks"].items()))
    lines.append("")
    lines.append("Power in mW by run and group.")
    lines.append(f"{'run':<10} {'group':<8} {'instances':>9} {'internal':>10} {'switching':>10} "
                 f"{'leakage':>10} {'total':>10}")
    for name, result in (("idle", idle), ("full load", full)):
        for group in ("cells", "macros"):
            figures = result[group]
            milliwatts = [1e3 * value for value in figures["watts"]]
            lines.append(f"{name:<10} {group:<8} {figures['count']:>9} "
                         + " ".join(f"{value:>10.4f}" for value in milliwatts))
    lines.append("")

    idle_mw = 1e3 * idle["cells"]["watts"][3]
    full_mw = 1e3 * full["cells"]["watts"][3]
    if full_mw <= 0.0:
        raise CannotJudge("full-load standard-cell power is zero")
    ratio = 100.0 * idle_mw / full_mw
    lines.append(f"standard cells: idle {idle_mw:.4f} mW, full load {full_mw:.4f} mW, "
                 f"idle {ratio:.2f}% of full load (limit {args.limit_pct:g}%)")
    verdict = ratio <= args.limit_pct
    lines.append("")
    lines.append(f"POWER PASS: idle {ratio:.2f}% of {args.limit_pct:g}%" if verdict else
                 f"POWER FAIL: idle {ratio:.2f}% of full load, over {args.limit_pct:g}%")
    return verdict, lines


def write(report, lines):
    print("\n".join(lines))
    path = Path(report)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Idle and full-load standard-cell power.")
    parser.add_argument("--database", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--idle", required=True, help="idle activity, .vcd or .saif")
    parser.add_argument("--idle-scope", default="venc_idle_tb/dut")
    parser.add_argument("--full", required=True, help="workload activity, .vcd or .saif")
    parser.add_argument("--full-scope", default="venc_dump/bench/dut")
    parser.add_argument("--corner", default="slow", choices=["slow", "typ", "fast"])
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        for path in (args.database, args.sdc, args.spef, args.idle, args.full):
            if not os.access(path, os.R_OK):
                raise CannotJudge(f"{path} cannot be read")
        idle = measure(args, "idle", args.idle, args.idle_scope)
        full = measure(args, "full", args.full, args.full_scope)
        verdict, lines = judge(args, idle, full)
    except CannotJudge as error:
        write(args.report, [f"POWER ERROR: {error}"])
        return 2
    write(args.report, lines)
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
