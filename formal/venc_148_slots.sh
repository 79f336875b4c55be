#!/usr/bin/env bash
# ----------------------------------------------------------------------
# venc_148_slots.sh   slot proof of the 148.5 MHz grade and its mutant
# ----------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
output=build/formal/venc_148_slots

fail() {
  echo "venc_148_slots: $*"
  echo "venc_148_slots: FAIL"
  exit 1
}

for tool in yosys sby yices-smt2 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
rm -rf "$output"
mkdir -p "$output" || fail "cannot create $output"
start=$SECONDS

# ======================================================================
# Mutant
# ======================================================================

# The second read-ahead slot moves one cycle earlier, next to the first.
sed "s/tail == 4'd2 ||/tail == 4'd1 ||/" venc_148/rtl/venc_rate.sv > "$output/venc_rate_one_cycle.sv"
cmp -s venc_148/rtl/venc_rate.sv "$output/venc_rate_one_cycle.sv" && fail "the mutant is equal to venc_rate.sv"

# ======================================================================
# Proofs
# ======================================================================

# The one_cycle task carries expect fail, so sby returns 0 only when the
# proof passes and the mutant fails.
timeout 600 sby -f --sequential --prefix "$output/slots" formal/venc_148_slots.sby prove one_cycle \
  > "$output/sby.log" 2>&1
status=$?
grep -E "summary: +(successful|failed assertion)|DONE" "$output/sby.log"

for task in prove one_cycle; do
  [ -s "$output/slots_$task/status" ] || fail "$task left no status"
done
grep -qx "PASS" <(cut -d' ' -f1 "$output/slots_prove/status") || fail "the proof did not pass, see $output/sby.log"
grep -qx "FAIL" <(cut -d' ' -f1 "$output/slots_one_cycle/status") || fail "the mutant was not caught, see $output/sby.log"
[ $status -eq 0 ] || fail "sby returned $status, see $output/sby.log"

echo "venc_148_slots: $((SECONDS - start)) s"
echo "venc_148_slots: PASS"
