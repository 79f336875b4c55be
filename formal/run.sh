#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh   formal proofs of the mutant survivors
# ----------------------------------------------------------------------

set -uo pipefail

output=build/formal
export YOSYS_MAX_THREADS=4

rm -rf "$output"
mkdir -p "$output"
formal/mutate.sh "$output/mutants" || exit 1

status=0
summary=()

# Runs one proof into its own log and records its verdict and time.
# A time-out, a crash or an undecided proof is a failure like any other.
prove() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict=PASS

  timeout 600 "$@" > "$output/$name.log" 2>&1 || verdict=FAIL
  if [[ $verdict == FAIL ]]; then
    status=1
    tail -20 "$output/$name.log"
  fi
  summary+=("$(printf '%-24s %-5s %4d s' "$name" "$verdict" $((SECONDS - start)))")
}

# ======================================================================
# Miters by k-induction
# ======================================================================

prove survivor0_miter  sby -f formal/venc_dct.sby -d "$output/survivor0_miter" survivor0
prove survivor20_miter sby -f formal/venc_rate.sby -d "$output/survivor20_miter" survivor20
prove survivor91_miter sby -f formal/venc_dct.sby -d "$output/survivor91_miter" survivor91

# ======================================================================
# Equivalence of everything else in venc_dct
# ======================================================================

prove survivor0_equiv env MODULE=venc_dct \
  MUTANT="$output/mutants/survivor0.sv" OUTPUT="$output/survivor0_equiv" \
  EXCLUDE="col_slice_last pipe_slice_last sb_wr_slice_last" \
  yosys -c formal/venc_equiv.tcl

prove survivor91_equiv env MODULE=venc_dct \
  MUTANT="$output/mutants/survivor91.sv" OUTPUT="$output/survivor91_equiv" \
  EXCLUDE="col_slice_first pipe_slice_first sb_wr_slice_first" \
  yosys -c formal/venc_equiv.tcl

# ======================================================================
# Slice buffer ports under survivor 13
# ======================================================================

prove survivor13 formal/survivor13/run.sh

# ======================================================================
# Read slots and survivors 13 and 20 of the 148.5 MHz grade
# ======================================================================

prove venc_148_slots formal/venc_148_slots.sh
prove venc_148_survivor13 formal/venc_148_survivor13/run.sh
prove venc_148_survivor20 formal/venc_148_survivor20/run.sh

# ======================================================================
# Summary
# ======================================================================

printf '%s\n' "${summary[@]}" | tee "$output/summary.txt"
exit $status
