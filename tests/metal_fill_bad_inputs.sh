#!/usr/bin/env bash
set -uo pipefail

# CHECK_LEVEL, CHECK_GDS, CHECK_LEF and CHECK_WORK override the level, its
# final GDS, its abstract and the folder for the cases.
root=$(cd "$(dirname "$0")/.." && pwd)
level=${CHECK_LEVEL:-thp_partition}
work=${CHECK_WORK:-$root/build/metal_fill}
fill=$root/scripts/metal_fill.py
rules=$root/flow/rules/manufacturability.tcl
good_gds=${CHECK_GDS:-$root/build/$level/6_final.gds}
abstract=${CHECK_LEF:-$root/build/$level/views/$level.lef}
blocks=$([[ $level == thp_top ]] && echo thp_partition || echo RM_IHPSG13_1P_512x64_c2_bm_bist)
misses=0
results=()

record() {
  results+=("$(printf '%-6s %-24s %s' "$1" "$2" "$3")")
  if [[ $1 == miss ]]; then
    misses=$((misses + 1))
  fi
}

# The fill on one case folder, with its settings as NAME=value.
run_fill() {
  local folder=$1
  shift
  local settings=()
  for setting in "$@"; do
    settings+=(-rd "$setting")
  done
  klayout -b -r "$fill" "${settings[@]}" > "$folder/fill.log" 2>&1
}

# GOOD INPUT
rm -rf "$work/good" "$work/cases"
mkdir -p "$work/good" "$work/cases"
if ! cp "$good_gds" "$work/good/$level.gds"; then
  echo "no GDS $good_gds: run make gds-$level first"
  exit 1
fi
run_fill "$work/good" input="$work/good/$level.gds" output="$work/good/filled.gds" blocks="$blocks" \
  rules="$rules" abstract="$abstract"
status=$?
if [[ $status -eq 0 && -s $work/good/filled.gds ]] && grep -q "^fill of $level written" "$work/good/fill.log"; then
  record pass good "fill written"
else
  record miss good "exit $status, see $work/good/fill.log"
fi

# A case passes when the fill stops with the expected line.
judge() {
  local name=$1 status=$2 expected=$3
  local folder=$work/cases/$name
  if [[ $status -eq 0 ]]; then
    record miss "$name" "fill ran, expected '$expected'"
  elif ! grep -q "^FAIL metal fill: $expected" "$folder/fill.log"; then
    record miss "$name" "no line 'FAIL metal fill: $expected', see $folder/fill.log"
  elif [[ -e $folder/filled.gds ]]; then
    record miss "$name" "a fill GDS was written all the same"
  else
    record pass "$name" "$expected"
  fi
}

# BAD INPUTS
mkdir -p "$work/cases/gds_missing"
run_fill "$work/cases/gds_missing" input="$work/cases/gds_missing/none.gds" \
  output="$work/cases/gds_missing/filled.gds" blocks="$blocks" rules="$rules" abstract="$abstract"
judge gds_missing $? "cannot read"

mkdir -p "$work/cases/gds_unreadable"
head -c 4096 /dev/urandom > "$work/cases/gds_unreadable/$level.gds"
run_fill "$work/cases/gds_unreadable" input="$work/cases/gds_unreadable/$level.gds" \
  output="$work/cases/gds_unreadable/filled.gds" blocks="$blocks" rules="$rules" abstract="$abstract"
judge gds_unreadable $? "cannot read"

mkdir -p "$work/cases/output_over_input"
cp "$work/good/$level.gds" "$work/cases/output_over_input/filled.gds"
run_fill "$work/cases/output_over_input" input="$work/cases/output_over_input/filled.gds" \
  output="$work/cases/output_over_input/filled.gds" blocks="$blocks" rules="$rules" abstract="$abstract"
status=$?
rm -f "$work/cases/output_over_input/filled.gds"
judge output_over_input $status "output"

mkdir -p "$work/cases/already_filled"
run_fill "$work/cases/already_filled" input="$work/good/filled.gds" \
  output="$work/cases/already_filled/filled.gds" blocks="$blocks" rules="$rules" abstract="$abstract"
