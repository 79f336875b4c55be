#!/bin/bash
# ----------------------------------------------------------------------
# run.sh   grade survivor 20 proof with its self-check
# ----------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
out=build/formal/venc_148_survivor20
source=venc_148/rtl/venc_rate.sv

fail() {
  echo "venc_148_survivor20: $*"
  echo "venc_148_survivor20: FAIL"
  exit 1
}

for tool in yosys sby yices-smt2 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
start=$(date +%s)

# ======================================================================
# Mutants
# ======================================================================

# Writes a copy of the grade's venc_rate under a new module name with a
# new decide compare, and fails unless exactly those two lines changed.
mutate() {
  local name=$1 compare=$2
  local target=$out/$name.sv

  sed -e "s/^module venc_rate\$/module $name/" \
      -e "s/^  assign decide = tail == TAIL_DECIDE;\$/  assign decide = $compare == TAIL_DECIDE;/" \
      "$source" > "$target"

  local changed
  changed=$(diff "$source" "$target" | grep -c '^[<>]')
  [ "$changed" -eq 4 ] || fail "$name changed $((changed / 2)) lines of $source, expected 2"
  echo "venc_148_survivor20: $name written to $target"
}

# tail[2] stuck at 0 as drawn, and tail[0] stuck at 0 for the self-check
mutate venc_rate_survivor20 "{tail[3], 1'b0, tail[1:0]}"
mutate venc_rate_tail0 "{tail[3:1], 1'b0}"

# ======================================================================
# Proofs
# ======================================================================

# tail0 carries expect fail, so sby returns 0 only when the proof passes
# and the self-check fails.
tasks="prove tail0"
timeout 300 sby -f --sequential --prefix "$out/survivor20" \
  formal/venc_148_survivor20/venc_148_survivor20.sby $tasks > "$out/sby.log" 2>&1
status=$?
grep -E "summary: +(successful|failed assertion)|DONE" "$out/sby.log"

for task in $tasks; do
  [ -s "$out/survivor20_$task/status" ] || fail "$task left no status"
done
grep -q "^PASS" "$out/survivor20_prove/status" || fail "prove did not pass, see $out/sby.log"

# The self-check counts only when an output differs in a trace from reset.
grep -q "^FAIL" "$out/survivor20_tail0/status" || fail "tail0 was not caught, see $out/sby.log"
grep -q "returned FAIL for basecase" "$out/survivor20_tail0/logfile.txt" \
  || fail "tail0 failed outside a trace from reset, see $out/sby.log"
grep -q "failed assertion venc_148_survivor20_miter.outputs_equal" "$out/survivor20_tail0/logfile.txt" \
  || fail "tail0 failed elsewhere than the outputs, see $out/sby.log"
[ $status -eq 0 ] || fail "sby returned $status, see $out/sby.log"

echo "venc_148_survivor20: $(( $(date +%s) - start )) s"
echo "venc_148_survivor20: PASS"
