#!/usr/bin/env bash
# Usage: base_stages.sh DIGESTS BUILD_DIR ATTEMPTS -- MAKE_COMMAND...
set -euo pipefail

digests=$1
build=$2
attempts=$3
shift 3
[[ ${1:-} == "--" ]] || { echo "base_stages: no make command" >&2; exit 2; }
shift
[[ -f $digests ]] || { echo "base_stages: no digest list $digests" >&2; exit 1; }
[[ $attempts =~ ^[1-9][0-9]*$ ]] || { echo "base_stages: bad attempt count $attempts" >&2; exit 2; }

# STAGE BY STAGE AGAINST THE RECORDED DATABASES
# The detailed placer's mirroring step does not always repeat on the same
# inputs and threads (design review case bk). A stage whose inputs equal the
# recorded build's but whose database differs is built again, up to the
# given count. Different inputs stop the run at once, as no rerun can help.
count=0
while read -r level target file inputs output || [[ -n ${level:-} ]]; do
  [[ -z $level || $level == \#* ]] && continue
  if [[ -z $output ]]; then
    echo "base_stages: unparsed line for $level $target" >&2
    exit 1
  fi
  count=$((count + 1))
  database=$build/$level/$file
  for ((attempt = 1; ; attempt++)); do
    "$@" "$target"
    if [[ ! -f $database || ! -f $database.sha256 ]]; then
      echo "base_stages: $target did not write $database" >&2
      exit 1
    fi
    if [[ $(< "$database.sha256") != "$inputs" ]]; then
      echo "FAIL $level $file: inputs differ from the recorded build's"
      exit 1
    fi
    if [[ $(sha256sum < "$database" | cut -d' ' -f1) == "$output" ]]; then
      echo "PASS $level $file: equal to the recorded database (attempt $attempt)"
      break
    fi
    if ((attempt >= attempts)); then
      echo "FAIL $level $file: differs from the recorded database after $attempt attempts"
      exit 1
    fi
    echo "RERUN $level $file: differs from the recorded database on the same inputs (attempt $attempt)"
    rm -f "$database" "$database.sha256"
  done
done < "$digests"

if ((count == 0)); then
  echo "base_stages: no stage in $digests" >&2
  exit 1
fi
