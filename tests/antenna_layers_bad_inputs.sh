#!/usr/bin/env bash
# Usage: tests/antenna_layers_bad_inputs.sh
# CHECK_GDS overrides release 1.1's partition GDS, whose five SRAM0 inputs
# break the rule, and CHECK_DATABASE the database beside it; CHECK_WORK
# names the folder for the cases.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECK_WORK:-$root/build/antenna_layers}
check=$root/scripts/antenna_layers.sh
release_gds=${CHECK_GDS:-$root/build/base/build/thp_partition/6_final.gds}
release_database=${CHECK_DATABASE:-${release_gds%.gds}.odb}
kit_deck=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
cell_gds=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
misses=0
results=()

record() {
  results+=("$(printf '%-6s %-26s %s' "$1" "$2" "$3")")
  if [[ $1 == miss ]]; then
    misses=$((misses + 1))
  fi
}

# The check on one case folder, with any extra settings given as
# NAME=value after the folder.
run_check() {
  local folder=$1
  shift
  mkdir -p "$folder"
  env CHECK_LEVEL=thp_partition CHECK_WORK="$folder" "$@" "$check" > "$folder/check.log" 2>&1
}

# A case passes when the exit status agrees with the expected line and the
# check gives that line.
judge() {
  local name=$1 status=$2 expected=$3
  local folder=$work/cases/$name
  if [[ $expected == FAIL* && $status -eq 0 ]]; then
    record miss "$name" "check passed, expected '$expected'"
    return 1
  fi
  if [[ $expected == PASS* && $status -ne 0 ]]; then
    record miss "$name" "check failed, expected '$expected', see $folder/check.log"
    return 1
  fi
  if ! grep -E '^(PASS|FAIL)' "$folder/check.log" | cut -c1-${#expected} | grep -qxF -- "$expected"; then
    record miss "$name" "no line '$expected', see $folder/check.log"
    return 1
  fi
  record pass "$name" "$expected"
}

rm -rf "$work/cases"
mkdir -p "$work/cases"

# RELEASE 1.1 PARTITION
# The deck must flag the five SRAM0 inputs, each named through its net.
if [[ ! -f $release_gds ]]; then
  record miss release_partition "no GDS $release_gds: an ECO release's make signoff builds the base"
else
  folder=$work/cases/release_partition
  run_check "$folder" CHECK_GDS="$release_gds" CHECK_DATABASE="$release_database"
  if judge release_partition $? "FAIL cumulative metal over gate area"; then
    for pin in 'A_ADDR[7]' 'A_ADDR[0]' 'A_ADDR[4]' 'A_ADDR[3]' 'A_WEN'; do
      if ! grep -qF "u_store.g_memory[0].u_sram.u_macro/$pin (" "$folder/check.log"; then
        record miss release_partition "SRAM0 $pin not among the named gates, see $folder/check.log"
      elif ! grep -F "u_store.g_memory[0].u_sram.u_macro/$pin (" "$folder/check.log" | grep -q 'traced to the pin'; then
        record miss release_partition "SRAM0 $pin named by the nearest pin only, see $folder/check.log"
      fi
    done
  fi
fi
report=$work/cases/release_partition/antenna_layers.lyrdb

# LAYOUTS AND DECKS
run_check "$work/cases/gds_missing" CHECK_GDS="$work/cases/gds_missing/none.gds"
judge gds_missing $? "FAIL layout"

mkdir -p "$work/cases/gds_unreadable"
head -c 4096 /dev/urandom > "$work/cases/gds_unreadable/thp_partition.gds"
run_check "$work/cases/gds_unreadable" CHECK_GDS="$work/cases/gds_unreadable/thp_partition.gds"
judge gds_unreadable $? "FAIL deck run"

run_check "$work/cases/kit_deck_missing" CHECK_KIT_DECK="$work/cases/kit_deck_missing/antenna.drc"
judge kit_deck_missing $? "FAIL stricter deck"

mkdir -p "$work/cases/kit_deck_changed"
sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' "$kit_deck" > "$work/cases/kit_deck_changed/antenna.drc"
run_check "$work/cases/kit_deck_changed" CHECK_KIT_DECK="$work/cases/kit_deck_changed/antenna.drc"
judge kit_deck_changed $? "FAIL stricter deck"

# One inverter of the kit's library runs through the deck in seconds.
run_check "$work/cases/cell_clean" CHECK_GDS="$cell_gds" CHECK_TOP=sg13g2_inv_1
judge cell_clean $? "PASS cumulative metal over gate area: 0 markers"

# The deck runs clean but writes its report under another name.
mkdir -p "$work/cases/deck_report_elsewhere"
sed "s/report('DRC Run Report at', \$report)/report('DRC Run Report at', \"#{\$report}.elsewhere\")/" "$kit_deck" \
  > "$work/cases/deck_report_elsewhere/antenna.drc"
run_check "$work/cases/deck_report_elsewhere" CHECK_GDS="$cell_gds" CHECK_TOP=sg13g2_inv_1 \
  CHECK_KIT_DECK="$work/cases/deck_report_elsewhere/antenna.drc"
judge deck_report_elsewhere $? "FAIL deck report"

# DAMAGED REPORTS
# Each is a copy of the release partition's report, read without the deck.
damage() {
  local name=$1 script=$2
  mkdir -p "$work/cases/$name"
  python3 -c "$script" "$report" "$work/cases/$name/damaged.lyrdb"
}

run_report() {
  local name=$1 expected=$2
  run_check "$work/cases/$name" CHECK_RESULTS="$work/cases/$name/damaged.lyrdb"
  judge "$name" $? "$expected"
}

if [[ ! -s $report ]]; then
  record miss damaged_reports "no report of the release partition to damage"
else
  mkdir -p "$work/cases/report_missing"
  run_report report_missing "FAIL deck report"

  mkdir -p "$work/cases/report_empty"
  : > "$work/cases/report_empty/damaged.lyrdb"
  run_report report_empty "FAIL deck report"

  mkdir -p "$work/cases/report_truncated"
  head -c $(($(stat -c %s "$report") / 2)) "$report" > "$work/cases/report_truncated/damaged.lyrdb"
  run_report report_truncated "FAIL deck report"

  damage report_category_missing '
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"<category>\s*<name>Ant\.b_Metal4</name>.*?</category>", "", text, count=1, flags=re.S)
open(sys.argv[2], "w").write(text)'
  run_report report_category_missing "FAIL deck report"

  damage report_other_top '
