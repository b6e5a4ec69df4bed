#!/usr/bin/env bash
# Usage: scripts/clock_tree.sh
# FLAT_TOP_BUILD and FLAT_PARTITION_BUILD override the level folders,
# FLAT_CORNERS the corners and CLOCK_TREE_OUTPUT the report folder.
# CLOCK_TREE_MAX_INSERTION_NS and CLOCK_TREE_MAX_SKEW_NS tighten the limits.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
output=${CLOCK_TREE_OUTPUT:-$root/build/clock_tree}
corners=${FLAT_CORNERS:-slow typ fast}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/ihp-sg13g2}
failures=()

if [[ $# -gt 0 ]]; then
  echo "FAIL arguments: '$*' (target: none)"
  exit 1
elif [[ -n ${FLAT_TOP_BUILD:-}${FLAT_PARTITION_BUILD:-} ]]; then
  inputs_note="inputs named by FLAT_TOP_BUILD and FLAT_PARTITION_BUILD"
else
  inputs_note="final inputs of both levels"
fi
export FLAT_TOP_BUILD=${FLAT_TOP_BUILD:-$root/build/thp_top}
export FLAT_PARTITION_BUILD=${FLAT_PARTITION_BUILD:-$root/build/thp_partition}
export CLOCK_TREE_OUTPUT=$output

# SESSIONS
mkdir -p "$output"
if ! command -v sta > /dev/null; then
  echo "FAIL tool: no sta binary on the PATH (target: OpenSTA)"
  exit 1
fi
for corner in $corners; do
  rm -f "$output/$corner.txt" "$output/$corner.log" "$output/$corner.status"
  (
    FLAT_CORNER=$corner sta -no_init -no_splash -exit "$root/scripts/clock_tree.tcl" > "$output/$corner.log" 2>&1
    echo $? > "$output/$corner.status"
  ) &
done
wait

# RESULTS
declare -A figure
lines=()
reads=()
for corner in $corners; do
  results=$output/$corner.txt
  status=$(cat "$output/$corner.status" 2>/dev/null || echo none)
  if [[ ! -s $results ]]; then
    failures+=("FAIL $corner: no results, exit status $status, see $output/$corner.log")
    continue
  fi
  if [[ $(tail -n 1 "$results") != DONE ]]; then
    failures+=("FAIL $corner: stopped before the end, exit status $status, see $output/$corner.log")
  fi
  corner_failures=0
  while IFS= read -r line; do
    case $line in
      DONE|"PASS "*)
        ;;
      "READ "*)
        reads+=("${line#READ }")
        ;;
      "FAIL "*)
        failures+=("FAIL $corner ${line#FAIL }")
        corner_failures=$((corner_failures + 1))
        ;;
      "FIGURE "*)
        read -r _ key value <<< "$line"
        figure[$corner,$key]=$value
        ;;
      "PATH "*)
        lines+=("$corner ${line#PATH }")
        ;;
      *)
        failures+=("FAIL $corner: unparsed line '$line'")
        ;;
    esac
  done < "$results"
  if [[ $status != 0 && $corner_failures -eq 0 ]] || [[ $status == 0 && $corner_failures -gt 0 ]]; then
    failures+=("FAIL $corner: exit status $status with $corner_failures failures, see $output/$corner.log")
  fi
done

# REPORT
{
  echo "Clock tree of thp_top with u_partition0 to u_partition3, measured flat in func mode"
  echo "top: $FLAT_TOP_BUILD"
  echo "partition: $FLAT_PARTITION_BUILD"
  echo "$inputs_note"
  echo "Latency is the rising edge's arrival at each register and SRAM clock pin without OCV derates."
  echo "Skew is the spread over every sink of the clock. Slew is the worst at those pins."
  echo
  printf '%-6s %-6s %6s %10s %10s %9s %10s\n' clock corner sinks "insertion" "earliest" "skew" "slew (ps)"
  for clock in clk hclk; do
    for corner in $corners; do
      printf '%-6s %-6s %6s %10s %10s %9s %10s\n' "$clock" "$corner" "${figure[$corner,${clock}_sinks]:--}" \
        "${figure[$corner,${clock}_insertion_ns]:--}" "${figure[$corner,${clock}_earliest_ns]:--}" \
        "${figure[$corner,${clock}_skew_ns]:--}" "${figure[$corner,${clock}_pin_slew_ps]:--}"
    done
  done
  echo
  echo "clk by level (trunk latency at each copy's clk pin, then the sinks' range):"
  for corner in $corners; do
    for level in thp_top u_partition0 u_partition1 u_partition2 u_partition3; do
      printf '%-6s %-13s %8s  %s\n' "$corner" "$level" "${figure[$corner,clk_${level}_port_ns]:--}" \
        "${figure[$corner,clk_$level]:--}"
    done
  done
  echo
  echo "Read:"
  printf '%s\n' "${reads[@]}" | awk '!seen[$0]++'
  echo
  echo "Sinks (corner, clock, which, ns, pin):"
  printf '%s\n' "${lines[@]}"
  echo
  printf '%s\n' "${failures[@]}"
  if [[ ${#failures[@]} -gt 0 ]]; then
    echo "clock tree: FAIL, ${#failures[@]} failures"
  else
    echo "clock tree: PASS"
  fi
} | tee "$output/report.txt"

[[ ${#failures[@]} -eq 0 ]]
