#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh   quantizer input words of the 148.5 MHz grade
# ----------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/venc_148_reads
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# The clock gate cell gets a small behavioural model, as in the bench
# runner, because Verilator does not drive the delayed nets of the kit's.
cat > "$build/kit_cells.sv" <<'CELLS'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
CELLS

rtl=(rtl/venc_pkg.sv rtl/venc_clock_gate.sv
     rtl/venc_sram_1p.sv venc_148/rtl/venc_slice_buf.sv
     venc_148/rtl/venc_rate.sv venc_148/rtl/venc_quant.sv)
models=("$build/kit_cells.sv" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v")

verilator --binary --timing --assert --timescale 1ns/1ps -j 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module venc_148_reads_tb --Mdir "$build/obj" -o reads \
  "${rtl[@]}" "${models[@]}" tests/venc_148/venc_148_reads_tb.sv > "$build/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$build/build.log"; echo "build failed, see $build/build.log"; exit 2; }

"$build/obj/reads" "$@" > "$build/run.log" 2>&1
grep '^venc_148_reads' "$build/run.log"
grep -q -e '%Error' -e 'FAIL' "$build/run.log" && exit 1
grep -q '^venc_148_reads: PASS' "$build/run.log"
