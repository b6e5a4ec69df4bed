#!/usr/bin/env bash
# Usage: scripts/scan_shift/run.sh LEVEL [NETLIST [PARTITION_NETLIST]]
# NETLIST defaults to build/LEVEL/6_final.v and, for thp_top,
# PARTITION_NETLIST to build/thp_partition/6_final.v. SCAN_REPORT,
# SCAN_PARTITION_REPORT and SCAN_SHIFT_BUILD override the scan reports and
# the build folder.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:?usage: run.sh LEVEL [NETLIST [PARTITION_NETLIST]]}
netlist=${2:-$root/build/$level/6_final.v}
report=${SCAN_REPORT:-$root/build/$level/reports/scan_chains.txt}
work=${SCAN_SHIFT_BUILD:-$root/build/scan_shift/$level}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "SCAN SHIFT FAIL: $level: $*"
  exit 1
}

netlists=("$netlist")
partition_options=()
if [[ $level == thp_top ]]; then
  partition_netlist=${3:-$root/build/thp_partition/6_final.v}
  partition_report=${SCAN_PARTITION_REPORT:-$root/build/thp_partition/reports/scan_chains.txt}
  netlists+=("$partition_netlist")
  partition_options=(--partition-report "$partition_report")
  [[ -f $partition_report ]] || fail "no partition scan report $partition_report"
fi
for file in "${netlists[@]}" "$report"; do
  [[ -f $file ]] || fail "no input $file"
done
command -v verilator > /dev/null || fail "verilator not found"
rm -rf "$work"
mkdir -p "$work"

# CELL MODELS
# Two changes to a run-time copy of the kit's cell models. Verilator drops
# the specify blocks, and with them the $setuphold delayed copies of the
# pins that every flop and the clock gate read, so each delayed net is tied
# to its pin. The flop's sequential UDP is replaced by an always block with a
# nonblocking update. With the UDP, a flop deeper in the clock tree took its
# neighbour's new value on the same edge, and the chains of the routed
# partition came out one to four bits short.
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
sed -f "$root/scripts/scan_shift/cell_models.sed" "$cells" > "$work/sg13g2_stdcell.v"
grep -q 'delayed_CLK = CLK' "$work/sg13g2_stdcell.v" || fail "cell model copy did not tie the delayed nets"
grep -q 'flop_state <=' "$work/sg13g2_stdcell.v" || fail "cell model copy did not replace the flop UDP"

# CHAINS AND TESTBENCH
# The expected length of each chain is the one in the scan report. The
# trace of the netlist must agree with it in length, clock and first and
# last flop.
netlist_options=()
for file in "${netlists[@]}"; do
  netlist_options+=(--netlist "$file")
done
python3 "$root/scripts/scan_shift/scan_chains.py" --level "$level" "${netlist_options[@]}" \
  --report "$report" "${partition_options[@]}" --cells "$cells" --out "$work" \
  > "$work/trace.log" 2>&1
trace_status=$?
cat "$work/trace.log"
[[ -f $work/scan_shift_tb.sv ]] || fail "no testbench written, see $work/trace.log"

# SIMULATION
# Verilator refuses an instance that has the name of a net, as the top's
# clock delay cells have, so the simulation reads copies in which such
# instances are renamed.
copies=()
mkdir -p "$work/netlists"
for file in "${netlists[@]}"; do
  copy=$work/netlists/$(basename "$(dirname "$file")")_$(basename "$file")
  python3 "$root/scripts/scan_shift/unclash.py" "$file" "$copy" || fail "could not copy $file"
  copies+=("$copy")
done
sources=(
  "$work/scan_shift_tb.sv"
  "${copies[@]}"
  "$work/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
# The C++ is built without optimisation, because the shift itself takes
# well under a second and the build takes the rest.
threads=4
start=$SECONDS
verilator --binary --timing -DFUNCTIONAL --top-module scan_shift_tb -Wno-fatal -Wno-lint \
  -Wno-style -Wno-SPECIFYIGN -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -j "$threads" --Mdir "$work/obj" -o scan_shift "${sources[@]}" \
  > "$work/verilator.log" 2>&1 || fail "verilator could not build, see $work/verilator.log"
echo "build $((SECONDS - start)) s"

start=$SECONDS
"$work/obj/scan_shift" > "$work/simulation.log" 2>&1
echo "simulation $((SECONDS - start)) s"
grep -E '^CHAIN' "$work/simulation.log"

# RESULT
shift_line=$(grep -E '^SHIFT (PASS|FAIL)' "$work/simulation.log")
[[ -n $shift_line ]] || fail "simulation ended without a result, see $work/simulation.log"
if [[ $shift_line == "SHIFT PASS"* && $trace_status -eq 0 ]]; then
  echo "SCAN SHIFT PASS: $level: ${shift_line#SHIFT PASS: }, every chain traced as reported"
  exit 0
fi
[[ $trace_status -eq 0 ]] || echo "SCAN SHIFT FAIL: $level: the traced chains differ from $report"
[[ $shift_line == "SHIFT PASS"* ]] || echo "SCAN SHIFT FAIL: $level: ${shift_line#SHIFT FAIL: } fail the shift"
exit 1
