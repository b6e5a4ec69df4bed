#!/usr/bin/env bash
# Usage: tests/topmetal2_bad_inputs.sh
# CHECK_LEVEL and CHECK_GDS override the level and its final GDS that is
# copied as the good input, CHECK_WORK the folder for the cases.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${CHECK_LEVEL:-thp_partition}
work=${CHECK_WORK:-$root/build/topmetal2}
check=$root/scripts/topmetal2.py
damage=$root/tests/cases/topmetal2_damage.py
good_gds=${CHECK_GDS:-$root/build/$level/6_final.gds}
layer_map=${CHECK_LAYER_MAP:-${FLOW_HOME:-}/platforms/ihp-sg13g2/sg13g2.map}
klayout_run=(klayout -b -r)
misses=0
results=()

record() {
  results+=("$(printf '%-6s %-24s %s' "$1" "$2" "$3")")
  if [[ $1 == miss ]]; then
    misses=$((misses + 1))
  fi
}

# The check on one case folder, with any extra settings given as
# NAME=value after the folder and GDS.
run_check() {
  local folder=$1 gds=$2
  shift 2
  env CHECK_LEVEL=$level CHECK_GDS="$gds" CHECK_LAYER_MAP="$layer_map" CHECK_REPORT="$folder/topmetal2.txt" "$@" \
    "${klayout_run[@]}" "$check" > "$folder/check.log" 2>&1
}

# GOOD INPUT
rm -rf "$work/good" "$work/cases"
mkdir -p "$work/good" "$work/cases"
if ! cp "$good_gds" "$work/good/$level.gds"; then
  echo "no GDS $good_gds: run make gds-$level first"
  exit 1
fi
if run_check "$work/good" "$work/good/$level.gds"; then
  record pass good "no failure"
else
  record miss good "$(grep -c '^FAIL' "$work/good/check.log") failures, see $work/good/check.log"
fi

# A case passes when the exit status agrees with the expected line, which
# the check gives. A FAIL line must not come from the good input too.
judge() {
  local name=$1 status=$2 expected=$3
  local folder=$work/cases/$name
  if [[ -z $expected ]]; then
    record miss "$name" "no expected line, see $folder"
    return
  fi
  if [[ $expected == FAIL* && $status -eq 0 ]]; then
    record miss "$name" "check passed, expected '$expected'"
    return
  fi
  if [[ $expected == PASS* && $status -ne 0 ]]; then
    record miss "$name" "check failed, expected '$expected', see $folder/check.log"
    return
  fi
  if ! grep -E '^(PASS|FAIL)' "$folder/check.log" | cut -c1-${#expected} | grep -qxF -- "$expected"; then
    record miss "$name" "no line '$expected', see $folder/check.log"
    return
  fi
  if [[ $expected == FAIL* ]] && grep '^FAIL' "$work/good/check.log" | cut -c1-${#expected} | grep -qxF -- "$expected"; then
    record miss "$name" "'$expected' fails on the good input too"
    return
  fi
  record pass "$name" "$expected"
}

# DAMAGED LAYOUTS
for name in wide_pair_close wide_beside_narrow wide_pair_across_cells wide_pair_at_spacing pair_at_width \
    wide_pair_short_run; do
  folder=$work/cases/$name
  mkdir -p "$folder"
  if ! env DAMAGE_CASE="$name" DAMAGE_LEVEL="$level" DAMAGE_INPUT="$work/good/$level.gds" \
      DAMAGE_OUTPUT="$folder/$level.gds" "${klayout_run[@]}" "$damage" > "$folder/damage.log" 2>&1 \
      || [[ ! -f $folder/$level.gds ]]; then
    record miss "$name" "damaged copy not written, see $folder/damage.log"
    continue
  fi
  expected=$(sed -n 's/^EXPECT //p' "$folder/damage.log" | head -n 1)
  run_check "$folder" "$folder/$level.gds"
  judge "$name" $? "$expected"
  rm -f "$folder/$level.gds"
done

# INPUTS THAT CANNOT BE READ
mkdir -p "$work/cases/gds_missing"
run_check "$work/cases/gds_missing" "$work/cases/gds_missing/none.gds"
judge gds_missing $? "FAIL layout: check could not run"

mkdir -p "$work/cases/gds_unreadable"
head -c 4096 /dev/urandom > "$work/cases/gds_unreadable/$level.gds"
run_check "$work/cases/gds_unreadable" "$work/cases/gds_unreadable/$level.gds"
judge gds_unreadable $? "FAIL layout: check could not run"

mkdir -p "$work/cases/wrong_level"
other=$([[ $level == thp_top ]] && echo thp_partition || echo thp_top)
run_check "$work/cases/wrong_level" "$work/good/$level.gds" CHECK_LEVEL=$other
judge wrong_level $? "FAIL layout: check could not run"

mkdir -p "$work/cases/layer_map_missing"
run_check "$work/cases/layer_map_missing" "$work/good/$level.gds" \
  CHECK_LAYER_MAP="$work/cases/layer_map_missing/none.map"
judge layer_map_missing $? "FAIL layer map: check could not run"

mkdir -p "$work/cases/layer_map_without_topmetal2"
grep -v '^TopMetal2 ' "$layer_map" > "$work/cases/layer_map_without_topmetal2/layers.map"
run_check "$work/cases/layer_map_without_topmetal2" "$work/good/$level.gds" \
  CHECK_LAYER_MAP="$work/cases/layer_map_without_topmetal2/layers.map"
judge layer_map_without_topmetal2 $? "FAIL layer map: check could not run"

mkdir -p "$work/cases/report_unwritable"
touch "$work/cases/report_unwritable/reports"
run_check "$work/cases/report_unwritable" "$work/good/$level.gds" \
  CHECK_REPORT="$work/cases/report_unwritable/reports/topmetal2.txt"
judge report_unwritable $? "FAIL report file"

# RESULT
printf '%s\n' "${results[@]}" | tee "$work/bad_inputs.txt"
if [[ $misses -gt 0 ]]; then
  echo "topmetal2 bad inputs: $misses misses" | tee -a "$work/bad_inputs.txt"
  exit 1
fi
echo "topmetal2 bad inputs: pass" | tee -a "$work/bad_inputs.txt"
