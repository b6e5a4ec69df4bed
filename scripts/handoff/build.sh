#!/usr/bin/env bash
# Usage: scripts/handoff/build.sh
# HANDOFF_TOP and HANDOFF_PARTITION override the level folders (build/thp_top
# and build/thp_partition), HANDOFF_DIR the hand-off folder (build/handoff).
# The top's views must have been written by make views-thp_top.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
top=$(readlink -f "${HANDOFF_TOP:-$root/build/thp_top}")
partition=$(readlink -f "${HANDOFF_PARTITION:-$root/build/thp_partition}")
handoff=$(readlink -m "${HANDOFF_DIR:-$root/build/handoff}")
logs=$(dirname "$handoff")/logs/handoff
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/ihp-sg13g2}
klayout_python=${PYTHON_EXE:-python3}
corners=(slow typ fast)
declare -A level_folders=([thp_top]=$top [thp_partition]=$partition)
openroad_run=(openroad -threads 1 -no_init -no_splash -exit)
export HANDOFF_TOP=$top HANDOFF_PARTITION=$partition HANDOFF_DIR=$handoff PLATFORM_DIR=$platform

# INPUTS
inputs=(
  "$top/6_final.odb" "$top/6_final.gds" "$top/6_final.v"
  "$top/views/thp_top.lef"
  "$partition/6_final.odb" "$partition/6_final.gds" "$partition/6_final.v"
  "$root/flow/rules/manufacturability.tcl" "$root/scripts/generate_rules.py"
  "$platform/lef/sg13g2_tech.lef" "$platform/sg13g2.map"
)
for corner in "${corners[@]}"; do
  inputs+=("$top/views/thp_top_$corner.lib" "$top/6_final_$corner.spef" "$partition/6_final_$corner.spef"
    "$partition/views/thp_partition_$corner.lib")
done
missing=0
for input in "${inputs[@]}"; do
  if [[ ! -s $input ]]; then
    echo "handoff: missing input $input" >&2
    missing=$((missing + 1))
  fi
done
if [[ $missing -gt 0 ]]; then
  exit 1
fi

rm -rf "$handoff" "$logs"
mkdir -p "$handoff"/{gds,lef,lib,verilog,spef,sdc,pins,rules} "$logs"

# GDS
# The top's stream already holds the partition and SRAM layouts, because
# def2stream merges in the partition's GDS (which holds the SRAMs) and stops
# on any empty cell apart from the kit's empty SRAM bit-kit cells. It is
# copied unchanged, so the chip receives the stream that sign-off checked.
cp "$top/6_final.gds" "$handoff/gds/thp_top.gds"
cp "$partition/6_final.gds" "$handoff/gds/thp_partition.gds"

# LEF
"$klayout_python" "$root/scripts/handoff/abstract.py" "$top/views/thp_top.lef" "$top/6_final.gds" \
  "$root/flow/rules/manufacturability.tcl" "$platform/lef/sg13g2_tech.lef" "$platform/sg13g2.map" \
  "$handoff/lef/thp_top.lef"

# LIBERTY, NETLISTS AND PARASITICS
for corner in "${corners[@]}"; do
  cp "$top/views/thp_top_$corner.lib" "$handoff/lib/thp_top_$corner.lib"
done
for level in thp_top thp_partition; do
  folder=${level_folders[$level]}
  cp "$folder/6_final.v" "$handoff/verilog/$level.v"
  for corner in "${corners[@]}"; do
    cp "$folder/6_final_$corner.spef" "$handoff/spef/${level}_$corner.spef"
  done
done

# SDC
# One session for each mode, both at once with two threads each.
declare -A pids
for mode in func shift; do
  HANDOFF_MODE=$mode openroad -threads 2 -no_init -no_splash -exit "$root/scripts/handoff/sdc.tcl" \
    > "$logs/sdc_$mode.log" 2>&1 &
  pids[$mode]=$!
done
for mode in func shift; do
  if ! wait "${pids[$mode]}"; then
    tail -n 5 "$logs/sdc_$mode.log" >&2
    echo "handoff: $mode SDC not written" >&2
    exit 1
  fi
done

# PIN ORDER
"${openroad_run[@]}" "$root/scripts/handoff/pin_order.tcl" > "$logs/pin_order.log" 2>&1 || {
  tail -n 5 "$logs/pin_order.log" >&2
  exit 1
}

# RULE SET AND RULE REPORTS
# The reports are written afresh from the final databases. A report whose
# rules fail is handed over as it is, with its verdict on its last line. A
# report that did not run to its end stops the hand-off.
cp "$root/flow/rules/manufacturability.tcl" "$root/scripts/generate_rules.py" "$handoff/rules/"
for level in thp_partition thp_top; do
  folder=${level_folders[$level]}
  report=$handoff/rules/${level}_rules.txt
  CHECK_LEVEL=$level CHECK_DATABASE=$folder/6_final.odb CHECK_REPORT=$report \
    "${openroad_run[@]}" "$root/scripts/rule_reports.tcl" > "$logs/rules_$level.log" 2>&1 || true
  verdict=$(tail -n 1 "$report" 2>/dev/null || true)
  if [[ ! $verdict =~ ^"rule reports of $level: "(pass|[0-9]+" failures")$ ]]; then
    echo "handoff: rule report of $level did not finish, see $logs/rules_$level.log" >&2
    exit 1
  fi
  echo "$verdict"
done

# MANIFEST
(
  cd "$handoff"
  find . -type f ! -name manifest.txt | sed 's|^\./||' | sort | while read -r file; do
    printf '%s  %12d  %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$(stat -c %s "$file")" "$file"
  done
) > "$handoff/manifest.txt"
echo "hand-off set in $handoff: $(wc -l < "$handoff/manifest.txt") files, $(du -sh "$handoff" | cut -f1)"
