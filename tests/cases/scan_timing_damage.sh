#!/usr/bin/env bash
# Usage: tests/cases/scan_timing_damage.sh CASE FOLDER
# FOLDER is a build folder whose inputs are links to the good build.
# The case damages its own copy of one input and prints the settings for the
# run (ENV), a memory limit in kB where it needs one (MEMORY_KB) and an
# extended regular expression that one FAIL line of the output must match
# (EXPECT).
set -euo pipefail

name=$1
folder=$2
partition=$folder/signoff/thp_partition
top=$folder/signoff/thp_top
views=$folder/thp_partition/views

# Replaces a link with a copy of its file, to damage.
own_copy() {
  local file=$1
  local source
  source=$(readlink -f "$file")
  rm -f "$file"
  cp "$source" "$file"
}

# Ties the SCE pin of the first instance of a cell that is not a spare to a
# constant and prints the instance.
tie_first_sce() {
  local file=$1 cell=$2 value=$3
  own_copy "$file"
  awk -v cell="$cell" -v value="$value" '
    !done && $1 == cell && $2 !~ /^spare_[0-9]+_/ { inside = 1; instance = $2 }
    inside && /\.SCE\(/ {
      sub(/\.SCE\([^)]*\)/, ".SCE(" value ")")
      inside = 0
      done = 1
      print instance > "/dev/stderr"
    }
    { print }
    END { exit !done }
  ' "$file" > "$file.tied"
  mv "$file.tied" "$file"
}

drop_half_nets() {
  local file=$1
  own_copy "$file"
  awk '/^\*D_NET/ { nets++; dropping = (nets % 2 == 0) } !dropping { print } /^\*END/ { dropping = 0 }' \
    "$file" > "$file.cut"
  mv "$file.cut" "$file"
}

case $name in
  flop_sce_tied)
    tie_first_sce "$partition/layout/final.v" sg13g2_sdfrbpq_1 "1'b0"
    echo "ENV SCAN_TIMING_LEVELS=partition SCAN_TIMING_CORNERS=slow"
    echo "EXPECT ^FAIL partition_slow enable reached: 2331 of 2332 pins "
    ;;
  flop_sce_tied_flat)
    tie_first_sce "$partition/layout/final.v" sg13g2_sdfrbpq_2 "1'b1"
    echo "ENV SCAN_TIMING_LEVELS=flat SCAN_TIMING_CORNERS=fast"
    echo "EXPECT ^FAIL flat_fast enable reached: 12191 of 12195 pins "
    ;;
  gate_test_enable_tied)
    tie_first_sce "$top/layout/final.v" sg13g2_slgcp_1 "1'b1"
    echo "ENV SCAN_TIMING_LEVELS=top SCAN_TIMING_CORNERS=fast"
    echo "EXPECT ^FAIL top_fast gate_enable reached: 15 of 16 pins "
    ;;
  period_short)
    echo "ENV SCAN_TIMING_LEVELS=partition SCAN_TIMING_CORNERS=slow SCAN_TIMING_PERIOD_NS=8"
    echo "EXPECT ^FAIL partition_slow enable setup slack: -[0-9.]+ ns"
    ;;
  period_long)
    echo "ENV SCAN_TIMING_LEVELS=top SCAN_TIMING_CORNERS=slow SCAN_TIMING_PERIOD_NS=50"
    echo "EXPECT ^FAIL top_slow period: SCAN_TIMING_PERIOD_NS=50 "
    ;;
  partition_spef_missing)
    rm "$partition/parasitics/fast_1p32V_m40C.spef"
    echo "ENV SCAN_TIMING_LEVELS=flat SCAN_TIMING_CORNERS=fast"
    echo "EXPECT ^FAIL flat_fast input parasitics thp_partition: missing "
    ;;
  view_missing)
    rm "$views/thp_partition_slow.lib"
    echo "ENV SCAN_TIMING_LEVELS=top SCAN_TIMING_CORNERS=slow"
    echo "EXPECT ^FAIL top_slow input view thp_partition: missing "
    ;;
  wrong_level_spef)
    rm "$partition/parasitics/slow_1p08V_125C.spef"
    ln -s "$(readlink -f "$top/parasitics/slow_1p08V_125C.spef")" "$partition/parasitics/slow_1p08V_125C.spef"
    echo "ENV SCAN_TIMING_LEVELS=partition SCAN_TIMING_CORNERS=slow"
    echo "EXPECT ^FAIL partition_slow parasitics level thp_partition: 'thp_top' "
    ;;
  top_unannotated)
    drop_half_nets "$top/parasitics/fast_1p32V_m40C.spef"
    echo "ENV SCAN_TIMING_LEVELS=top SCAN_TIMING_CORNERS=fast"
    echo "EXPECT ^FAIL top_fast unannotated nets: [1-9][0-9]* "
    ;;
  output_in_inputs)
    echo "ENV SCAN_TIMING_OUTPUT=$partition/scan_timing"
    echo "EXPECT ^FAIL settings: SCAN_TIMING_OUTPUT .* is inside the inputs "
    ;;
  session_crash)
    echo "ENV SCAN_TIMING_LEVELS=flat SCAN_TIMING_CORNERS=slow"
    echo "MEMORY_KB 400000"
    echo "EXPECT ^FAIL flat_slow: (stopped before the end|no results), exit status [0-9]+"
    ;;
  *)
    echo "unknown case $name" >&2
    exit 1
    ;;
esac
