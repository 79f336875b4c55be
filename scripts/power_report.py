#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_report.py   idle against full-load standard-cell power
# ----------------------------------------------------------------------

import argparse
import hashlib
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
LIBERTY = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

GROUPS = [("clock_tree", "clock tree (buffers, inverters, multiplexers)"),
          ("register", "registers"),
          ("clock_gate", "clock gates"),
          ("combinational", "combinational (hold cells and ties included)"),
          ("other", "fill, taps and diodes")]
DOMAINS = ["core_clk", "mem_clk", "tx_clk", "several", "none"]

# Verdict lines that each activity run must have printed
RUN_VERDICTS = {"idle": ["IDLE PASS"], "full": ["BENCH PASS", "FIGURE mb_cycles"]}

# A full-load run at a speed grade's period may fail the bench's pass
# timing alone, which power_dump.sh states in the run log.
ACTIVITY_ONLY = re.compile(r"ACTIVITY ONLY: the workload run failed its pass timing only, (\d+) pass-timing "
                           r"failures at a core_clk period of ([0-9.]+) ns")
PASS_TIME = re.compile(r"BENCH FAIL [0-9.]+ ns: (slice \d+ of \w+ closed [0-9.]+|frame \d+ of \w+ done \d+) "
                       r"core_clk cycles after the one before, its passes take (at least )?\d+")
RUN_PERIOD = re.compile(r"(?:bench: test workload, seed \d+, |idle: )core_clk period ([0-9.]+) ns.*")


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
    result = {"read": [], "clocks": {}, "sources": {}, "pins": {}, "groups": {}, "macro_rows": [], "missing": []}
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
                result["pins"][words[1]] = (int(words[2]), int(words[3]))
            elif key == "MISSING":
                if len(words) != 4:
                    raise ValueError
                result["missing"].append((words[1], int(words[2]), words[3]))
            elif key == "SOURCE":
                result["sources"][words[1]] = int(words[2])
            elif key == "GROUP":
                if len(words) != 8:
                    raise ValueError
                result["groups"][(words[1], words[2])] = {
                    "count": int(words[3]), "watts": [float(value) for value in words[4:8]]}
            elif key == "MACRO":
                if len(words) != 8:
                    raise ValueError
                result["macro_rows"].append({"name": words[1], "master": words[2], "domain": words[3],
                                         "watts": [float(value) for value in words[4:8]]})
            elif key == "POWER":
                if len(words) != 7:
                    raise ValueError
                result[words[1]] = {"count": int(words[2]),
                                    "watts": [float(value) for value in words[3:7]]}
            elif key == "DONE":
                finished = True
        except (IndexError, ValueError):
            raise CannotJudge(f"{name}: unparsed line '{line}' in {log}")
    if returncode != 0 or not finished:
        raise CannotJudge(f"{name}: openroad stopped (exit {returncode}) before its summary, see {log}")
    for key in ("unannotated", "cells", "macros"):
        if key not in result:
            raise CannotJudge(f"{name}: no {key} figure in {log}")
    for kind in ("cells", "macros"):
        if kind not in result["pins"]:
            raise CannotJudge(f"{name}: no pin count of the {kind} in {log}")
    if result["unannotated"]:
        raise CannotJudge(f"{name}: {result['unannotated']} drivers have no parasitics")
    if not result["clocks"]:
        raise CannotJudge(f"{name}: the SDC defines no clock")
    for group, domain in result["groups"]:
        if group not in dict(GROUPS) or domain not in DOMAINS:
            raise CannotJudge(f"{name}: group {group} or domain {domain} has no row in the report")

    # The groups must add up to the standard-cell total, and the macro
    # lines to the macro total.
    for kind, parts in (("cells", result["groups"].values()), ("macros", result["macro_rows"])):
        count = sum(part.get("count", 1) for part in parts)
        total = sum(part["watts"][3] for part in parts)
        if count != result[kind]["count"] or abs(total - result[kind]["watts"][3]) > 1e-6 * max(total, 1e-9):
            raise CannotJudge(f"{name}: the {kind} rows do not add up to the {kind} total")

    pins = sum(value[0] for value in result["pins"].values())
    annotated = sum(value[1] for value in result["pins"].values())
    result["annotated_pct"] = 100.0 * annotated / max(pins, 1)
    if result["annotated_pct"] < MIN_ANNOTATED_PCT:
        raise CannotJudge(f"{name}: the activity file covers {result['annotated_pct']:.1f}% of the pins, "
                          f"under {MIN_ANNOTATED_PCT:.0f}%")
    return result


