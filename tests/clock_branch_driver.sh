#!/usr/bin/env bash
# Usage: tests/clock_branch_driver.sh
# The clock-tree stage's copy of a long branch's driver on a small block,
# then the same test on the first release 1.1 rule, which must fail.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
run=(openroad -threads 1 -no_init -no_splash -exit "$root/tests/clock_branch_driver.tcl")
status=0
bad_log=$(mktemp)
"${run[@]}" 2>&1 | grep -E '^(pass|miss|PASS|FAIL)' || true
"${run[@]}" >/dev/null 2>&1 || { echo "FAIL: the stage's rule"; status=1; }
if CHECK_RULE=$root/tests/cases/clock_branch_first_rule.tcl "${run[@]}" >"$bad_log" 2>&1; then
  echo "FAIL: a rule that copies any driver passed the test"
  status=1
else
  echo "pass   bad input: $(grep "^FAIL" "$bad_log")"
fi
rm -f "$bad_log"
exit $status
