#!/bin/bash
# ----------------------------------------------------------------------
# run_xprop.sh   four-state reset check on a venc netlist
# ----------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/venc/1_synth.v}
work=${XPROP_WORK:-$root/build/xprop}
limit_s=${XPROP_TIMEOUT_S:-900}

error() {
  echo "xprop: $*"
  echo "ERROR"
  exit 2
}

# ======================================================================
# Inputs
# ======================================================================

for tool in iverilog vvp timeout sed grep; do
  command -v "$tool" >/dev/null || error "$tool not found"
done

[ -n "${PDK_ROOT:-}" ] || error "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=$root/tests/xprop/venc_xprop_tb.sv

for file in "$netlist" "$bench" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -s "$file" ] || error "$file is missing or empty"
done

mkdir -p "$work" || error "cannot create $work"
echo "xprop: netlist $netlist ($(date -u -r "$netlist" '+%Y-%m-%d %H:%M UTC'))"
echo "xprop: $(iverilog -V 2>&1 | head -n 1)"

# ======================================================================
# Models
# ======================================================================

# The bench wraps the kit's flop to give Q a delay, so the kit's module
# is renamed in a copy of the cell models.
sed 's/^module sg13g2_dfrbpq_1 /module sg13g2_dfrbpq_1_kit /' \
  "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v" || error "cannot copy the cell models"
[ "$(grep -c '^module sg13g2_dfrbpq_1_kit ' "$work/sg13g2_stdcell.v")" = 1 ] \
  || error "sg13g2_dfrbpq_1 not found once in the cell models"

# Any other flop or latch would race without the delay.
others=$(grep -o '^ *sg13g2_\(s\?df\|dl[hl]\)[a-z0-9_]*' "$netlist" | sort -u | grep -v -x ' *sg13g2_dfrbpq_1')
[ -z "$others" ] || error "no delayed model for $(echo $others)"

# Each macro takes the kit's timing view, whose 1 ns clock-to-output path
# needs -gspecify. The functional view has none and would race the flops.
macros=()
for name in $(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u); do
  [ -s "$srams/$name.v" ] || error "no model for macro $name"
  macros+=("$srams/$name.v")
done
[ ${#macros[@]} -gt 0 ] || error "no SRAM macro found in the netlist"

# ======================================================================
# Build and run
# ======================================================================

start=$(date +%s)
iverilog -g2012 -gspecify -s venc_xprop_tb -o "$work/venc_xprop.vvp" \
  "$bench" "$netlist" "$work/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "${macros[@]}" > "$work/build.log" 2>&1
status=$?
# The kit's models give two known notes in Icarus, which are left out.
grep -v -e 'sorry: ifnone with an edge-sensitive path' -e 'Timing checks are not supported' \
  "$work/build.log" | tail -n 20
[ $status -eq 0 ] || error "iverilog failed with status $status"
echo "xprop: build took $(( $(date +%s) - start )) s"

start=$(date +%s)
timeout "$limit_s" vvp -n "$work/venc_xprop.vvp" > "$work/sim.log" 2>&1
status=$?
grep -v '^VCD info' "$work/sim.log" | tail -n 30
echo "xprop: simulation took $(( $(date +%s) - start )) s"

# ======================================================================
# Verdict
# ======================================================================

[ $status -eq 124 ] && error "simulation timed out after $limit_s s"

if grep -q '^XPROP FAIL' "$work/sim.log"; then
  echo "FAIL"
  exit 1
fi

if [ $status -ne 0 ] || ! grep -q '^XPROP PASS' "$work/sim.log"; then
  error "simulation ended with status $status and no verdict"
fi

echo "PASS"
exit 0
