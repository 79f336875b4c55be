#!/bin/bash
# ----------------------------------------------------------------------
# run.sh   grade survivor 13 proof with its self-checks
# ----------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
out=build/formal/venc_148_survivor13

fail() {
  echo "venc_148_survivor13: $*"
  echo "venc_148_survivor13: FAIL"
  exit 1
}

for tool in yosys sby yices-smt2 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
start=$(date +%s)

# ======================================================================
# Slice buffer copies
# ======================================================================

# The read bank copy sends every write to the bank being read.
sed 's/stage_macro \( *\)<= {wr_bank,/stage_macro \1<= {rd_bank,/' venc_148/rtl/venc_slice_buf.sv \
  > "$out/venc_slice_buf_read_bank.sv"
cmp -s venc_148/rtl/venc_slice_buf.sv "$out/venc_slice_buf_read_bank.sv" \
  && fail "the read bank copy is equal to venc_slice_buf.sv"

yosys -q -l "$out/mutant.log" -c formal/venc_148_survivor13/mutant.tcl >/dev/null \
  || fail "mutant generation failed, see $out/mutant.log"
grep -h -e "^venc_148_survivor13: " -e "Add input constant" "$out/mutant.log"

# ======================================================================
# Proofs
# ======================================================================

# ren_stuck and read_bank carry expect fail, so sby returns 0 only when
# the proofs pass, the cover is reached and both self-checks fail.
tasks="prove unknown through ren_stuck read_bank"
timeout 600 sby -f --sequential --prefix "$out/survivor13" \
  formal/venc_148_survivor13/venc_148_survivor13.sby $tasks > "$out/sby.log" 2>&1
status=$?
grep -E "summary: +(successful|failed assertion .* step|reached cover)|DONE" "$out/sby.log"

for task in $tasks; do
  [ -s "$out/survivor13_$task/status" ] || fail "$task left no status"
done
for task in prove unknown through; do
  grep -q "^PASS" "$out/survivor13_$task/status" || fail "$task did not pass, see $out/sby.log"
done

# A self-check counts only when the port that macro 3 feeds differs.
for task in ren_stuck read_bank; do
  grep -q "^FAIL" "$out/survivor13_$task/status" || fail "$task was not caught, see $out/sby.log"
  grep -q "failed assertion .*rd_data1_equal" "$out/survivor13_$task/logfile.txt" \
    || fail "$task failed elsewhere than rd_data1, see $out/sby.log"
done
[ $status -eq 0 ] || fail "sby returned $status, see $out/sby.log"

echo "venc_148_survivor13: $(( $(date +%s) - start )) s"
echo "venc_148_survivor13: PASS"