import sys
text = open(sys.argv[1]).read().replace("<top-cell>thp_partition</top-cell>", "<top-cell>thp_top</top-cell>")
open(sys.argv[2], "w").write(text)'
  run_report report_other_top "FAIL deck report"

  damage report_value_unknown '
import sys
text = open(sys.argv[1]).read().replace("[#m2_ratio] float:", "[#m2_ratio] text:", 1)
open(sys.argv[2], "w").write(text)'
  run_report report_value_unknown "FAIL report contents"

  damage report_rule_relaxed '
import sys
text = open(sys.argv[1]).read().replace("Ant.b_Metal2: Max. ratio of cumulative Metal2 area to connected Gate area (without protection diode) = 200.0.", "Ant.b_Metal2: Max. ratio of cumulative Metal2 area to connected Gate area (without protection diode) = 220.0.")
open(sys.argv[2], "w").write(text)'
  run_report report_rule_relaxed "FAIL report contents"

  damage report_ratio_under_rule '
import re, sys
text = open(sys.argv[1]).read()
item = re.search(r"<item>(?:(?!</item>).)*<category>.Ant\.b_Metal2.</category>.*?</item>", text, flags=re.S).group(0)
damaged = re.sub(r"\[#sum_m1_m2\] float: [0-9.e+-]+", "[#sum_m1_m2] float: 150.0", item)
open(sys.argv[2], "w").write(text.replace(item, damaged, 1))'
  run_report report_ratio_under_rule "FAIL report contents"

  # One marker at 201.9, within the 220 that the closing guide lets stand,
  # still breaks the kit's rule of 200.
  damage report_one_marker '
import re, sys
text = open(sys.argv[1]).read()
head, items = text.split("<items>", 1)
body, tail = items.rsplit("</items>", 1)
first = re.search(r"<item>(?:(?!</item>).)*<category>.Ant\.b_Metal2.</category>.*?</item>", body, flags=re.S).group(0)
first = re.sub(r"\[#sum_m1_m2\] float: [0-9.e+-]+", "[#sum_m1_m2] float: 201.9", first)
open(sys.argv[2], "w").write(head + "<items>\n  " + first + "\n </items>" + tail)'
  run_report report_one_marker "FAIL cumulative metal over gate area: 1 marker, worst 201.9"

  damage report_clean '
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"<items>.*</items>", "<items>\n </items>", text, flags=re.S)
open(sys.argv[2], "w").write(text)'
  run_report report_clean "PASS cumulative metal over gate area: 0 markers"
fi

# RESULT
printf '%s\n' "${results[@]}" | tee "$work/bad_inputs.txt"
if [[ $misses -gt 0 ]]; then
  echo "antenna_layers bad inputs: $misses misses" | tee -a "$work/bad_inputs.txt"
  exit 1
fi
echo "antenna_layers bad inputs: pass" | tee -a "$work/bad_inputs.txt"
