#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_bench.sh   build the testbench and run its runs locally
# ----------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench/sim}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# ======================================================================
# Arguments
# ======================================================================

tests=()
extra=()
for argument in "$@"; do
  case $argument in
    +*) extra+=("$argument") ;;
    *)  tests+=("$argument") ;;
  esac
done

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
mapfile -t macros < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# ======================================================================
# Kit models
# ======================================================================

# The kit cells of the wrappers get small behavioural models here, because
# the PDK's Verilog models need the delayed nets of their specify blocks,
# which Verilator does not drive. Sign-off builds its own from Liberty.

cat > "$build/kit_cells.sv" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_mux2_1 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule
EOF

models=("$build/kit_cells.sv" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in "${macros[@]}"; do
  models+=("$sram/$macro.v")
done

# ======================================================================
# Build
# ======================================================================

verilator --binary --timing --timescale 1ns/1ps -j 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -Irtl --top-module venc_tb --Mdir "$build/obj" -o bench \
  "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$build/build.log"; echo "build failed, see $build/build.log"; exit 2; }

# ======================================================================
# Runs
# ======================================================================

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$run" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  if [ ${#tests[@]} -gt 0 ] && [[ ! " ${tests[*]} " =~ " $test " ]]; then
    continue
  fi
  log=$build/run.$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $run "${extra[@]}" "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^FIGURE ' -e '^- ' -e '^\s*$' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-4s  %-32s  %6.1f s  %s\n' "$verdict" "$name" "$seconds" \
    "$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '^FIGURE' "$log" || true)"
done

exit $failed
