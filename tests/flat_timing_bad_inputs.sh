#!/usr/bin/env bash
# Usage: tests/flat_timing_bad_inputs.sh
# FLAT_TOP_RUN and FLAT_PARTITION_RUN override the good sign-off runs.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/flat_timing/bad_inputs
damage=$root/tests/cases/flat_timing_damage.sh
misses=0
results=()

good_top=${FLAT_TOP_RUN:-$root/build/signoff/thp_top}
good_partition=${FLAT_PARTITION_RUN:-$root/build/signoff/thp_partition}
unset FLAT_MODES FLAT_CORNERS FLAT_JOBS FLAT_TOP_BUILD FLAT_PARTITION_BUILD \
  CLOCK_TREE_MAX_INSERTION_NS CLOCK_TREE_MAX_SKEW_NS

record() {
  results+=("$(printf '%-6s %-30s %s' "$1" "$2" "$3")")
  if [[ $1 == miss ]]; then
    misses=$((misses + 1))
  fi
}

# Links to every input of both sign-off runs, so that a case can replace one.
link_inputs() {
  local folder=$1
  local level file
  for level in thp_top thp_partition; do
    mkdir -p "$folder/$level/layout" "$folder/$level/parasitics"
  done
  for file in layout/final.v parasitics/slow_1p08V_125C.spef parasitics/typ_1p20V_25C.spef \
    parasitics/fast_1p32V_m40C.spef; do
    ln -sf "$(readlink -f "$good_top/$file")" "$folder/thp_top/$file"
    ln -sf "$(readlink -f "$good_partition/$file")" "$folder/thp_partition/$file"
  done
}

# $1 script, $2 folder with the level inputs, $3 output folder; the rest
# are settings.
run_script() {
  local script=$1 inputs=$2 output=$3
  shift 3
  mkdir -p "$output"
  case $script in
    flat_timing)
      env FLAT_TOP_RUN="$inputs/thp_top" FLAT_PARTITION_RUN="$inputs/thp_partition" FLAT_OUTPUT="$output" \
        FLAT_JOBS=4 "$@" "$root/scripts/flat_timing.sh"
      ;;
    clock_tree)
      env FLAT_TOP_RUN="$inputs/thp_top" FLAT_PARTITION_RUN="$inputs/thp_partition" CLOCK_TREE_OUTPUT="$output" \
        FLAT_JOBS=4 "$@" "$root/scripts/clock_tree.sh"
      ;;
  esac > "$output/run.log" 2>&1
}

# GOOD INPUTS
rm -rf "$work"
link_inputs "$work/good"
for script in flat_timing clock_tree; do
  run_script $script "$work/good" "$work/good/$script"
  echo $? > "$work/good/$script/status"
done

# CASES
# A case passes when its script exits with an error and gives a FAIL line
# that matches the expected pattern, and the good inputs give no such line.
cases=(
  partition_spef_missing
  top_spef_missing
  partition_run_missing
  build_folder_setting
  top_netlist_missing
  partition_unannotated
  top_unannotated
  wrong_level_spef
  partition_netlist_cut
  session_crash
  skew_limit_tight
  insertion_limit_loose
  top_clock_slew
)
for name in "${cases[@]}"; do
  folder=$work/cases/$name
  link_inputs "$folder"
  if ! "$damage" "$name" "$folder" > "$folder/case.txt" 2> "$folder/damage.log"; then
    echo "damage failed" > "$folder/status"
    continue
  fi
  script=$(sed -n 's/^SCRIPT //p' "$folder/case.txt")
  read -r -a settings <<< "$(sed -n 's/^ENV //p' "$folder/case.txt")"
  memory=$(sed -n 's/^MEMORY_KB //p' "$folder/case.txt")
  while (( $(jobs -r | wc -l) >= 4 )); do
    wait -n
  done
  (
    if [[ -n $memory ]]; then
      ulimit -v "$memory"
    fi
    run_script "$script" "$folder" "$folder/output" "${settings[@]}"
    echo $? > "$folder/status"
  ) &
done
wait

for name in "${cases[@]}"; do
  folder=$work/cases/$name
  status=$(cat "$folder/status" 2>/dev/null || echo none)
  script=$(sed -n 's/^SCRIPT //p' "$folder/case.txt" 2>/dev/null)
  expected=$(sed -n 's/^EXPECT //p' "$folder/case.txt" 2>/dev/null)
  log=$folder/output/run.log
  if [[ $status == "damage failed" || -z $expected ]]; then
    record miss "$name" "no damaged copy, see $folder/damage.log"
  elif [[ $status == 0 ]]; then
    record miss "$name" "$script passed, expected '$expected'"
  elif ! grep -qE -- "$expected" "$log"; then
    record miss "$name" "no line matching '$expected', see $log"
  elif grep -qE -- "$expected" "$work/good/$script/run.log"; then
    record miss "$name" "'$expected' matches on the good inputs too"
  else
    record pass "$name" "$(grep -m 1 -E -- "$expected" "$log")"
  fi
done

# RESULT
{
  echo "good inputs: top $good_top, partition $good_partition"
  for script in flat_timing clock_tree; do
    echo "good $script: exit status $(cat "$work/good/$script/status")"
  done
  printf '%s\n' "${results[@]}"
} | tee "$work/bad_inputs.txt"
if [[ $misses -gt 0 ]]; then
  echo "flat timing bad inputs: $misses misses" | tee -a "$work/bad_inputs.txt"
  exit 1
fi
echo "flat timing bad inputs: pass" | tee -a "$work/bad_inputs.txt"
