#!/usr/bin/env bash
# Usage: scripts/scan_timing.sh
# BUILD_DIR names the build to read (default build/), SCAN_TIMING_CHECKOUT
# the checkout whose constraints are read (default this one),
# SCAN_TIMING_PARTITION_RUN and SCAN_TIMING_TOP_RUN the sign-off runs and
# SCAN_TIMING_PARTITION_VIEWS the partition's views (default
# signoff/thp_partition, signoff/thp_top and thp_partition/views in the
# build), SCAN_TIMING_OUTPUT the report folder, SCAN_TIMING_LEVELS and
# SCAN_TIMING_CORNERS the sessions, SCAN_TIMING_JOBS the sessions run at once
# (at most 4) and SCAN_TIMING_PERIOD_NS a shorter period for both clocks.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export BUILD_DIR=$(readlink -m "${BUILD_DIR:-$root/build}")
output=$(readlink -m "${SCAN_TIMING_OUTPUT:-$root/build/scan_timing}")
levels=${SCAN_TIMING_LEVELS:-partition top flat}
corners=${SCAN_TIMING_CORNERS:-slow fast}
jobs=${SCAN_TIMING_JOBS:-4}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/ihp-sg13g2}
export SCAN_TIMING_OUTPUT=$output
export SCAN_TIMING_PARTITION_RUN=$(readlink -m "${SCAN_TIMING_PARTITION_RUN:-$BUILD_DIR/signoff/thp_partition}")
export SCAN_TIMING_TOP_RUN=$(readlink -m "${SCAN_TIMING_TOP_RUN:-$BUILD_DIR/signoff/thp_top}")
export SCAN_TIMING_PARTITION_VIEWS=$(readlink -m "${SCAN_TIMING_PARTITION_VIEWS:-$BUILD_DIR/thp_partition/views}")
failures=()

if (( jobs < 1 || jobs > 4 )); then
  jobs=4
fi

