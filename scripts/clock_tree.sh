#!/usr/bin/env bash
# Usage: scripts/clock_tree.sh
# FLAT_TOP_RUN and FLAT_PARTITION_RUN override the sign-off run folders,
# FLAT_MODES and FLAT_CORNERS the sessions, CLOCK_TREE_OUTPUT the report
# folder and FLAT_JOBS the sessions run at once (at most 4).
# CLOCK_TREE_MAX_INSERTION_NS and CLOCK_TREE_MAX_SKEW_NS tighten the limits.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
output=${CLOCK_TREE_OUTPUT:-$root/build/clock_tree}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow typ fast}
jobs=${FLAT_JOBS:-4}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/ihp-sg13g2}
failures=()

if (( jobs < 1 || jobs > 4 )); then
  jobs=4
fi

# The flow's own extraction is not read, so a setting that names its
# folders stops the run rather than being passed over.
if [[ $# -gt 0 ]]; then
  echo "FAIL arguments: '$*' (target: none)"
  exit 1
elif [[ -n ${FLAT_TOP_BUILD:-}${FLAT_PARTITION_BUILD:-} ]]; then
  echo "FAIL settings: FLAT_TOP_BUILD or FLAT_PARTITION_BUILD set (target: FLAT_TOP_RUN and FLAT_PARTITION_RUN)"
  exit 1
elif [[ -n ${FLAT_TOP_RUN:-}${FLAT_PARTITION_RUN:-} ]]; then
  inputs_note="sign-off runs named by FLAT_TOP_RUN and FLAT_PARTITION_RUN"
else
  inputs_note="sign-off runs of both levels"
fi
export FLAT_TOP_RUN=${FLAT_TOP_RUN:-$root/build/signoff/thp_top}
export FLAT_PARTITION_RUN=${FLAT_PARTITION_RUN:-$root/build/signoff/thp_partition}
export CLOCK_TREE_OUTPUT=$output

# SESSIONS
# One OpenSTA session for each mode and corner, a few at a time.
mkdir -p "$output"
if ! command -v sta > /dev/null; then
  echo "FAIL tool: no sta binary on the PATH (target: OpenSTA)"
  exit 1
fi
sessions=()
for mode in $modes; do
  for corner in $corners; do
    session=${mode}_$corner
    sessions+=("$session")
    rm -f "$output/$session.txt" "$output/$session.log" "$output/$session.status"
    while (( $(jobs -r | wc -l) >= jobs )); do
      wait -n
    done
    (
      FLAT_MODE=$mode FLAT_CORNER=$corner sta -no_init -no_splash -exit "$root/scripts/clock_tree.tcl" \
        > "$output/$session.log" 2>&1
      echo $? > "$output/$session.status"
    ) &
  done
done
wait

# RESULTS
declare -A figure
lines=()
reads=()
for session in "${sessions[@]}"; do
  results=$output/$session.txt
  status=$(cat "$output/$session.status" 2>/dev/null || echo none)
  if [[ ! -s $results ]]; then
    failures+=("FAIL $session: no results, exit status $status, see $output/$session.log")
    continue
  fi
  if [[ $(tail -n 1 "$results") != DONE ]]; then
    failures+=("FAIL $session: stopped before the end, exit status $status, see $output/$session.log")
  fi
  session_failures=0
  while IFS= read -r line; do
    case $line in
      DONE|"PASS "*)
        ;;
      "READ "*)
        reads+=("${line#READ }")
        ;;
      "FAIL "*)
        failures+=("FAIL $session ${line#FAIL }")
        session_failures=$((session_failures + 1))
        ;;
      "FIGURE "*)
        read -r _ key value <<< "$line"
        figure[$session,$key]=$value
        ;;
      "PATH "*)
        lines+=("$session ${line#PATH }")
        ;;
      *)
        failures+=("FAIL $session: unparsed line '$line'")
        ;;
    esac
  done < "$results"
  if [[ $status != 0 && $session_failures -eq 0 ]] || [[ $status == 0 && $session_failures -gt 0 ]]; then
    failures+=("FAIL $session: exit status $status with $session_failures failures, see $output/$session.log")
  fi
done

# REPORT
{
  echo "Clock tree of thp_top with u_partition0 to u_partition3, measured flat"
  echo "top: $FLAT_TOP_RUN"
  echo "partition: $FLAT_PARTITION_RUN"
  echo "$inputs_note: netlists from layout/final.v, parasitics from sign-off's extraction in parasitics/CORNER.spef"
  echo "Latency is the rising edge's arrival at each register and SRAM clock pin without OCV derates."
  echo "Skew is the spread over every sink of the clock. The clk limits are judged in func."
  echo
  printf '%-6s %-6s %-6s %6s %10s %10s %9s\n' clock mode corner sinks "insertion" "earliest" "skew"
  for clock in clk hclk; do
    for session in "${sessions[@]}"; do
      printf '%-6s %-6s %-6s %6s %10s %10s %9s\n' "$clock" "${session%_*}" "${session#*_}" \
        "${figure[$session,${clock}_sinks]:--}" "${figure[$session,${clock}_insertion_ns]:--}" \
        "${figure[$session,${clock}_earliest_ns]:--}" "${figure[$session,${clock}_skew_ns]:--}"
    done
  done
  echo
  echo "Slew in ps, the worst at the clock pins of registers, SRAMs and partitions (a copy's at the cells"
  echo "its clk net feeds) and at the other pins of the tree, judged at the typical corner:"
  printf '%-6s %-6s %-6s %10s %7s %11s %7s %10s\n' clock mode corner registers SRAMs partitions tree "tree pins"
  for clock in clk hclk; do
    for session in "${sessions[@]}"; do
      printf '%-6s %-6s %-6s %10s %7s %11s %7s %10s\n' "$clock" "${session%_*}" "${session#*_}" \
        "${figure[$session,${clock}_register_slew_ps]:--}" "${figure[$session,${clock}_sram_slew_ps]:--}" \
        "${figure[$session,${clock}_partition_slew_ps]:--}" "${figure[$session,${clock}_tree_slew_ps]:--}" \
        "${figure[$session,${clock}_tree_pins]:--}"
    done
  done
  echo
  echo "clk by level (trunk latency at each copy's clk pin, then the sinks' range):"
  for session in "${sessions[@]}"; do
    for level in thp_top u_partition0 u_partition1 u_partition2 u_partition3; do
      printf '%-6s %-6s %-13s %8s  %s\n' "${session%_*}" "${session#*_}" "$level" \
        "${figure[$session,clk_${level}_port_ns]:--}" "${figure[$session,clk_$level]:--}"
    done
  done
  echo
  echo "Read:"
  printf '%s\n' "${reads[@]}" | awk '!seen[$0]++'
  echo
  echo "Pins (session, clock, which, value, pin):"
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
