#!/usr/bin/env bash
# Usage: tests/handoff_bad_inputs.sh
# HANDOFF_DIR and HANDOFF_TOP override the good hand-off set and the top's
# build folder. The cases are written beside the hand-off set.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
good_set=$(readlink -m "${HANDOFF_DIR:-$root/build/handoff}")
good_top=$(readlink -m "${HANDOFF_TOP:-$root/build/thp_top}")
work=$(dirname "$good_set")/handoff_test
check=$root/scripts/handoff/check_views
damage=$root/tests/cases/handoff_damage.sh
misses=0
results=()

record() {
  results+=("$(printf '%-6s %-22s %s' "$1" "$2" "$3")")
  if [[ $1 == miss ]]; then
    misses=$((misses + 1))
  fi
}

# Links to every file of the good set, so that a case can replace one.
link_set() {
  local folder=$1
  local file
  (cd "$good_set" && find . -type f) | while read -r file; do
    mkdir -p "$folder/set/$(dirname "$file")"
    ln -s "$good_set/$file" "$folder/set/$file"
  done
}

# GOOD SET
rm -rf "$work"
mkdir -p "$work/good"
if [[ ! -f $good_set/manifest.txt ]]; then
  echo "no hand-off set in $good_set: run make handoff first"
  exit 1
fi
link_set "$work/good"
HANDOFF_DIR=$work/good/set HANDOFF_TOP=$good_top "$check" > "$work/good/check.log" 2>&1
good_status=$?
if [[ $good_status -eq 0 ]] && grep -q '^hand-off views: pass$' "$work/good/check.log"; then
  record pass good "no failure"
else
  record miss good "the good set fails, exit status $good_status, see $work/good/check.log"
fi

# CASES
# A case passes when the check exits with an error and gives a FAIL line
# that matches the expected pattern, and the good set gives no such line.
cases=(
  lef_direction
  lef_pin_missing
  lef_size
  lef_unparsed
  liberty_direction
  liberty_bus_narrow
  liberty_cut
  netlist_port_removed
  pin_order_missing
  pin_order_unparsed
  pin_order_direction
  pin_table_stale
  sdc_source
  sdc_unknown_pin
  spare_renamed
  database_missing
)
for name in "${cases[@]}"; do
  folder=$work/cases/$name
  mkdir -p "$folder"
  link_set "$folder"
  if ! "$damage" "$name" "$folder/set" > "$folder/case.txt" 2> "$folder/damage.log"; then
    record miss "$name" "no damaged copy, see $folder/damage.log"
    continue
  fi
  read -r -a settings <<< "$(sed -n 's/^ENV //p' "$folder/case.txt")"
  expected=$(sed -n 's/^EXPECT //p' "$folder/case.txt")
  env HANDOFF_DIR="$folder/set" HANDOFF_TOP="$good_top" "${settings[@]}" "$check" > "$folder/check.log" 2>&1
  status=$?
  if [[ -z $expected ]]; then
    record miss "$name" "no expected failure, see $folder/case.txt"
  elif [[ $status -eq 0 ]]; then
    record miss "$name" "check passed, expected '$expected'"
  elif ! grep -qE -- "$expected" "$folder/check.log"; then
    record miss "$name" "no line matching '$expected', see $folder/check.log"
  elif grep -qE -- "$expected" "$work/good/check.log"; then
    record miss "$name" "'$expected' matches on the good set too"
  else
    record pass "$name" "$(grep -m 1 -E -- "$expected" "$folder/check.log" | cut -c1-150)"
  fi
done

# RESULT
{
  echo "good set: $good_set, top build: $good_top"
  printf '%s\n' "${results[@]}"
} | tee "$work/bad_inputs.txt"
if [[ $misses -gt 0 ]]; then
  echo "hand-off bad inputs: $misses misses" | tee -a "$work/bad_inputs.txt"
  exit 1
fi
echo "hand-off bad inputs: pass" | tee -a "$work/bad_inputs.txt"