if [[ $# -gt 0 ]]; then
  echo "FAIL arguments: '$*' (target: none, settings by environment)"
  exit 1
fi
for level in $levels; do
  if [[ ! $level =~ ^(partition|top|flat)$ ]]; then
    echo "FAIL settings: level '$level' (target: partition, top or flat)"
    exit 1
  fi
done
for corner in $corners; do
  if [[ ! $corner =~ ^(slow|fast)$ ]]; then
    echo "FAIL settings: corner '$corner' (target: slow or fast)"
    exit 1
  fi
done

# The report folder must not be inside the build that is read.
case $output/ in
  "$BUILD_DIR"/signoff/*|"$BUILD_DIR"/thp_partition/*|"$BUILD_DIR"/thp_top/*)
    echo "FAIL settings: SCAN_TIMING_OUTPUT $output is inside the inputs under $BUILD_DIR"
    exit 1
    ;;
  "$SCAN_TIMING_PARTITION_RUN"/*|"$SCAN_TIMING_TOP_RUN"/*|"$SCAN_TIMING_PARTITION_VIEWS"/*)
    echo "FAIL settings: SCAN_TIMING_OUTPUT $output is inside the sign-off runs or views that are read"
    exit 1
    ;;
esac

# SESSIONS
# One OpenSTA session, on one thread, for each level and corner.
mkdir -p "$output"
if ! command -v sta > /dev/null; then
  echo "FAIL tool: no sta binary on the PATH (target: OpenSTA)"
  exit 1
fi
start=$SECONDS
sessions=()
for level in $levels; do
  for corner in $corners; do
    session=${level}_$corner
    sessions+=("$session")
    rm -f "$output/$session.txt" "$output/$session.log" "$output/$session.status" "$output/${session}_paths.rpt"
    while (( $(jobs -r | wc -l) >= jobs )); do
      wait -n
    done
    (
      begun=$SECONDS
      SCAN_LEVEL=$level SCAN_CORNER=$corner sta -threads 1 -no_init -no_splash -exit "$root/scripts/scan_timing.tcl" \
        > "$output/$session.log" 2>&1
      echo "$? $((SECONDS - begun))" > "$output/$session.status"
    ) &
  done
done
wait

# RESULTS
# Every line of a session's results must be understood, the last must be
# DONE, and the exit status must agree with the failures listed.
declare -A figure
declare -A worst
paths=()
reads=()
missed=()
for session in "${sessions[@]}"; do
  results=$output/$session.txt
  seconds=
  read -r status seconds 2> /dev/null < "$output/$session.status" || status=none
  figure[$session,seconds]=${seconds:--}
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
        read -r _ setting key value extra <<< "$line"
        if [[ -z $value || -n $extra ]]; then
          failures+=("FAIL $session: unparsed line '$line'")
        else
          figure[$session,$setting,$key]=$value
        fi
        ;;
      "PATH "*)
        read -r _ setting check slack role path <<< "$line"
        if [[ -z $path || ! $slack =~ ^-?[0-9]+\.[0-9]+$ ]]; then
          failures+=("FAIL $session: unparsed line '$line'")
          continue
        fi
        paths+=("$session $setting $check $slack $role $path")
        key=$session,$setting
        if [[ -z ${worst[$key]:-} ]] || awk -v new="$slack" -v old="${worst[$key]%% *}" 'BEGIN { exit !(new < old) }'; then
          worst[$key]="$slack $check $path"
        fi
        ;;
      "MISSED "*)
        missed+=("$session ${line#MISSED }")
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
declare -A title=(
  [partition]="thp_partition alone"
  [top]="thp_top alone, partitions by their Liberty view"
  [flat]="flat, thp_top with u_partition0 to u_partition3 from their netlist"
)
{
  echo "Scan timing at the shift period"
  echo "build: $BUILD_DIR"
  echo "sign-off runs: $SCAN_TIMING_PARTITION_RUN and $SCAN_TIMING_TOP_RUN"
  echo "partition views: $SCAN_TIMING_PARTITION_VIEWS"
  echo "constraints: ${SCAN_TIMING_CHECKOUT:-$root}/constraints"
  echo "Each level reads its final netlist and sign-off's extraction from its sign-off run, and its SDC with"
  echo "SIGNOFF_MODE=shift. The case analysis is then changed for each setting:"
  echo "  enable       scan_enable live, test_mode 1: every scan flop's SCE (and at the top each partition's scan_enable)"
  echo "  gate_enable  scan_enable live, test_mode 0: every clock gate's test enable, constant while test_mode is 1"
  echo "  capture      scan_enable 0, test_mode 1: every path"
  echo "At the top, scan_enable's delay against one clock times only that clock's registers, as in the SDC's flow mode."
  if [[ -n ${SCAN_TIMING_PERIOD_NS:-} ]]; then
    echo "Both clocks at SCAN_TIMING_PERIOD_NS=$SCAN_TIMING_PERIOD_NS ns instead of the SDC's period."
  fi
  echo "Slack in ns; worst path is the one of least slack, setup or hold."
  for level in $levels; do
    echo
    echo "${title[$level]}"
    printf '%-12s %-6s %9s %9s  %-26s %s\n' setting corner setup hold endpoints "worst path"
    for setting in enable gate_enable capture; do
      for corner in $corners; do
        session=${level}_$corner
        if [[ $setting == capture ]]; then
          endpoints="${figure[$session,capture,unconstrained]:--} unconstrained (shift ${figure[$session,shift,unconstrained]:--})"
        else
          endpoints="${figure[$session,$setting,reached]:--}/${figure[$session,$setting,expected]:--} reached"
        fi
        read -r _ check path <<< "${worst[$session,$setting]:-- - -}"
        printf '%-12s %-6s %9s %9s  %-26s %s\n' "$setting" "$corner" "${figure[$session,$setting,setup_ns]:--}" \
          "${figure[$session,$setting,hold_ns]:--}" "$endpoints" "$check $path"
      done
    done
  done
  echo
  echo "Session times (s):"
  for session in "${sessions[@]}"; do
    echo "$session ${figure[$session,seconds]}"
  done
  echo "all sessions $((SECONDS - start))"
  echo
  echo "Read:"
  printf '%s\n' "${reads[@]}" | awk '!seen[$0]++'
  echo
  echo "Worst paths (session, setting, check, slack, role, start -> end):"
  printf '%s\n' "${paths[@]}"
  if [[ ${#missed[@]} -gt 0 ]]; then
    echo
    echo "Pins not reached, new unconstrained endpoints and unannotated drivers (first ten of each):"
    printf '%s\n' "${missed[@]}"
  fi
  echo
  if [[ ${#failures[@]} -gt 0 ]]; then
    printf '%s\n' "${failures[@]}"
    echo "scan timing: FAIL, ${#failures[@]} failures"
  else
    echo "scan timing: PASS"
  fi
} | tee "$output/report.txt"

[[ ${#failures[@]} -eq 0 ]]
