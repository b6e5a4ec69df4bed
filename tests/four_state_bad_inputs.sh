#!/usr/bin/env bash
# Usage: tests/four_state_bad_inputs.sh
# Each case is a sed script that takes the reset from one control flop in a
# copy of the RTL, and the four-state check must fail on that copy.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/four_state/bad_inputs
check=$root/scripts/four_state/run.sh
misses=0
results=()

record() {
  results+=("$(printf '%-6s %-22s %s' "$1" "$2" "$3")")
  if [[ $1 == miss ]]; then
    misses=$((misses + 1))
  fi
}

rm -rf "$work"
mkdir -p "$work"

# GOOD INPUTS
if "$check" "$root/rtl" "$work/good" > "$work/good.log" 2>&1; then
  record pass good "no unknown control output"
else
  record miss good "the unchanged RTL fails, see $work/good.log"
fi

# DAMAGED RTL
# name, RTL file that the sed script edits, output expected to go unknown
cases=(
  "merge_unreset stream_merge.sv m_axis_tvalid"
  "partition_unreset thp_partition.sv line_valid"
)
for entry in "${cases[@]}"; do
  read -r name file signal <<< "$entry"
  folder=$work/$name
  mkdir -p "$folder"
  cp -r "$root/rtl" "$folder/rtl"
  sed -i -f "$root/tests/cases/four_state_$name.sed" "$folder/rtl/$file"
  if cmp -s "$root/rtl/$file" "$folder/rtl/$file"; then
    record miss "$name" "the sed script no longer changes $file"
    continue
  fi
  if "$check" "$folder/rtl" "$folder" > "$folder/check.log" 2>&1; then
    record miss "$name" "check passed, see $folder/check.log"
  elif ! grep -q '^FOUR-STATE FAIL' "$folder/check.log"; then
    record miss "$name" "check stopped without a result, see $folder/check.log"
  elif ! grep -q "^UNKNOWN .*$signal" "$folder/check.log"; then
    record miss "$name" "no unknown $signal, see $folder/check.log"
  else
    record pass "$name" "$(grep -m 1 "^UNKNOWN .*$signal" "$folder/check.log")"
  fi
done

# RESULT
printf '%s\n' "${results[@]}" | tee "$work/bad_inputs.txt"
if [[ $misses -gt 0 ]]; then
  echo "four-state bad inputs: $misses misses" | tee -a "$work/bad_inputs.txt"
  exit 1
fi
echo "four-state bad inputs: pass" | tee -a "$work/bad_inputs.txt"
