#!/usr/bin/env bash
# Usage: tests/cell_counts_bad_inputs.sh
# CHECK_BUILD overrides the partition's build folder whose databases are
# copied as the good input, CHECK_ROUTED its routed database (an ECO's,
# beside its base's earlier stages), CHECK_WORK the folder for the cases.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=thp_partition
work=${CHECK_WORK:-$root/build/cell_counts}
good_build=${CHECK_BUILD:-$root/build/$level}
good_routed=${CHECK_ROUTED:-$good_build/6_final.odb}
check=$root/scripts/cell_counts.tcl
damage=$root/tests/cases/cell_counts_damage.tcl
databases=(2_floorplan.odb 5_place.odb 6_final.odb)
openroad_run=(openroad -threads 1 -no_init -no_splash -exit)
misses=0
results=()

record() {
  results+=("$(printf '%-6s %-20s %s' "$1" "$2" "$3")")
  if [[ $1 == miss ]]; then
    misses=$((misses + 1))
  fi
}

run_check() {
  local folder=$1
  env -u CHECK_ROUTED CHECK_LEVEL=$level CHECK_BUILD="$folder" "${openroad_run[@]}" "$check" > "$folder/check.log" 2>&1
}

# A case passes when the exit status agrees with the expected line and the
# check gives that line.
judge() {
  local name=$1 folder=$2 status=$3 expected=$4
  if [[ -z $expected ]]; then
    record miss "$name" "no expected line, see $folder"
    return
  fi
  if [[ $expected == FAIL* && $status -eq 0 ]]; then
    record miss "$name" "check passed, expected '$expected'"
    return
  fi
  if [[ $expected != FAIL* && $status -ne 0 ]]; then
    record miss "$name" "check failed, expected '$expected', see $folder/check.log"
    return
  fi
  local line
  line=$(grep -F -- "$expected" "$folder/check.log" | head -n 1)
  if [[ $line != "$expected"* ]]; then
    record miss "$name" "no line '$expected', see $folder/check.log"
    return
  fi
  record pass "$name" "$line"
}

# GOOD INPUT
# The databases are copied first, because the flow may rewrite them.
rm -rf "$work/good" "$work/cases"
mkdir -p "$work/good" "$work/cases"
for database in "${databases[@]}"; do
  source=$good_build/$database
  if [[ $database == 6_final.odb ]]; then
    source=$good_routed
  fi
  if ! cp "$source" "$work/good/$database"; then
    echo "no database $source: run make finish-$level first"
    exit 1
  fi
done
run_check "$work/good"
judge good "$work/good" $? "PASS cell counts"

# The good databases stand in a case folder as links, except the one that
# the case replaces or leaves out.
case_folder() {
  local name=$1 replaced=$2
  local folder=$work/cases/$name
  mkdir -p "$folder"
  for database in "${databases[@]}"; do
    if [[ $database != "$replaced" ]]; then
      ln -s "$work/good/$database" "$folder/$database"
    fi
  done
}

# MISSING DATABASES
case_folder synthesised_missing 2_floorplan.odb
run_check "$work/cases/synthesised_missing"
judge synthesised_missing "$work/cases/synthesised_missing" $? "FAIL database: synthesised stage: missing"

case_folder placed_missing 5_place.odb
run_check "$work/cases/placed_missing"
judge placed_missing "$work/cases/placed_missing" $? "FAIL database: placed stage: missing"

# DAMAGED PLACED DATABASES
for name in unit_unknown class_unknown other_cell; do
  folder=$work/cases/$name
  case_folder "$name" 5_place.odb
  if ! env DAMAGE_CASE="$name" DAMAGE_INPUT="$work/good/5_place.odb" DAMAGE_OUTPUT="$folder/5_place.odb" \
      "${openroad_run[@]}" "$damage" > "$folder/damage.log" 2>&1 || [[ ! -f $folder/5_place.odb ]]; then
    record miss "$name" "damaged copy not written, see $folder/damage.log"
    continue
  fi
  expected=$(sed -n 's/^EXPECT //p' "$folder/damage.log" | head -n 1)
  run_check "$folder"
  judge "$name" "$folder" $? "$expected"
  rm -f "$folder/5_place.odb"
done

# DAMAGED ROUTED DATABASES
# A spare that an edit joins to a design net counts as logic and passes.
for name in spares_removed spare_in_use; do
  folder=$work/cases/$name
  case_folder "$name" 6_final.odb
  if ! env DAMAGE_CASE="$name" DAMAGE_INPUT="$work/good/6_final.odb" DAMAGE_OUTPUT="$folder/6_final.odb" \
      "${openroad_run[@]}" "$damage" > "$folder/damage.log" 2>&1 || [[ ! -f $folder/6_final.odb ]]; then
    record miss "$name" "damaged copy not written, see $folder/damage.log"
    continue
  fi
  expected=$(sed -n 's/^EXPECT //p' "$folder/damage.log" | head -n 1)
  run_check "$folder"
  judge "$name" "$folder" $? "$expected"
  rm -f "$folder/6_final.odb"
done

# RESULT
printf '%s\n' "${results[@]}" | tee "$work/bad_inputs.txt"
if [[ $misses -gt 0 ]]; then
  echo "cell counts bad inputs: $misses misses" | tee -a "$work/bad_inputs.txt"
  exit 1
fi
echo "cell counts bad inputs: pass" | tee -a "$work/bad_inputs.txt"
