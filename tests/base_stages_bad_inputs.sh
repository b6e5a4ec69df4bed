#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
script=$root/scripts/base_stages.sh
work=${CHECK_WORK:-$root/build/base_stages_test}
misses=0
results=()

record() {
  results+=("$(printf '%-6s %-30s %s' "$1" "$2" "$3")")
  if [[ $1 == miss ]]; then
    misses=$((misses + 1))
  fi
}

# STAND-IN FLOW
# A make stand-in writes the stage database from a queue of contents, one a
# run, and the digest of its inputs, as the flow's stage runner does.
rm -rf "$work"
mkdir -p "$work"
cat > "$work/stage" <<'STAGE'
#!/usr/bin/env bash
set -euo pipefail
[[ -z ${STAGE_FAIL:-} ]] || { echo "stage failed"; exit 1; }
queue=$STAGE_QUEUE
content=$(head -n 1 "$queue")
tail -n +2 "$queue" > "$queue.next" && mv "$queue.next" "$queue"
mkdir -p "$STAGE_BUILD/level"
echo "$content" > "$STAGE_BUILD/level/$1.odb"
echo "${STAGE_INPUTS:-inputs}" > "$STAGE_BUILD/level/$1.odb.sha256"
STAGE
chmod +x "$work/stage"
good_digest=$(echo good | sha256sum | cut -d' ' -f1)

# One case: its digest list (- for none), the queue of database contents, the expected
# exit (0 or fail) and a pattern its output must hold.
run_case() {
  local name=$1 list=$2 queue=$3 expect=$4 pattern=$5 attempts=${6:-3}
  local folder=$work/$name
  mkdir -p "$folder/build"
  if [[ $list != - ]]; then
    printf '%s' "$list" > "$folder/digests.txt"
  fi
  printf '%s\n' $queue > "$folder/queue"
  STAGE_FAIL=${STAGE_FAIL:-} STAGE_QUEUE=$folder/queue STAGE_BUILD=$folder/build STAGE_INPUTS=${CASE_INPUTS:-inputs} \
    "$script" "$folder/digests.txt" "$folder/build" "$attempts" -- "$work/stage" > "$folder/log" 2>&1
  local status=$?
  local verdict=miss
  if [[ $expect == 0 && $status -eq 0 ]] || [[ $expect == fail && $status -ne 0 ]]; then
    grep -q -- "$pattern" "$folder/log" && verdict=ok
  fi
  record "$verdict" "$name" "exit $status, $(tail -n 1 "$folder/log")"
}

line="level place place.odb inputs $good_digest"
run_case equal "$line" "good" 0 "PASS level place.odb: equal to the recorded database (attempt 1)"
run_case rerun_then_equal "$line" "bad bad good" 0 "(attempt 3)"
run_case never_equal "$line" "bad bad bad good" fail "after 3 attempts"
CASE_INPUTS=other run_case inputs_differ "$line" "good" fail "inputs differ"
run_case unparsed_line "level place place.odb inputs" "good" fail "unparsed line"
run_case no_stage "# comment only" "good" fail "no stage"
run_case bad_attempts "$line" "good" fail "bad attempt count" 0
STAGE_FAIL=1 run_case stage_fails "$line" "good" fail "stage failed"
run_case missing_list - "good" fail "no digest list"

# REPORT
printf '%s\n' "${results[@]}"
if ((misses > 0)); then
  echo "base_stages_bad_inputs: $misses case(s) missed"
  exit 1
fi
echo "base_stages_bad_inputs: all ${#results[@]} cases as expected"
