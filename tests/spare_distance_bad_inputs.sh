#!/usr/bin/env bash
# Usage: tests/spare_distance_bad_inputs.sh
# CHECK_DATABASE overrides the partition's routed database that is copied
# as the good input, CHECK_TOP_DATABASE the top's, whose fabric clock the
# clock cases need, and CHECK_WORK the folder for the cases.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECK_WORK:-$root/build/spare_distance}
good=${CHECK_DATABASE:-$root/build/thp_partition/6_final.odb}
top=${CHECK_TOP_DATABASE:-$root/build/thp_top/6_final.odb}
check=$root/scripts/spare_distance.tcl
damage=$root/tests/cases/spare_distance_damage.tcl
clock_damage=$root/tests/cases/spare_distance_clock_damage.tcl
openroad_run=(openroad -threads 1 -no_init -no_splash -exit)
misses=0
results=()

record() {
  results+=("$(printf '%-6s %-18s %s' "$1" "$2" "$3")")
  if [[ $1 == miss ]]; then
    misses=$((misses + 1))
  fi
}

# A case passes when the exit status agrees with the expected line and the
# check gives that line.
judge() {
  local name=$1 log=$2 status=$3 expected=$4
  if [[ -z $expected ]]; then
    record miss "$name" "no expected line, see $log"
  elif [[ $expected == FAIL* && $status -eq 0 ]]; then
    record miss "$name" "check passed, expected '$expected'"
  elif [[ $expected != FAIL* && $status -ne 0 ]]; then
    record miss "$name" "check failed, expected '$expected', see $log"
  elif ! grep -q -F -- "$expected" "$log"; then
    record miss "$name" "no line '$expected', see $log"
  else
    record pass "$name" "$(grep -F -- "$expected" "$log" | head -n 1)"
  fi
}

run_check() {
  local level=$1 database=$2 log=$3
  env CHECK_LEVEL=$level CHECK_DATABASE="$database" "${openroad_run[@]}" "$check" > "$log" 2>&1
}

# Writes a damaged copy of a database and checks it.
run_case() {
  local level=$1 input=$2 script=$3 name=$4
  if ! env DAMAGE_CASE="$name" DAMAGE_INPUT="$input" DAMAGE_OUTPUT="$work/$name.odb" \
      "${openroad_run[@]}" "$script" > "$work/$name.damage.log" 2>&1 || [[ ! -f $work/$name.odb ]]; then
    record miss "$name" "damaged copy not written, see $work/$name.damage.log"
    return
  fi
  local expected
  expected=$(sed -n 's/^EXPECT //p' "$work/$name.damage.log" | head -n 1)
  run_check "$level" "$work/$name.odb" "$work/$name.log"
  judge "$name" "$work/$name.log" $? "$expected"
  rm -f "$work/$name.odb"
}

rm -rf "$work"
mkdir -p "$work"
if ! cp "$good" "$work/good.odb"; then
  echo "no database $good: run make finish-$level first"
  exit 1
fi
run_check thp_partition "$work/good.odb" "$work/good.log"
judge good "$work/good.log" $? "PASS spare distance"

run_check thp_partition "$work/missing.odb" "$work/missing.log"
judge missing "$work/missing.log" $? "FAIL database: missing"

for name in clusters_removed input_floating cell_missing; do
  run_case thp_partition "$work/good.odb" "$damage" "$name"
done
for name in spare_clock_cut register_clock_cut; do
  run_case thp_partition "$work/good.odb" "$clock_damage" "$name"
done

# The top is read in place, since only the damaged copy is written.
if [[ -f $top ]]; then
  run_case thp_top "$top" "$clock_damage" hclk_flops_on_clk
else
  record miss hclk_flops_on_clk "no database $top: run make finish-thp_top first"
fi

printf '%s\n' "${results[@]}" | tee "$work/bad_inputs.txt"
if [[ $misses -gt 0 ]]; then
  echo "spare distance bad inputs: $misses misses" | tee -a "$work/bad_inputs.txt"
  exit 1
fi
echo "spare distance bad inputs: pass" | tee -a "$work/bad_inputs.txt"
