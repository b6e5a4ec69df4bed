#!/usr/bin/env bash
# Usage: tests/cases/flat_timing_damage.sh CASE FOLDER
# FOLDER holds thp_top/ and thp_partition/, each with layout/final.v and
# parasitics/CORNER.spef linked to the good sign-off runs.
# The case damages its own copy of one input and prints the script to run
# (SCRIPT), the settings for the run (ENV), a memory limit in kB where it
# needs one (MEMORY_KB) and an extended regular expression that one FAIL
# line of the output must match (EXPECT).
set -euo pipefail

name=$1
folder=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
top=$folder/thp_top
partition=$folder/thp_partition

# Replaces the link with the first million bytes of its file.
cut_short() {
  local file=$1
  local source
  source=$(readlink -f "$file")
  rm -f "$file"
  head -c 1000000 "$source" > "$file"
}

# Drops every second net of a SPEF file.
drop_half_nets() {
  local file=$1
  local source
  source=$(readlink -f "$file")
  rm -f "$file"
  awk '/^\*D_NET/ { nets++; dropping = (nets % 2 == 0) } !dropping { print } /^\*END/ { dropping = 0 }' \
    "$source" > "$file"
}

# Scales every capacitance of a SPEF file by its unit line.
scale_capacitance() {
  local file=$1 factor=$2
  local source
  source=$(readlink -f "$file")
  rm -f "$file"
  awk -v factor="$factor" '/^\*C_UNIT/ && !done { $2 = $2 * factor; done = 1 } { print }' "$source" > "$file"
}

case $name in
  partition_spef_missing)
    rm "$partition/parasitics/fast_1p32V_m40C.spef"
    echo "SCRIPT flat_timing"
    echo "ENV FLAT_MODES=func FLAT_CORNERS=fast"
    echo "EXPECT ^FAIL func_fast input parasitics thp_partition: missing "
    ;;
  top_spef_missing)
    rm "$top/parasitics/typ_1p20V_25C.spef"
    echo "SCRIPT clock_tree"
    echo "ENV FLAT_MODES=shift FLAT_CORNERS=typ"
    echo "EXPECT ^FAIL shift_typ input parasitics thp_top: missing "
    ;;
  partition_run_missing)
    rm -r "$partition"
    echo "SCRIPT flat_timing"
    echo "ENV FLAT_MODES=shift FLAT_CORNERS=slow"
    echo "EXPECT ^FAIL shift_slow run thp_partition: no folder "
    ;;
  build_folder_setting)
    echo "SCRIPT flat_timing"
    echo "ENV FLAT_TOP_BUILD=$root/build/thp_top"
    echo "EXPECT ^FAIL settings: FLAT_TOP_BUILD or FLAT_PARTITION_BUILD set "
    ;;
  top_netlist_missing)
    rm "$top/layout/final.v"
    echo "SCRIPT clock_tree"
    echo "ENV FLAT_MODES=func FLAT_CORNERS=slow"
    echo "EXPECT ^FAIL func_slow input netlist thp_top: missing "
    ;;
  partition_unannotated)
    drop_half_nets "$partition/parasitics/slow_1p08V_125C.spef"
    echo "SCRIPT flat_timing"
    echo "ENV FLAT_MODES=func FLAT_CORNERS=slow"
    echo "EXPECT ^FAIL func_slow unannotated nets u_partition2: [1-9][0-9]* "
    ;;
  top_unannotated)
    drop_half_nets "$top/parasitics/typ_1p20V_25C.spef"
    echo "SCRIPT flat_timing"
    echo "ENV FLAT_MODES=shift FLAT_CORNERS=typ"
    echo "EXPECT ^FAIL shift_typ unannotated nets thp_top: [1-9][0-9]* "
    ;;
  wrong_level_spef)
    rm "$partition/parasitics/fast_1p32V_m40C.spef"
    ln -s "$(readlink -f "$top/parasitics/fast_1p32V_m40C.spef")" "$partition/parasitics/fast_1p32V_m40C.spef"
    echo "SCRIPT flat_timing"
    echo "ENV FLAT_MODES=func FLAT_CORNERS=fast"
    echo "EXPECT ^FAIL func_fast parasitics level thp_partition: 'thp_top' "
    ;;
  partition_netlist_cut)
    cut_short "$partition/layout/final.v"
    echo "SCRIPT flat_timing"
    echo "ENV FLAT_MODES=func FLAT_CORNERS=slow"
    echo "EXPECT ^FAIL func_slow session: stopped: "
    ;;
  session_crash)
    echo "SCRIPT flat_timing"
    echo "ENV FLAT_MODES=func FLAT_CORNERS=typ"
    echo "MEMORY_KB 400000"
    echo "EXPECT ^FAIL func_typ: stopped before the end, exit status [0-9]+"
    ;;
  skew_limit_tight)
    echo "SCRIPT clock_tree"
    echo "ENV FLAT_MODES=func FLAT_CORNERS=fast CLOCK_TREE_MAX_SKEW_NS=0.05"
    echo "EXPECT ^FAIL func_fast clk skew: [0-9.]+ ns \(target: <= 0.05 ns\)$"
    ;;
  insertion_limit_loose)
    echo "SCRIPT clock_tree"
    echo "ENV FLAT_MODES=func FLAT_CORNERS=typ CLOCK_TREE_MAX_INSERTION_NS=6.0"
    echo "EXPECT ^FAIL func_typ limit insertion: CLOCK_TREE_MAX_INSERTION_NS=6.0 "
    ;;
  top_clock_slew)
    scale_capacitance "$top/parasitics/typ_1p20V_25C.spef" 4
    echo "SCRIPT clock_tree"
    echo "ENV FLAT_MODES=shift FLAT_CORNERS=typ"
    echo "EXPECT ^FAIL shift_typ hclk (clock|tree)-pin slew: [0-9]+ ps at "
    ;;
  *)
    echo "unknown case $name" >&2
    exit 1
    ;;
esac
