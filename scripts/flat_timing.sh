#!/usr/bin/env bash
# Usage: scripts/flat_timing.sh
# FLAT_TOP_RUN and FLAT_PARTITION_RUN override the sign-off run folders,
# FLAT_MODES and FLAT_CORNERS the sessions, FLAT_OUTPUT the report folder and
# FLAT_JOBS the sessions run at once (at most 4).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
output=${FLAT_OUTPUT:-$root/build/flat_timing}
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
export FLAT_OUTPUT=$output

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
    sessions+=("${mode}_$corner")
    rm -f "$output/${mode}_$corner.txt" "$output/${mode}_$corner.log" "$output/${mode}_$corner.status"
    while (( $(jobs -r | wc -l) >= jobs )); do
      wait -n
    done
    (
      FLAT_MODE=$mode FLAT_CORNER=$corner sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" \
        > "$output/${mode}_$corner.log" 2>&1
      echo $? > "$output/${mode}_$corner.status"
    ) &
  done
done
wait

# RESULTS
# Every line of a session's results must be understood, the last must be
# DONE, and the exit status must agree with the failures listed.
declare -A figure
paths=()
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
        paths+=("$session ${line#PATH }")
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
  echo "Flat timing of thp_top with u_partition0 to u_partition3"
  echo "top: $FLAT_TOP_RUN"
  echo "partition: $FLAT_PARTITION_RUN"
  echo "$inputs_note: netlists from layout/final.v, parasitics from sign-off's extraction in parasitics/CORNER.spef"
  echo
  printf '%-6s %-6s %10s %12s %10s %12s %15s %14s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
    "boundary setup" "boundary hold"
  for session in "${sessions[@]}"; do
    printf '%-6s %-6s' "${session%_*}" "${session#*_}"
    for key in setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns boundary_setup_wns_ns boundary_hold_wns_ns; do
      width=10
      [[ $key == *tns* ]] && width=12
      [[ $key == boundary_setup* ]] && width=15
      [[ $key == boundary_hold* ]] && width=14
      printf " %${width}s" "${figure[$session,$key]:--}"
    done
    echo
  done
  echo
  echo "Read:"
  printf '%s\n' "${reads[@]}" | awk '!seen[$0]++'
  echo
  echo "Slack in ns. Worst paths (session, check, slack, role, start -> end):"
  printf '%s\n' "${paths[@]}"
  echo
  printf '%s\n' "${failures[@]}"
  if [[ ${#failures[@]} -gt 0 ]]; then
    echo "flat timing: FAIL, ${#failures[@]} failures"
  else
    echo "flat timing: PASS"
  fi
} | tee "$output/report.txt"

[[ ${#failures[@]} -eq 0 ]]
