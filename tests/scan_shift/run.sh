#!/usr/bin/env bash
# Scan shift simulation
#
# Usage: tests/scan_shift/run.sh [DATABASE [CHAIN_LIST]]
# Environment: BUILD (default build/scan_shift), TIMEOUT in seconds (default 1800)

set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/results/sky130hd/bodkin_xpic/base/6_final.odb}
chain_list=${2:-$(dirname "$database")/scan_chains.tsv}
build=${BUILD:-build/scan_shift}
timeout_seconds=${TIMEOUT:-1800}
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
start=$(date +%s)

fail() {
  echo "scan_shift: $*"
  echo "SCAN FAIL"
  exit 1
}

# Check inputs and tools
for tool in openroad iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done
[ -f "$database" ] || fail "no database $database"
[ -f "$chain_list" ] || fail "no chain list $chain_list"
for model in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/sram_macro_model.sv; do
  [ -f "$model" ] || fail "no model $model"
done
mkdir -p "$build"
rm -f "$build"/netlist.v "$build"/trace.tsv "$build"/sim.vvp
echo "scan_shift: database $database"
echo "scan_shift: chain list $chain_list"

# Write the netlist and trace the chains
echo "scan_shift: writing the netlist"
SCAN_DB=$database SCAN_DIR=$build timeout "$timeout_seconds" \
  openroad -no_init -no_splash -threads 4 -exit tests/scan_shift/netlist.tcl > "$build/netlist.log" 2>&1
status=$?
grep '^scan_shift: ' "$build/netlist.log" | grep -v 'is on no chain' | head -40
[ $status -eq 0 ] || fail "openroad exited with $status, see $build/netlist.log"
[ -s "$build/netlist.v" ] || fail "openroad wrote no netlist, see $build/netlist.log"
trace_failed=0
if grep -q '^scan_shift: TRACE PASS$' "$build/netlist.log"; then
  :
elif grep -q '^scan_shift: TRACE FAIL' "$build/netlist.log"; then
  trace_failed=1
else
  fail "the trace gave no verdict, see $build/netlist.log"
fi

# Compare the traced chains with the chain list
grep -v '^#' "$chain_list" | cut -f1,2,4 > "$build/expected.tsv"
grep -v '^#' "$build/trace.tsv" | cut -f1-3 > "$build/traced.tsv"
[ -s "$build/expected.tsv" ] || fail "chain list $chain_list is empty"
if ! diff "$build/expected.tsv" "$build/traced.tsv" > "$build/trace.diff"; then
  echo "scan_shift: traced chains differ from the chain list ($(grep -c '^[<>]' "$build/trace.diff") lines):"
  grep '^[<>]' "$build/trace.diff" | head -6
  trace_failed=1
else
  echo "scan_shift: traced chains match the chain list"
fi

# Take lengths and clocks from the chain list, polarity from the trace
plusargs=$(awk -F'\t' '!/^#/ { count[$1]++; clock[$1] = $3 }
  END { for (chain in count) printf "+length%d=%d +clock%d=%s ", chain, count[chain], chain, clock[chain] }' "$chain_list")
plusargs+=$(sed -n 's/^scan_shift: traced chain \([0-9]*\), .*inverted \([01]\)$/+inverted\1=\2 /p' "$build/netlist.log" | tr -d '\n')
for chain in 0 1 2 3 4 5 6 7; do
  [[ " $plusargs" == *" +length$chain="* ]] || fail "chain list has no chain $chain"
done

# Build the simulation
echo "scan_shift: compiling with Icarus"
timeout "$timeout_seconds" iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$build/sim.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/sram_macro_model.sv "$build/netlist.v" \
  tests/scan_shift/scan_shift_tb.sv > "$build/compile.log" 2>&1 || {
    tail -20 "$build/compile.log"
    fail "compilation failed, see $build/compile.log"
  }

# Shift every chain
echo "scan_shift: shifting"
# shellcheck disable=SC2086
timeout "$timeout_seconds" vvp -n "$build/sim.vvp" $plusargs > "$build/sim.log" 2>&1
status=$?
grep '^scan_shift_tb: ' "$build/sim.log"
[ $status -eq 0 ] || fail "simulation exited with $status, see $build/sim.log"
if grep -v '^scan_shift_tb: ' "$build/sim.log" | grep -qi 'error'; then
  fail "simulator errors, see $build/sim.log"
fi
grep -q '^scan_shift_tb: PASS$' "$build/sim.log" || sim_failed=1

echo "scan_shift: $(( $(date +%s) - start )) s"
if [ $trace_failed -ne 0 ] || [ "${sim_failed:-0}" -ne 0 ]; then
  echo "SCAN FAIL"
  exit 1
fi
echo "SCAN PASS"
