#!/bin/bash
# ----------------------------------------------------------------------
# run.sh   survivor 13 proofs with their self-checks
# ----------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
out=build/formal/survivor13

fail() {
  echo "survivor13: $*"
  echo "survivor13: FAIL"
  exit 1
}

for tool in yosys sby yices-smt2 yosys-abc timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot create $out"
start=$(date +%s)

# ======================================================================
# Mutant copies
# ======================================================================

yosys -q -l "$out/mutant.log" -c formal/survivor13/mutant.tcl >/dev/null \
  || fail "mutant generation failed, see $out/mutant.log"
grep -h -e "^survivor13: inverter" -e "Add input constant" "$out/mutant.log"

# ======================================================================
# Proofs
# ======================================================================

# Tasks named on the command line replace the miter's default tasks. The
# expected failures (ren_stuck, one_cycle) carry expect fail in their sby
# files, so sby returns 0 only when every task ends as expected.
for job in survivor13 rate_port_use; do
  sby_file=formal/survivor13/$job.sby
  if [ "$job" = survivor13 ] && [ $# -gt 0 ]; then
    tasks="$*"
  else
    tasks=$(sby --dumpdefaults "$sby_file") || fail "cannot read $sby_file"
  fi

  timeout 600 sby -f --sequential --prefix "$out/$job" "$sby_file" $tasks \
    > "$out/$job.log" 2>&1
  status=$?
  grep -E "summary: +(successful|failed assertion|reached cover)|DONE" "$out/$job.log"

  for task in $tasks; do
    [ -s "$out/${job}_$task/status" ] || fail "$job $task left no status"
  done
  [ $status -eq 0 ] || fail "sby returned $status on $job, see $out/$job.log"
done

echo "survivor13: $(( $(date +%s) - start )) s"
echo "survivor13: PASS"