# ======================================================================
# Activity files and run logs
# ======================================================================

SCALE = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def timescale(text, path):
    match = re.fullmatch(r"\s*(\d+)\s*([munpf]?s)\s*", text)
    if not match:
        raise CannotJudge(f"{path}: unparsed time scale '{text.strip()}'")
    return int(match.group(1)) * SCALE[match.group(2)]


def window_us(path):
    """Length of the activity that the file covers, in us."""
    with open(path, "rb") as handle:
        head = handle.read(1 << 16).decode("ascii", "replace")
        handle.seek(0, os.SEEK_END)
        size = handle.tell()
        handle.seek(max(0, size - (1 << 16)))
        tail = handle.read().decode("ascii", "replace")
    if path.endswith(".saif"):
        duration = re.search(r"\(DURATION\s+(\d+)\s*\)", head)
        scale = re.search(r"\(TIMESCALE\s+([^)]*)\)", head)
        if not duration or not scale:
            raise CannotJudge(f"{path}: no DURATION or TIMESCALE in the SAIF header")
        return int(duration.group(1)) * timescale(scale.group(1), path) * 1e6

    # The VCD header lists every net, so the first time stamp can lie far
    # into the file.
    scale = re.search(r"\$timescale\s+(.*?)\s*\$end", head, re.S)
    first = None
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"#"):
                first = int(line[1:])
                break
    last = re.findall(r"^#(\d+)", tail, re.M)
    if not scale or first is None or not last:
        raise CannotJudge(f"{path}: no time scale or time stamps in the VCD")
    return (int(last[-1]) - first) * timescale(scale.group(1), path) * 1e6


def run_log(path, name, netlist, activity_only=False):
    """The log that power_dump.sh keeps beside each activity file: the
    netlist's checksum on the first line, then the run's own output."""
    log = Path(path).with_suffix(".log")
    if not log.is_file():
        raise CannotJudge(f"{name}: no run log {log} beside the activity file")
    lines = log.read_text().splitlines()
    words = lines[0].split() if lines else []
    if len(words) != 3 or words[0] != "netlist":
        raise CannotJudge(f"{name}: {log} does not start with the netlist's checksum")
    checksum = hashlib.sha256(Path(netlist).read_bytes()).hexdigest()
    if words[2] != checksum:
        raise CannotJudge(f"{name}: the activity was simulated on another netlist than {netlist}")
    facts = {"log": str(log)}
    if activity_only:
        periods = {match.group(1) for match in map(RUN_PERIOD.fullmatch, lines) if match}
        if len(periods) != 1:
            raise CannotJudge(f"{name}: {log} states no single core_clk period")
        facts["period"] = float(periods.pop())
    passed = all(any(line.startswith(verdict) for line in lines) for verdict in RUN_VERDICTS[name])
    if activity_only and name == "full" and not passed:
        facts["timing"] = pass_timing_only(lines, log, facts["period"])
        return facts
    for verdict in RUN_VERDICTS[name]:
        found = [line for line in lines if line.startswith(verdict)]
        if not found:
            raise CannotJudge(f"{name}: {log} has no '{verdict}' line")
        facts[verdict] = found[-1]
    return facts


