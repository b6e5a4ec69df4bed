#!/usr/bin/env bash
# Usage: tests/scan_shift_bad_inputs.sh
# SCAN_PARTITION_NETLIST, SCAN_TOP_NETLIST, SCAN_PARTITION_REPORT and
# SCAN_TOP_REPORT override the final netlists and scan reports of the two
# levels. SCAN_LEVELS limits the run to some levels.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/scan_shift/bad_inputs
check=$root/scripts/scan_shift/run.sh
damage=$root/tests/cases/scan_shift_damage.py
levels=${SCAN_LEVELS:-thp_partition thp_top}
partition_netlist=${SCAN_PARTITION_NETLIST:-$root/build/thp_partition/6_final.v}
partition_report=${SCAN_PARTITION_REPORT:-$root/build/thp_partition/reports/scan_chains.txt}
declare -A netlist=(
  [thp_partition]=$partition_netlist
  [thp_top]=${SCAN_TOP_NETLIST:-$root/build/thp_top/6_final.v}
)
declare -A report=(
  [thp_partition]=$partition_report
  [thp_top]=${SCAN_TOP_REPORT:-$root/build/thp_top/reports/scan_chains.txt}
)
misses=0
results=()

record() {
  results+=("$(printf '%-6s %-28s %s' "$1" "$2" "$3")")
  if [[ $1 == miss ]]; then
    misses=$((misses + 1))
  fi
}

selected() {
  [[ " $levels " == *" $1 "* ]]
}

run_check() {
  local level=$1 level_netlist=$2 folder=$3
  env SCAN_REPORT="${report[$level]}" SCAN_PARTITION_REPORT="$partition_report" \
    SCAN_SHIFT_BUILD="$folder/run" "$check" "$level" "$level_netlist" "$partition_netlist" \
    > "$folder/check.log" 2>&1
}

rm -rf "$work"
mkdir -p "$work"

# GOOD NETLISTS
for level in $levels; do
  folder=$work/good_$level
  mkdir -p "$folder"
  if run_check "$level" "${netlist[$level]}" "$folder"; then
    record pass "good $level" "$(grep '^SCAN SHIFT PASS' "$folder/check.log")"
  else
    record miss "good $level" "the good netlist fails, see $folder/check.log"
  fi
done

# DAMAGED NETLISTS
# level, case and its arguments for tests/cases/scan_shift_damage.py
cases=(
  "thp_partition swap 0 1 100"
  "thp_partition tie 2 300"
  "thp_top tie 19 200"
)
for entry in "${cases[@]}"; do
  read -r level kind arguments <<< "$entry"
  name="$level ${kind} ${arguments// /,}"
  if ! selected "$level"; then
    record skip "$name" "$level not in SCAN_LEVELS"
    continue
  fi
  listing=$work/good_$level/run/chains.txt
  folder=$work/${level}_${kind}
  mkdir -p "$folder"
  # shellcheck disable=SC2086
  if ! python3 "$damage" "$listing" "${netlist[$level]}" "$folder/netlist.v" "$kind" $arguments \
      > "$folder/damage.log" 2>&1; then
    record miss "$name" "damaged copy not written, see $folder/damage.log"
    continue
  fi
  run_check "$level" "$folder/netlist.v" "$folder"
  status=$?
  if [[ $status -eq 0 ]]; then
    record miss "$name" "check passed, see $folder/check.log"
  elif ! grep -q '^SCAN SHIFT FAIL: .* fail the shift' "$folder/check.log"; then
    record miss "$name" "the shift itself did not fail, see $folder/check.log"
  else
    record pass "$name" "$(grep -m 1 '^CHAIN .* FAIL' "$folder/check.log")"
  fi
done

# RESULT
printf '%s\n' "${results[@]}" | tee "$work/bad_inputs.txt"
if [[ $misses -gt 0 ]]; then
  echo "scan shift bad inputs: $misses misses" | tee -a "$work/bad_inputs.txt"
  exit 1
fi
echo "scan shift bad inputs: pass" | tee -a "$work/bad_inputs.txt"