judge already_filled $? "$work/good/filled.gds already holds Metal1 fill in $level"

mkdir -p "$work/cases/blocks_missing"
run_fill "$work/cases/blocks_missing" input="$work/good/$level.gds" \
  output="$work/cases/blocks_missing/filled.gds" rules="$rules" abstract="$abstract"
judge blocks_missing $? "no value for blocks"

mkdir -p "$work/cases/block_unknown"
run_fill "$work/cases/block_unknown" input="$work/good/$level.gds" \
  output="$work/cases/block_unknown/filled.gds" blocks="$blocks ${blocks}_x" rules="$rules" \
  abstract="$abstract"
judge block_unknown $? "no instance in $level is a ${blocks}_x"

mkdir -p "$work/cases/rules_missing"
run_fill "$work/cases/rules_missing" input="$work/good/$level.gds" \
  output="$work/cases/rules_missing/filled.gds" blocks="$blocks" rules="$work/cases/rules_missing/none.tcl" \
  abstract="$abstract"
judge rules_missing $? "cannot read the rule set"

mkdir -p "$work/cases/rules_without_period"
grep -v '^set rules_reserved_period ' "$rules" > "$work/cases/rules_without_period/rules.tcl"
run_fill "$work/cases/rules_without_period" input="$work/good/$level.gds" \
  output="$work/cases/rules_without_period/filled.gds" blocks="$blocks" \
  rules="$work/cases/rules_without_period/rules.tcl" abstract="$abstract"
judge rules_without_period $? "rules_reserved_period is not set"

mkdir -p "$work/cases/tracks_too_close"
sed 's/^set rules_reserved_period .*/set rules_reserved_period 3/' "$rules" \
  > "$work/cases/tracks_too_close/rules.tcl"
run_fill "$work/cases/tracks_too_close" input="$work/good/$level.gds" \
  output="$work/cases/tracks_too_close/filled.gds" blocks="$blocks" \
  rules="$work/cases/tracks_too_close/rules.tcl" abstract="$abstract"
judge tracks_too_close $? "no 1.00 um of fill fits between reserved tracks"

mkdir -p "$work/cases/abstract_missing"
run_fill "$work/cases/abstract_missing" input="$work/good/$level.gds" \
  output="$work/cases/abstract_missing/filled.gds" blocks="$blocks" rules="$rules" \
  abstract="$work/cases/abstract_missing/none.lef"
judge abstract_missing $? "cannot read the abstract"

mkdir -p "$work/cases/abstract_of_another_macro"
sed "s/^\( *\)\(MACRO\|END\) $level *\$/\1\2 ${level}_x/" "$abstract" \
  > "$work/cases/abstract_of_another_macro/$level.lef"
run_fill "$work/cases/abstract_of_another_macro" input="$work/good/$level.gds" \
  output="$work/cases/abstract_of_another_macro/filled.gds" blocks="$blocks" rules="$rules" \
  abstract="$work/cases/abstract_of_another_macro/$level.lef"
judge abstract_of_another_macro $? "$work/cases/abstract_of_another_macro/$level.lef has no MACRO $level"

mkdir -p "$work/cases/abstract_size"
sed 's/^\( *SIZE \)\([0-9.]*\)/\1 1\2/' "$abstract" > "$work/cases/abstract_size/$level.lef"
run_fill "$work/cases/abstract_size" input="$work/good/$level.gds" \
  output="$work/cases/abstract_size/filled.gds" blocks="$blocks" rules="$rules" \
  abstract="$work/cases/abstract_size/$level.lef"
judge abstract_size $? "the abstract of $level in $work/cases/abstract_size/$level.lef is not"

# RESULT
printf '%s\n' "${results[@]}" | tee "$work/bad_inputs.txt"
if [[ $misses -gt 0 ]]; then
  echo "metal fill bad inputs: $misses misses" | tee -a "$work/bad_inputs.txt"
  exit 1
fi
echo "metal fill bad inputs: pass" | tee -a "$work/bad_inputs.txt"
