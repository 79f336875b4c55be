#!/usr/bin/env bash
# ----------------------------------------------------------------------
# power_dump.sh   activity dump of a venc netlist run
# ----------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ] || [[ ! "$2" =~ ^(idle|workload)$ ]]; then
  echo "usage: $0 NETLIST idle|workload OUTPUT.vcd|OUTPUT.saif" >&2
  exit 2
fi
netlist=$1
run=$2
output=$3
build=$(dirname "$output")/$run
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

if [ ! -r "$netlist" ]; then
  echo "POWER DUMP ERROR: netlist $netlist cannot be read"
  exit 2
fi

# A speed grade names its own design description, whose macros and first
# clock (core_clk) the run takes.
design=${DESIGN:-design.json}
activity_only=${ACTIVITY_ONLY:-0}
if [[ ! "$activity_only" =~ ^[01]$ ]]; then
  echo "POWER DUMP ERROR: ACTIVITY_ONLY is '$activity_only', not 0 or 1"
  exit 2
fi
if [ ! -r "$design" ]; then
  echo "POWER DUMP ERROR: design description $design cannot be read"
  exit 2
fi
period=$(python3 -c '
import json, sys
clock = json.load(open(sys.argv[1]))["clocks"][0]
if clock["port"] != "core_clk" or not float(clock["period_ns"]) > 0:
    sys.exit(1)
print(clock["period_ns"])' "$design") \
  || { echo "POWER DUMP ERROR: the first clock of $design is not core_clk with a period"; exit 2; }

# ======================================================================
# Cell models
# ======================================================================

# Liberty gives the models of every cell but the clock gates, whose
# function is a state table. Those get a small model of their own.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $build/cells.v" \
  > "$build/cells.log" 2>&1 || { echo "POWER DUMP ERROR: cell models, see $build/cells.log"; exit 2; }

cat > "$build/clock_gates.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(*)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (output GCLK, input GATE, input CLK);
  reg enable;
  always @(*)
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule
EOF

sram=$kit/sg13g2_sram/verilog
models=("$build/cells.v" "$build/clock_gates.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
mapfile -t macros < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design")
for macro in "${macros[@]}"; do
  models+=("$sram/$macro.v")
done

# ======================================================================
# Build
# ======================================================================

case $output in
  *.saif) trace=--trace-saif ;;
  *.vcd)  trace=--trace ;;
  *)      echo "POWER DUMP ERROR: $output is neither .vcd nor .saif"; exit 2 ;;
esac

if [ "$run" = idle ]; then
  top=venc_idle_tb
  bench=(tests/power/venc_idle_tb.sv)
  plusargs=("+period_ns=$period")
  verdict="IDLE PASS"
else
  top=venc_dump
  bench=(tb/venc_tb.sv tests/power/venc_dump.sv)
  plusargs=(+test=workload "+period_ns=$period")
  verdict="BENCH PASS"
fi
run_log=${output%.*}.log

# Netlist nets are named _123_ by synthesis, so underscore signals are traced too.
verilator --binary --timing --timescale 1ns/1ps -j 2 "$trace" --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module "$top" --Mdir "$build/obj" -o bench \
  "$netlist" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$build/build.log" || true; echo "POWER DUMP ERROR: build failed, see $build/build.log"; exit 2; }

# ======================================================================
# Run
# ======================================================================

rm -f "$output" "$run_log"
"$build/obj/bench" +verilator+rand+reset+2 "${plusargs[@]}" "+dump=$output" > "$build/run.log" 2>&1 || true
status=pass
if ! grep -q "^$verdict" "$build/run.log" || grep -q -e 'FAIL' -e '%Error' -e '%Fatal' "$build/run.log"; then
  status=fail
fi

# Where core_clk is faster than mem_clk the input sets the pace, so the
# bench's pass times fail at full load. With ACTIVITY_ONLY=1 such a run
# keeps its activity when every fault that it printed is a pass time and
# the bench counted no other error, because an unprinted error could be of
# any kind.
if [ "$status" = fail ] && [ "$run" = workload ] && [ "$activity_only" = 1 ]; then
  pass_time='^BENCH FAIL [0-9.]+ ns: (slice [0-9]+ of [a-z0-9_]+ closed [0-9.]+|frame [0-9]+ of [a-z0-9_]+ done [0-9]+) core_clk cycles after the one before, its passes take (at least )?[0-9]+$'
  total='^BENCH FAIL workload: [0-9]+ errors$'
  timing_failures=$(grep -c -E "$pass_time" "$build/run.log" || true)
  counted=$(sed -n -E 's/^BENCH FAIL workload: ([0-9]+) errors$/\1/p' "$build/run.log")
  bench_period=$(sed -n -E 's/^bench: test workload, seed [0-9]+, core_clk period ([0-9.]+) ns, .*/\1/p' "$build/run.log")
  faults=$(grep -v -E -e "$pass_time" -e "$total" -e '^bench: stopped after [0-9]+ errors$' "$build/run.log" \
             | grep -i -E 'fail|error|fatal|assert|watchdog|mismatch' || true)

  if [ -n "$faults" ]; then
    echo "$faults" | head -n 5
    echo "power dump: the workload run reports faults other than pass timing"
  elif [ "$timing_failures" -eq 0 ] || [ "$counted" != "$timing_failures" ]; then
    echo "power dump: the bench counted ${counted:-no} errors against $timing_failures pass-timing failures"
  elif [ "$bench_period" != "$(printf '%.3f' "$period")" ]; then
    echo "power dump: the bench ran core_clk at ${bench_period:-an unknown period} ns, not $period ns"
  else
    status=timing
    note="ACTIVITY ONLY: the workload run failed its pass timing only, $timing_failures pass-timing failures at a core_clk period of $period ns"
  fi
fi

if [ "$status" = fail ]; then
  grep -m 5 -e 'FAIL' -e '%Error' -e '%Fatal' "$build/run.log" || tail -n 5 "$build/run.log"
  echo "POWER DUMP ERROR: the $run run did not pass, see $build/run.log"
  exit 2
fi
if [ "$status" = pass ] && [ "$run" = workload ] && ! grep -q "^FIGURE mb_cycles" "$build/run.log"; then
  echo "POWER DUMP ERROR: the workload run printed no FIGURE mb_cycles, see $build/run.log"
  exit 2
fi
if [ ! -s "$output" ]; then
  echo "POWER DUMP ERROR: the $run run wrote no activity to $output"
  exit 2
fi

# OpenROAD's VCD reader stops on a real value whose identifier code
# starts with '#', as the SRAM models' timing variables can get. Reals
# carry no activity, so their declarations and values leave the trace.
if [[ "$output" == *.vcd ]]; then
  awk '$1 == "$var" && $2 == "real" { next } /^r/ { next } { print }' "$output" > "$output.new" \
    && mv "$output.new" "$output" \
    || { echo "POWER DUMP ERROR: cannot remove the real variables from $output"; exit 2; }
  if grep -q -e '^r' -e '\$var real' "$output"; then
    echo "POWER DUMP ERROR: real variables remain in $output"
    exit 2
  fi
fi

# The report checks that the activity belongs to the netlist it times, and
# states a full-load run that failed its pass timing.
{
  echo "netlist $netlist $(sha256sum < "$netlist" | cut -d' ' -f1)"
  cat "$build/run.log"
  if [ "$status" = timing ]; then
    echo "$note"
  fi
} > "$run_log"
echo "power dump: $run activity in $output ($(du -h "$output" | cut -f1)), log $run_log"
if [ "$status" = timing ]; then
  echo "power dump: $note"
fi
