#!/usr/bin/env bash
# Usage: tests/cases/flat_timing_damage.sh CASE FOLDER
# FOLDER holds thp_top/ and thp_partition/ with links to the good inputs.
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

case $name in
  partition_spef_missing)
    rm "$partition/6_final_fast.spef"
    echo "SCRIPT flat_timing"
    echo "ENV FLAT_MODES=func FLAT_CORNERS=fast"
    echo "EXPECT ^FAIL func_fast input parasitics thp_partition: missing "
    ;;
  top_netlist_missing)
    rm "$top/6_final.v"
    echo "SCRIPT clock_tree"
    echo "ENV FLAT_CORNERS=slow"
    echo "EXPECT ^FAIL slow input netlist thp_top: missing "
    ;;
  partition_unannotated)
    drop_half_nets "$partition/6_final_slow.spef"
    echo "SCRIPT flat_timing"
    echo "ENV FLAT_MODES=func FLAT_CORNERS=slow"
    echo "EXPECT ^FAIL func_slow unannotated nets u_partition2: [1-9][0-9]* "
    ;;
  top_unannotated)
    drop_half_nets "$top/6_final_typ.spef"
    echo "SCRIPT flat_timing"
    echo "ENV FLAT_MODES=shift FLAT_CORNERS=typ"
    echo "EXPECT ^FAIL shift_typ unannotated nets thp_top: [1-9][0-9]* "
    ;;
  wrong_level_spef)
    rm "$partition/6_final_fast.spef"
    ln -s "$(readlink -f "$top/6_final_fast.spef")" "$partition/6_final_fast.spef"
    echo "SCRIPT flat_timing"
    echo "ENV FLAT_MODES=func FLAT_CORNERS=fast"
    echo "EXPECT ^FAIL func_fast parasitics level thp_partition: 'thp_top' "
    ;;
  partition_netlist_cut)
    cut_short "$partition/6_final.v"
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
    echo "ENV FLAT_CORNERS=fast CLOCK_TREE_MAX_SKEW_NS=0.05"
    echo "EXPECT ^FAIL fast clk skew: [0-9.]+ ns \(target: <= 0.05 ns\)$"
    ;;
  insertion_limit_loose)
    echo "SCRIPT clock_tree"
    echo "ENV FLAT_CORNERS=typ CLOCK_TREE_MAX_INSERTION_NS=6.0"
    echo "EXPECT ^FAIL typ limit insertion: CLOCK_TREE_MAX_INSERTION_NS=6.0 "
    ;;
  utilisation_database_missing)
    echo "SCRIPT utilisation"
    echo "ENV UTILISATION_DATABASE=$folder/6_final.odb"
    echo "EXPECT ^FAIL database: missing "
    ;;
  utilisation_wrong_level)
    echo "SCRIPT utilisation"
    echo "ENV UTILISATION_DATABASE=$root/build/thp_top/5_place.odb"
    echo "EXPECT ^FAIL srams: 4 macros"
    ;;
  *)
    echo "unknown case $name" >&2
    exit 1
    ;;
esac
