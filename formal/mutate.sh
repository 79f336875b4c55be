#!/usr/bin/env bash
# ----------------------------------------------------------------------
# mutate.sh   mutant copies of the RTL for the formal proofs
# ----------------------------------------------------------------------

set -euo pipefail

out=${1:?usage: formal/mutate.sh OUTPUT_DIR}
mkdir -p "$out"

# Each copy renames its module with a _mutant suffix and applies the sed
# edits of one survivor. A copy fails unless diff counts exactly the expected
# changed lines, so that an RTL edit cannot leave a mutant silently unapplied.
mutate() {
  local name=$1 source=$2 module=$3 expected=$4
  shift 4
  local target=$out/$name.sv

  sed -e "s/^module $module\b/module ${module}_mutant/" "$@" "$source" > "$target"

  local changed
  changed=$(diff "$source" "$target" | grep -c '^[<>]' || true)
  if [[ $changed -ne $expected ]]; then
    echo "mutate: $name changed $changed lines of $source, expected $expected" >&2
    exit 1
  fi
  echo "mutate: $name written to $target"
}

# survivor 0: col_slice_last loses its reset
mutate survivor0 rtl/venc_dct.sv venc_dct 3 \
  -e "/^      col_slice_last  <= 1'b0;\$/d"

# survivor 20: tail[2] stuck at 0 in the decide compare
mutate survivor20 rtl/venc_rate.sv venc_rate 4 \
  -e 's/^  assign decide = tail == TAIL_DECIDE;$/  assign decide = {tail[3], 1'"'"'b0, tail[1:0]} == TAIL_DECIDE;/'

# survivor 91: col_slice_first loads at every pass end, copy_pending or not
mutate survivor91 rtl/venc_dct.sv venc_dct 4 \
  -e '/^          col_slice_first <= copy_slice_first;$/d' \
  -e 's/^        if (copy_pending) begin$/        col_slice_first <= copy_slice_first;\n&/'