def pass_timing_only(lines, log, period):
    """Failures of a full-load run that power_dump.sh kept for its activity,
    which must be the pass-timing lines of the bench and nothing else."""
    notes = [ACTIVITY_ONLY.fullmatch(line) for line in lines if line.startswith("ACTIVITY ONLY")]
    if len(notes) != 1 or notes[0] is None:
        raise CannotJudge(f"full: {log} has no 'BENCH PASS' and 'FIGURE mb_cycles', "
                          "and no line that it failed its pass timing only")
    count = int(notes[0].group(1))
    timed = [line for line in lines if PASS_TIME.fullmatch(line)]
    faults = [line for line in lines if re.match(r"BENCH FAIL [0-9.]+ ns: ", line) and not PASS_TIME.fullmatch(line)]
    faults += [line for line in lines if "%Error" in line or "%Fatal" in line]
    if faults:
        raise CannotJudge(f"full: {log} holds a fault other than pass timing, '{faults[0]}'")
    if count == 0 or len(timed) != count or f"BENCH FAIL workload: {count} errors" not in lines:
        raise CannotJudge(f"full: {log} states {count} pass-timing failures, but holds {len(timed)}")
    if abs(float(notes[0].group(2)) - period) > 5e-4:
        raise CannotJudge(f"full: {log} states a core_clk period of {notes[0].group(2)} ns, the bench ran {period:g} ns")
    return count


# ======================================================================
# Report
# ======================================================================

def milliwatts(watts):
    return 1e3 * watts


def ratio(idle, full):
    """Idle over full load in percent, or a dash where both print as zero."""
    if full <= 0.0 or max(idle, full) < 5e-5:
        return f"{'-':>8}"
    return f"{100.0 * idle / full:8.2f}"


