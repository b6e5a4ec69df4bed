#!/usr/bin/env bash
# Usage: tests/rule_reports_bad_inputs.sh
# CHECK_DATABASE overrides the partition's final database that is copied as
# the good input.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/rule_reports
check=$root/scripts/rule_reports.tcl
damage=$root/tests/cases/rule_reports_damage.tcl
level=thp_partition
good_database=${CHECK_DATABASE:-$root/build/$level/6_final.odb}
openroad_run=(openroad -threads 1 -no_init -no_splash -exit)
misses=0
results=()

record() {
  results+=("$(printf '%-6s %-22s %s' "$1" "$2" "$3")")
  if [[ $1 == miss ]]; then
    misses=$((misses + 1))
  fi
}

# The rule reports on one case folder, with any extra settings given as
# NAME=value after the folder and database.
run_check() {
  local folder=$1 database=$2
  shift 2
  env CHECK_LEVEL=$level CHECK_DATABASE="$database" CHECK_REPORT="$folder/rules.txt" "$@" \
    "${openroad_run[@]}" "$check" > "$folder/check.log" 2>&1
}

# GOOD INPUT
# The database is copied first, because the flow may rewrite it. Rule
# failures of the good database are its own and are listed, not counted.
rm -rf "$work/good" "$work/cases"
mkdir -p "$work/good" "$work/cases"
if ! cp "$good_database" "$work/good/$level.odb"; then
  echo "no database $good_database: run make finish-$level first"
  exit 1
fi
run_check "$work/good" "$work/good/$level.odb"
good_status=$?
if grep -q 'check could not run' "$work/good/check.log"; then
  record miss good "a check could not run, see $work/good/check.log"
elif [[ $good_status -eq 0 ]]; then
  record pass good "no failure"
else
  record info good "$(grep -c '^FAIL' "$work/good/check.log") rules fail on the good database, see $work/good/rules.txt"
fi

# The number that opens a rule line, or 0 where the line is missing.
rule_count() {
  local item=$1 log=$2
  grep -E "^(PASS|FAIL) $item: " "$log" | head -n 1 | sed -E 's/^[A-Z]+ [^:]*: ([0-9]+).*/\1/;t;s/.*/0/' | grep . || echo 0
}

# A case passes when the check exits with an error and gives the expected
# failure line, which the good input does not give with the same count or
# more, and when the offender pattern matches a line of its report and no
# line of the good report.
judge() {
  local name=$1 status=$2 expected=$3 pattern=$4
  local folder=$work/cases/$name
  local item=${expected#FAIL }
  if [[ -z $expected ]]; then
    record miss "$name" "no expected failure, see $folder"
    return
  fi
  if [[ $status -eq 0 ]]; then
    record miss "$name" "check passed, expected '$expected'"
    return
  fi
  if ! grep '^FAIL' "$folder/check.log" | cut -c1-${#expected} | grep -qxF -- "$expected"; then
    record miss "$name" "no line '$expected', see $folder/check.log"
    return
  fi
  if [[ -n $pattern ]]; then
    if ! grep -qE -- "$pattern" "$folder/rules.txt"; then
      record miss "$name" "no offender '$pattern' in $folder/rules.txt"
      return
    fi
    if grep -qE -- "$pattern" "$work/good/rules.txt"; then
      record miss "$name" "offender '$pattern' is in the good report too"
      return
    fi
    local count good_count
    count=$(rule_count "$item" "$folder/check.log")
    good_count=$(rule_count "$item" "$work/good/check.log")
    if [[ $count -le $good_count ]]; then
      record miss "$name" "'$item' counts $count, the good database $good_count"
      return
    fi
    record pass "$name" "$expected: $good_count to $count"
    return
  fi
  if grep '^FAIL' "$work/good/check.log" | cut -c1-${#expected} | grep -qxF -- "$expected"; then
    record miss "$name" "'$expected' fails on the good input too"
    return
  fi
  record pass "$name" "$expected"
}

# DAMAGED DATABASES
for name in trunk_loose_wire trunk_pin_run reserved_signal_wire reserved_strap padding_abut; do
  folder=$work/cases/$name
  mkdir -p "$folder"
  if ! env DAMAGE_CASE="$name" DAMAGE_INPUT="$work/good/$level.odb" DAMAGE_OUTPUT="$folder/$level.odb" \
      "${openroad_run[@]}" "$damage" > "$folder/damage.log" 2>&1 || [[ ! -f $folder/$level.odb ]]; then
    record miss "$name" "damaged copy not written, see $folder/damage.log"
    continue
  fi
  expected=$(sed -n 's/^EXPECT //p' "$folder/damage.log" | head -n 1)
  pattern=$(sed -n 's/^OFFENDER //p' "$folder/damage.log" | head -n 1)
  run_check "$folder" "$folder/$level.odb"
  judge "$name" $? "$expected" "$pattern"
  rm -f "$folder/$level.odb"
done

# INPUTS THAT CANNOT BE READ
mkdir -p "$work/cases/database_missing"
run_check "$work/cases/database_missing" "$work/cases/database_missing/none.odb"
judge database_missing $? "FAIL database: check could not run" ""

mkdir -p "$work/cases/rules_missing/flow"
run_check "$work/cases/rules_missing" "$work/good/$level.odb" CHECK_FLOW_DIR="$work/cases/rules_missing/flow"
judge rules_missing $? "FAIL rule set: check could not run" ""

mkdir -p "$work/cases/wrong_level"
run_check "$work/cases/wrong_level" "$work/good/$level.odb" CHECK_LEVEL=thp_top
judge wrong_level $? "FAIL database: check could not run" ""

mkdir -p "$work/cases/report_unwritable"
touch "$work/cases/report_unwritable/reports"
run_check "$work/cases/report_unwritable" "$work/good/$level.odb" \
  CHECK_REPORT="$work/cases/report_unwritable/reports/rules.txt"
judge report_unwritable $? "FAIL report file" ""

# RESULT
printf '%s\n' "${results[@]}" | tee "$work/bad_inputs.txt"
if [[ $misses -gt 0 ]]; then
  echo "rule_reports bad inputs: $misses misses" | tee -a "$work/bad_inputs.txt"
  exit 1
fi
echo "rule_reports bad inputs: pass" | tee -a "$work/bad_inputs.txt"
