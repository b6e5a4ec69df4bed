#!/usr/bin/env bash
# Usage: CHECK_LEVEL=LEVEL scripts/antenna_layers.sh
# CHECK_GDS names the layout (the level's final GDS unless set), CHECK_TOP
# its top cell, CHECK_DATABASE the database beside it that names the gates
# and CHECK_BLOCK_DATABASE the partition's, for the top. CHECK_RESULTS reads
# a deck report already written instead of running the deck.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${CHECK_LEVEL:-}
if [[ $level != thp_partition && $level != thp_top ]]; then
  echo "FAIL level: '$level' (target: CHECK_LEVEL set to thp_partition or thp_top)"
  exit 1
fi
gds=$(realpath -m "${CHECK_GDS:-$root/build/$level/6_final.gds}")
top=${CHECK_TOP:-$level}
database=$(realpath -m "${CHECK_DATABASE:-${gds%.gds}.odb}")
block_database=
if [[ $level == thp_top ]]; then
  block_database=$(realpath -m "${CHECK_BLOCK_DATABASE:-$root/build/thp_partition/6_final.odb}")
fi
work=$(realpath -m "${CHECK_WORK:-$root/build/$level/antenna_layers}")
rule_folder=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=${CHECK_KIT_DECK:-$rule_folder/antenna.drc}
threads=${CHECK_THREADS:-4}
time_limit=${CHECK_TIME_LIMIT:-5400}
deck=$work/antenna_layers.drc
results=${CHECK_RESULTS:-$work/antenna_layers.lyrdb}
gates=$work/gates.tsv
mkdir -p "$work" || exit 1

# STRICTER DECK
# The kit's deck sets has_diode from the whole net, so a driver joined only
# through a higher metal protects every layer below it. The copy counts, at
# each layer, only the diffusion joined at or below that layer, and reads the
# kit's rule values from the kit's folder. Each of the four edits must take,
# or the copy is not the deck that the ratios below assume.
status=0
if [[ -z ${CHECK_RESULTS:-} ]]; then
  if [[ ! -f $kit_deck ]]; then
    echo "FAIL stricter deck: no kit deck at '$kit_deck' (target: the kit's antenna.drc)"
    exit 1
  fi
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$rule_folder'|" "$kit_deck" > "$deck"
  edits=0
  for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
      "script_dir = '$rule_folder'"; do
    if [[ $(grep -cF -- "$pattern" "$deck") -eq 1 ]]; then
      edits=$((edits + 1))
    fi
  done
  if [[ $edits -ne 4 ]]; then
    echo "FAIL stricter deck: $edits of 4 edits took in $deck (target: every edit of the kit's deck)"
    exit 1
  fi
  echo "PASS stricter deck: $deck from $kit_deck (target: every edit of the kit's deck)"

  # DECK RUN
  if [[ ! -f $gds ]]; then
    echo "FAIL layout: no GDS at $gds (target: the layout to check)"
    exit 1
  fi
  rm -f "$results" "$gates"
  start=$(date +%s)
  timeout "$time_limit" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$results" \
    -rd threads="$threads" -rd log="$work/deck.log" > "$work/deck_output.log" 2>&1
  deck_status=$?
  seconds=$(($(date +%s) - start))
  if [[ $deck_status -ne 0 ]]; then
    echo "FAIL deck run: exit $deck_status after $seconds s on $gds, see $work/deck_output.log (target: the deck runs)"
    tail -n 3 "$work/deck_output.log" | sed 's/^/  /'
    exit 1
  fi
  echo "PASS deck run: $seconds s on $gds, top cell $top, $threads threads (target: the deck runs)"
else
  rm -f "$gates"
  echo "INFO deck run: not run, the report $results is read as it stands"
fi

# MARKERS
env CHECK_LEVEL="$level" CHECK_RESULTS="$results" CHECK_GDS="$gds" CHECK_TOP="$top" CHECK_GATES="$gates" \
  klayout -b -r "$root/scripts/antenna_layers.py" > "$work/markers.txt" 2>&1 || status=1
if [[ $status -ne 0 ]] && ! grep -q '^FAIL' "$work/markers.txt"; then
  echo "FAIL report reader: stopped without a verdict (target: the report read to its end)" >> "$work/markers.txt"
fi
cat "$work/markers.txt"

# GATE NAMES
# The names are looked up in the database beside the GDS; they change no
# verdict, which the markers give.
if [[ -s $gates ]]; then
  env CHECK_GATES="$gates" CHECK_DATABASE="$database" CHECK_BLOCK_DATABASE="$block_database" \
    openroad -threads 1 -no_init -no_splash -exit "$root/scripts/antenna_layers.tcl"
fi

# RESULT
if [[ $status -ne 0 ]]; then
  echo "antenna layers of $level: $(grep -c '^FAIL' "$work/markers.txt") failures"
  exit 1
fi
echo "antenna layers of $level: pass"