def judge(args, idle, full, facts):
    corner = LIBERTY[args.corner]
    timing = facts["full"].get("timing")
    lines = [f"Power report, {corner}",
             f"{'database':<10} {args.database}",
             f"{'netlist':<10} {args.netlist} (both activity runs)",
             f"{'sdc':<10} {args.sdc}",
             f"{'spef':<10} {args.spef}",
             ""]
    for item in idle["read"]:
        if not item.startswith("activity"):
            lines.append(f"{'read':<10} {item}")
    lines.append("clocks: " + ", ".join(f"{name} {period:g} ns" for name, period in idle["clocks"].items()))
    lines.append("")

    lines.append("Every figure below is computed at the same corner: the Liberty models of "
                 f"{corner} for the")
    lines.append("standard cells and the SRAM macros, and the SPEF above. The two runs differ "
                 "only in their activity.")
    lines.append(f"{'run':<10} {'window us':>10}  {'verdict':<11} activity (scope)")
    for name, path, scope, key in (("idle", args.idle, args.idle_scope, "idle"),
                                   ("full load", args.full, args.full_scope, "full")):
        verdict = "BENCH FAIL" if key == "full" and timing else RUN_VERDICTS[key][0]
        lines.append(f"{name:<10} {facts[key]['window']:>10.1f}  {verdict:<11} {path} ({scope})")
    if timing:
        period = facts["full"]["period"]
        lines.append(f"The full-load run is the sustained workload at a core_clk period of {period:g} ns. It failed "
                     "the bench's pass")
        lines.append(f"timing at that period, with {timing} pass-timing failures and no other fault, because "
                     "the input and")
        lines.append("not the core sets the pace there. Only its activity is used, which covers "
                     f"{facts['full']['window']:.1f} us, start-up included.")
    else:
        figure = facts["full"]["FIGURE mb_cycles"].split()[2]
        lines.append(f"The full-load run is the sustained workload, whose bench reported mb_cycles {figure}. "
                     "Its activity")
        lines.append("covers the whole run, start-up included, so its average is no higher than the "
                     "sustained load.")
    lines.append("")

    lines.append("Activity annotation, pins with a value from the activity file.")
    lines.append(f"{'run':<10} {'kind':<10} {'pins':>8} {'annotated':>10} {'share %':>8}")
    for name, result in (("idle", idle), ("full load", full)):
        for kind in ("cells", "macros"):
            pins, annotated = result["pins"][kind]
            share = 100.0 * annotated / pins if pins else 0.0
            lines.append(f"{name:<10} {kind:<10} {pins:>8} {annotated:>10} {share:>8.1f}")
        lines.append(f"{name:<10} {'sources':<10} "
                     + ", ".join(f"{key} {value}" for key, value in sorted(result["sources"].items())))
    lines.append("Pins without a value from the file, by kind, direction and source. Pins of source clock")
    lines.append("take the activity of the SDC clock. Pins of source unknown count as static, so the")
    lines.append("switching power of the nets that they drive and their own internal power are not counted.")
    lines.append(f"{'run':<10} {'pins':<28} {'count':>6}  first")
    for name, result in (("idle", idle), ("full load", full)):
        for key, count, first in sorted(result["missing"]):
            lines.append(f"{name:<10} {key:<28} {count:>6}  {first}")
    lines.append("")

    # Standard cells by group and by domain
    def total(result, group=None, domain=None):
        return sum(part["watts"][3] for (row_group, row_domain), part in result["groups"].items()
                   if group in (None, row_group) and domain in (None, row_domain))

    def count(result, group=None, domain=None):
        return sum(part["count"] for (row_group, row_domain), part in result["groups"].items()
                   if group in (None, row_group) and domain in (None, row_domain))

    header = f"{'instances':>9} {'idle mW':>10} {'full mW':>10} {'idle/full %':>11}"
    lines.append(f"Standard-cell power by group, {corner}, idle and full-load activity. A ratio is left")
    lines.append("out where both figures print as zero.")
    lines.append(f"{'group':<46} {header}")
    for group, title in GROUPS:
        idle_mw, full_mw = milliwatts(total(idle, group)), milliwatts(total(full, group))
        lines.append(f"{title:<46} {count(full, group):>9} {idle_mw:>10.4f} {full_mw:>10.4f} "
                     f"{ratio(idle_mw, full_mw):>11}")
    idle_mw, full_mw = milliwatts(total(idle)), milliwatts(total(full))
    lines.append(f"{'standard cells':<46} {count(full):>9} {idle_mw:>10.4f} {full_mw:>10.4f} "
                 f"{ratio(idle_mw, full_mw):>11}")
    lines.append("")

    lines.append(f"Standard-cell power by clock domain, {corner}, idle and full-load activity.")
    lines.append("Registers and clock gates take the clock at their clock pin, clock-tree cells the clock at")
    lines.append("their output, and other cells the clocks of the registers and macros that launch into them")
    lines.append("(several: more than one, none: ties, scan and test inputs, fill).")
    lines.append(f"{'domain':<46} {header}")
    for domain in DOMAINS:
        idle_mw, full_mw = milliwatts(total(idle, domain=domain)), milliwatts(total(full, domain=domain))
        lines.append(f"{domain:<46} {count(full, domain=domain):>9} {idle_mw:>10.4f} {full_mw:>10.4f} "
                     f"{ratio(idle_mw, full_mw):>11}")
    lines.append("")

    lines.append(f"Standard-cell power by group and domain, {corner}, mW, idle / full load.")
    lines.append(f"{'group':<16}" + "".join(f" {domain:>19}" for domain in DOMAINS))
    for group, title in GROUPS:
        cells = [f"{milliwatts(total(idle, group, domain)):.3f} / {milliwatts(total(full, group, domain)):.3f}"
                 for domain in DOMAINS]
        lines.append(f"{group:<16}" + "".join(f" {cell:>19}" for cell in cells))
    lines.append("")

    # Macros
    lines.append(f"SRAM macros, {corner}, idle and full-load activity. These figures are estimates. "
                 "They rest on the")
    lines.append("scalar access energies and leakage of the SRAM Liberty models, and also hold the "
                 "switching power")
    lines.append("of the nets that the macros drive.")
    lines.append(f"{'instance':<40} {'master':<32} {'domain':<16} {'idle mW':>9} {'full mW':>9}")
    full_macros = {macro["name"]: macro for macro in full["macro_rows"]}
    for macro in idle["macro_rows"]:
        other = full_macros.get(macro["name"])
        if other is None:
            raise CannotJudge(f"macro {macro['name']} is in the idle run only")
        lines.append(f"{macro['name']:<40} {macro['master']:<32} {macro['domain']:<16} "
                     f"{milliwatts(macro['watts'][3]):>9.4f} {milliwatts(other['watts'][3]):>9.4f}")
    lines.append(f"{'macros (estimate)':<90} {milliwatts(idle['macros']['watts'][3]):>9.4f} "
                 f"{milliwatts(full['macros']['watts'][3]):>9.4f}")
    lines.append("")

    lines.append(f"Power in mW by run and kind, {corner} (macro rows are estimates).")
    lines.append(f"{'run':<10} {'kind':<8} {'instances':>9} {'internal':>10} {'switching':>10} "
                 f"{'leakage':>10} {'total':>10}")
    for name, result in (("idle", idle), ("full load", full)):
        for kind in ("cells", "macros"):
            figures = result[kind]
            values = [milliwatts(value) for value in figures["watts"]]
            lines.append(f"{name:<10} {kind:<8} {figures['count']:>9} "
                         + " ".join(f"{value:>10.4f}" for value in values))
    lines.append("")

    idle_mw = milliwatts(idle["cells"]["watts"][3])
    full_mw = milliwatts(full["cells"]["watts"][3])
    if full_mw <= 0.0:
        raise CannotJudge("full-load standard-cell power is zero")
    share = 100.0 * idle_mw / full_mw
    lines.append(f"standard cells, {corner}: idle {idle_mw:.4f} mW, full load {full_mw:.4f} mW, "
                 f"idle {share:.2f}% of full load (limit {args.limit_pct:g}%)")
    if timing:
        lines.append(f"full load: activity only, the run failed the bench's pass timing at "
                     f"{facts['full']['period']:g} ns ({timing} failures, {facts['full']['window']:.1f} us)")
    verdict = share <= args.limit_pct
    lines.append("")
    lines.append(f"POWER PASS: idle {share:.2f}% of {args.limit_pct:g}%" if verdict else
                 f"POWER FAIL: idle {share:.2f}% of full load, over {args.limit_pct:g}%")
    return verdict, lines


