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
mapfile -t macros < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))')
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
  plusargs=()
  verdict="IDLE PASS"
else
  top=venc_dump
  bench=(tb/venc_tb.sv tests/power/venc_dump.sv)
  period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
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
if ! grep -q "^$verdict" "$build/run.log" || grep -q -e 'FAIL' -e '%Error' -e '%Fatal' "$build/run.log"; then
  grep -m 5 -e 'FAIL' -e '%Error' -e '%Fatal' "$build/run.log" || tail -n 5 "$build/run.log"
  echo "POWER DUMP ERROR: the $run run did not pass, see $build/run.log"
  exit 2
fi
if [ "$run" = workload ] && ! grep -q "^FIGURE mb_cycles" "$build/run.log"; then
  echo "POWER DUMP ERROR: the workload run printed no FIGURE mb_cycles, see $build/run.log"
  exit 2
fi
if [ ! -s "$output" ]; then
  echo "POWER DUMP ERROR: the $run run wrote no activity to $output"
  exit 2
fi

# The report checks that the activity belongs to the netlist it times.
{
  echo "netlist $netlist $(sha256sum < "$netlist" | cut -d' ' -f1)"
  cat "$build/run.log"
} > "$run_log"
echo "power dump: $run activity in $output ($(du -h "$output" | cut -f1)), log $run_log"
