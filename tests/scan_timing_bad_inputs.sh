#!/usr/bin/env bash
# Usage: tests/scan_timing_bad_inputs.sh
# BUILD_DIR names the good build (default build/), SCAN_TIMING_PARTITION_RUN,
# SCAN_TIMING_TOP_RUN and SCAN_TIMING_PARTITION_VIEWS its sign-off runs and
# the partition's views where they lie elsewhere, as an ECO's do, and
# SCAN_TIMING_OUTPUT the folder that the cases are written under.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
good=$(readlink -m "${BUILD_DIR:-$root/build}")
work=$(readlink -m "${SCAN_TIMING_OUTPUT:-$root/build/scan_timing}")/bad_inputs
damage=$root/tests/cases/scan_timing_damage.sh
misses=0
results=()
declare -A good_folder=(
  [signoff/thp_partition]=$(readlink -m "${SCAN_TIMING_PARTITION_RUN:-$good/signoff/thp_partition}")
  [signoff/thp_top]=$(readlink -m "${SCAN_TIMING_TOP_RUN:-$good/signoff/thp_top}")
  [thp_partition/views]=$(readlink -m "${SCAN_TIMING_PARTITION_VIEWS:-$good/thp_partition/views}")
)
unset SCAN_TIMING_LEVELS SCAN_TIMING_CORNERS SCAN_TIMING_JOBS SCAN_TIMING_PERIOD_NS \
  SCAN_TIMING_PARTITION_RUN SCAN_TIMING_TOP_RUN SCAN_TIMING_PARTITION_VIEWS

record() {
  results+=("$(printf '%-6s %-24s %s' "$1" "$2" "$3")")
  if [[ $1 == miss ]]; then
    misses=$((misses + 1))
  fi
}

# A build folder of links to every input of the good build, so that a case
# can replace one.
link_inputs() {
  local folder=$1
  local entry parent file
  for entry in "signoff/thp_partition layout/final.v" "signoff/thp_top layout/final.v" \
    "signoff/thp_partition parasitics/slow_1p08V_125C.spef" "signoff/thp_partition parasitics/fast_1p32V_m40C.spef" \
    "signoff/thp_top parasitics/slow_1p08V_125C.spef" "signoff/thp_top parasitics/fast_1p32V_m40C.spef" \
    "thp_partition/views thp_partition_slow.lib" "thp_partition/views thp_partition_fast.lib"; do
    read -r parent file <<< "$entry"
    mkdir -p "$(dirname "$folder/$parent/$file")"
    ln -sf "$(readlink -f "${good_folder[$parent]}/$file")" "$folder/$parent/$file"
  done
}

# $1 build folder, $2 output folder; the rest are settings.
run_check() {
  local build=$1 output=$2
  shift 2
  mkdir -p "$output"
  env BUILD_DIR="$build" SCAN_TIMING_OUTPUT="$output" "$@" "$root/scripts/scan_timing.sh" > "$output/run.log" 2>&1
}

# GOOD INPUTS
rm -rf "$work"
link_inputs "$work/good/build"
run_check "$work/good/build" "$work/good/output" SCAN_TIMING_JOBS=4
echo $? > "$work/good/status"

# CASES
# A case passes when the check exits with an error and gives a FAIL line
# that matches the expected pattern, and the good inputs give no such line.
# Four cases run at once, each with one session at a time.
cases=(
  flop_sce_tied
  flop_sce_tied_flat
  gate_test_enable_tied
  period_short
  period_long
  partition_spef_missing
  view_missing
  wrong_level_spef
  top_unannotated
  output_in_inputs
  session_crash
)
for name in "${cases[@]}"; do
  folder=$work/cases/$name
  link_inputs "$folder/build"
  if ! "$damage" "$name" "$folder/build" > "$folder/case.txt" 2> "$folder/damage.log"; then
    echo "damage failed" > "$folder/status"
    continue
  fi
  read -r -a settings <<< "$(sed -n 's/^ENV //p' "$folder/case.txt")"
  memory=$(sed -n 's/^MEMORY_KB //p' "$folder/case.txt")
  while (( $(jobs -r | wc -l) >= 4 )); do
    wait -n
  done
  (
    if [[ -n $memory ]]; then
      ulimit -v "$memory"
    fi
    run_check "$folder/build" "$folder/output" SCAN_TIMING_JOBS=1 "${settings[@]}"
    echo $? > "$folder/status"
  ) &
done
wait

for name in "${cases[@]}"; do
  folder=$work/cases/$name
  status=$(cat "$folder/status" 2>/dev/null || echo none)
  expected=$(sed -n 's/^EXPECT //p' "$folder/case.txt" 2>/dev/null)
  log=$folder/output/run.log
  if [[ $status == "damage failed" || -z $expected ]]; then
    record miss "$name" "no damaged copy, see $folder/damage.log"
  elif [[ $status == 0 ]]; then
    record miss "$name" "scan_timing passed, expected '$expected'"
  elif ! grep -qE -- "$expected" "$log"; then
    record miss "$name" "no line matching '$expected', see $log"
  elif grep -qE -- "$expected" "$work/good/output/run.log"; then
    record miss "$name" "'$expected' matches on the good inputs too"
  else
    record pass "$name" "$(grep -m 1 -E -- "$expected" "$log")"
  fi
done

# RESULT
{
  echo "good inputs: ${good_folder[signoff/thp_partition]}, ${good_folder[signoff/thp_top]} and" \
    "${good_folder[thp_partition/views]}, exit status $(cat "$work/good/status")"
  printf '%s\n' "${results[@]}"
} | tee "$work/bad_inputs.txt"
if [[ $misses -gt 0 ]]; then
  echo "scan timing bad inputs: $misses misses" | tee -a "$work/bad_inputs.txt"
  exit 1
fi
echo "scan timing bad inputs: pass" | tee -a "$work/bad_inputs.txt"
