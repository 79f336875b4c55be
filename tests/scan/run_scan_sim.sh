#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_scan_sim.sh   shift simulation of the stitched netlist
# ----------------------------------------------------------------------

# Exits 0 when every chain shifts as listed, 1 when one does not, and 2
# when the shift could not be judged.
set -eEuo pipefail
trap 'echo "ERROR: $BASH_COMMAND failed"; exit 2' ERR
cd "$(dirname "$0")/../.."

build_dir=${BUILD_DIR:-build/venc}
database=${DATABASE:-$build_dir/6_scan.odb}
chain_file=${CHAIN_FILE:-$build_dir/6_scan_chains.txt}
work=${WORK_DIR:-$build_dir/scan_sim}
mkdir -p "$work"

if [[ -z ${FLOW_HOME:-} || -z ${PDK_ROOT:-} ]]; then
  echo "ERROR: FLOW_HOME and PDK_ROOT must be set"
  exit 2
fi
for input in "$database" "$chain_file"; do
  if [[ ! -s $input ]]; then
    echo "ERROR: $input is missing"
    exit 2
  fi
done

# ======================================================================
# Netlist and cell models
# ======================================================================

cat > "$work/write_netlist.tcl" <<EOF
source flow/venc/config.tcl
source flow/lib/flow.tcl
read_kit_views
read_db $database
write_verilog $work/venc_scan.v
EOF
openroad -no_init -exit -threads 2 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1

kit_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
sram_libs=$(printf "$sram_lib/%s_slow_1p08V_125C.lib " \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist)

# The SRAMs are empty shells, because no flop takes their outputs while
# the chains shift.
yosys -q -p "read_liberty -ignore_miss_func $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1
yosys -q -p "read_liberty -lib $sram_libs; write_verilog -noattr -blackboxes $work/srams.v" \
  > "$work/srams.log" 2>&1

# ======================================================================
# Build
# ======================================================================

verilator --binary --timing -j 3 --top-module venc_scan_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --Mdir "$work/obj" -o venc_scan_tb \
  tests/scan/venc_scan_tb.sv tests/scan/sg13g2_slgcp_1.sv \
  "$work/cells.v" "$work/srams.v" "$work/venc_scan.v" \
  > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "ERROR: the bench does not build"; exit 2; }

# ======================================================================
# Shift
# ======================================================================

# Flops start at random values, which the shift must flush.
if "$work/obj/venc_scan_tb" +verilator+rand+reset+2 +verilator+seed+1 "+chains=$chain_file" \
    > "$work/shift.log" 2>&1; then
  status=0
else
  status=1
fi
grep -v '^- ' "$work/shift.log"

if [[ $status -eq 0 ]] && grep -q '^PASS' "$work/shift.log"; then
  echo PASS
  exit 0
elif grep -q 'FAIL:' "$work/shift.log"; then
  echo FAIL
  exit 1
fi
echo "ERROR: the simulation ended without a verdict"
exit 2
