#!/usr/bin/env bash
# Usage: tests/utilisation_bad_inputs.sh
# CHECK_DATABASE overrides the partition's final database that is copied as
# the good input, CHECK_WORK the folder for the cases.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECK_WORK:-$root/build/utilisation}
check=$root/scripts/utilisation.tcl
damage=$root/tests/cases/utilisation_damage.tcl
good_database=${CHECK_DATABASE:-$root/build/thp_partition/6_final.odb}
openroad_run=(openroad -threads 1 -no_init -no_splash -exit)
misses=0
results=()

record() {
  results+=("$(printf '%-6s %-18s %s' "$1" "$2" "$3")")
  if [[ $1 == miss ]]; then
    misses=$((misses + 1))
  fi
}

run_check() {
  local folder=$1 database=$2
  env CHECK_DATABASE="$database" "${openroad_run[@]}" "$check" > "$folder/check.log" 2>&1
}

# GOOD INPUT
# The database is copied first, because the flow may rewrite it. A band
# failure of the good database is its own and is listed, not counted; the
# cases are set from its cell area.
rm -rf "$work/good" "$work/cases"
mkdir -p "$work/good" "$work/cases"
if ! cp "$good_database" "$work/good/thp_partition.odb"; then
  echo "no database $good_database: run make finish-thp_partition first"
  exit 1
fi
run_check "$work/good" "$work/good/thp_partition.odb"
good_status=$?
good_line=$(grep -E '^(PASS|FAIL) utilisation: ' "$work/good/check.log" | head -n 1)
cell_area=$(sed -n 's/^standard_cell_area_um2 *//p' "$work/good/check.log" | head -n 1)
if [[ -z $good_line || -z $cell_area ]] || grep -v '^FAIL utilisation: ' "$work/good/check.log" | grep -q '^FAIL'; then
  record miss good "the check could not run, see $work/good/check.log"
elif [[ $good_status -eq 0 ]]; then
  record pass good "$good_line"
else
  record info good "$good_line"
fi

# A case passes when the exit status agrees with the expected line and the
# check gives that line.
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
  local line
  line=$(grep -E '^(PASS|FAIL) ' "$folder/check.log" | grep -F -- "$expected" | head -n 1)
  if [[ $line != "$expected"* ]]; then
    record miss "$name" "no line '$expected', see $folder/check.log"
    return
  fi
  record pass "$name" "$line"
}

# DAMAGED DATABASES
if [[ -n $cell_area ]]; then
  for name in centred step_short_within step_long_within step_short step_long cells_added rows_missing; do
    folder=$work/cases/$name
    mkdir -p "$folder"
    if ! env DAMAGE_CASE="$name" DAMAGE_CELL_AREA="$cell_area" DAMAGE_INPUT="$work/good/thp_partition.odb" \
        DAMAGE_OUTPUT="$folder/thp_partition.odb" "${openroad_run[@]}" "$damage" > "$folder/damage.log" 2>&1 \
        || [[ ! -f $folder/thp_partition.odb ]]; then
      record miss "$name" "damaged copy not written, see $folder/damage.log"
      continue
    fi
    expected=$(sed -n 's/^EXPECT //p' "$folder/damage.log" | head -n 1)
    run_check "$folder" "$folder/thp_partition.odb"
    judge "$name" $? "$expected"
    rm -f "$folder/thp_partition.odb"
  done
fi

# INPUT THAT CANNOT BE READ
mkdir -p "$work/cases/database_missing"
run_check "$work/cases/database_missing" "$work/cases/database_missing/none.odb"
judge database_missing $? "FAIL database"

# RESULT
printf '%s\n' "${results[@]}" | tee "$work/bad_inputs.txt"
if [[ $misses -gt 0 ]]; then
  echo "utilisation bad inputs: $misses misses" | tee -a "$work/bad_inputs.txt"
  exit 1
fi
echo "utilisation bad inputs: pass" | tee -a "$work/bad_inputs.txt"
