#!/usr/bin/env bash
# Usage: scripts/four_state/run.sh [RTL_DIR [BUILD_DIR]]
# Four-state reset check of the RTL top in Icarus. RTL_DIR defaults to rtl/,
# BUILD_DIR to build/four_state.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd) || { echo "FOUR-STATE FAIL: no RTL folder ${1:-}"; exit 1; }
work=${2:-$root/build/four_state}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$work"

if ! command -v iverilog > /dev/null; then
  echo "FOUR-STATE FAIL: iverilog not found (apt package iverilog)"
  exit 1
fi

# COMPILE
# The kit's SRAM and clock gate models compile as they are. Icarus answers
# every specify path of the cell library with a "sorry" line, which is
# dropped from the log.
sources=(
  "$root/scripts/four_state/four_state_tb.sv"
  "$rtl"/*.sv
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" "${sources[@]}" 2>&1 \
  | grep -v 'sorry: ifnone with an edge-sensitive path' > "$work/compile.log"
if [[ ${PIPESTATUS[0]} -ne 0 ]]; then
  cat "$work/compile.log"
  echo "FOUR-STATE FAIL: Icarus could not compile $rtl, see $work/compile.log"
  exit 1
fi

# SIMULATE
vvp -n "$work/four_state.vvp" > "$work/simulation.log" 2>&1
grep -E '^(UNKNOWN|AHB|samples)' "$work/simulation.log"
if grep -q '^FOUR-STATE PASS' "$work/simulation.log"; then
  grep '^FOUR-STATE PASS' "$work/simulation.log"
  exit 0
fi
if grep -q '^FOUR-STATE FAIL' "$work/simulation.log"; then
  grep '^FOUR-STATE FAIL' "$work/simulation.log"
else
  tail -n 20 "$work/simulation.log"
  echo "FOUR-STATE FAIL: simulation ended without a result, see $work/simulation.log"
fi
exit 1