def same_period(facts, idle):
    """Both runs must have clocked core_clk at the period that the SDC times."""
    if "core_clk" not in idle["clocks"]:
        raise CannotJudge("the SDC defines no core_clk")
    for name in ("idle", "full"):
        if abs(facts[name]["period"] - idle["clocks"]["core_clk"]) > 5e-4:
            raise CannotJudge(f"{name}: the run clocked core_clk at {facts[name]['period']:g} ns, "
                              f"the SDC at {idle['clocks']['core_clk']:g} ns")


def write(report, lines):
    print("\n".join(lines))
    path = Path(report)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Idle and full-load standard-cell power.")
    parser.add_argument("--database", required=True)
    parser.add_argument("--netlist", required=True, help="netlist that both activity runs simulated")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--idle", required=True, help="idle activity, .vcd or .saif")
    parser.add_argument("--idle-scope", default="venc_idle_tb/dut")
    parser.add_argument("--full", required=True, help="workload activity, .vcd or .saif")
    parser.add_argument("--full-scope", default="venc_dump/bench/dut")
    parser.add_argument("--corner", default="slow", choices=sorted(LIBERTY))
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--report", required=True)
    parser.add_argument("--full-activity-only", action="store_true",
                        help="accept a full-load run that failed the bench's pass timing alone")
    args = parser.parse_args()

    try:
        for path in (args.database, args.netlist, args.sdc, args.spef, args.idle, args.full):
            if not os.access(path, os.R_OK):
                raise CannotJudge(f"{path} cannot be read")
        facts = {}
        for name, path in (("idle", args.idle), ("full", args.full)):
            facts[name] = run_log(path, name, args.netlist, args.full_activity_only)
            facts[name]["window"] = window_us(path)
            if facts[name]["window"] <= 0.0:
                raise CannotJudge(f"{path} covers no time")
        idle = measure(args, "idle", args.idle, args.idle_scope)
        if args.full_activity_only:
            same_period(facts, idle)
        full = measure(args, "full", args.full, args.full_scope)
        verdict, lines = judge(args, idle, full, facts)
    except CannotJudge as error:
        write(args.report, [f"POWER ERROR: {error}"])
        return 2
    except Exception as error:
        write(args.report, [f"POWER ERROR: the report crashed, {type(error).__name__}: {error}"])
        return 2
    write(args.report, lines)
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
