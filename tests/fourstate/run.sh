#!/usr/bin/env bash
# Four-state reset check in Icarus

set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -gt 1 ]; then
  echo "usage: tests/fourstate/run.sh [RTL_FOLDER]" >&2
  exit 2
fi
rtl=${1:-rtl}
rtl=${rtl%/}
work=build/fourstate/sim_$(echo "$rtl" | tr / _)
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Check the inputs before building
fail() {
  echo "fourstate: $1"
  echo "FOURSTATE FAIL"
  exit 1
}
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -f "$rtl/bodkin_xpic.sv" ] || fail "no bodkin_xpic.sv in $rtl"
for model in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/sram_macro_model.sv; do
  [ -f "$model" ] || fail "missing $model"
done
mkdir -p "$work"

# Compile with a default time unit for the files that set none, such as the SRAM model
echo "fourstate: compiling $rtl into $work"
start=$(date +%s.%N)
echo "+timescale+1ns/1ps" > "$work/timescale.f"
iverilog -g2012 -c "$work/timescale.f" -DFUNCTIONAL -DUNIT_DELAY=#1 -s fourstate_tb -o "$work/fourstate.vvp" \
  tests/fourstate/fourstate_tb.sv "$rtl"/*.sv tb/sram_macro_model.sv \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$work/compile.log" 2>&1 || {
    grep -i "error" "$work/compile.log" | head -20
    fail "compile failed, see $work/compile.log"
  }
printf 'fourstate: compiled in %.1f s, %d warning lines in compile.log\n' \
  "$(echo "$(date +%s.%N) - $start" | bc)" "$(grep -ci "warning\|sorry" "$work/compile.log" || true)"

# Simulate with a time limit, then take the verdict from the log
start=$(date +%s.%N)
status=0
timeout 300 vvp -n "$work/fourstate.vvp" 2>&1 | tee "$work/sim.log" || status=$?
printf 'fourstate: simulated in %.1f s, exit %d\n' "$(echo "$(date +%s.%N) - $start" | bc)" "$status"
if [ "$status" -ne 0 ] || grep -q "FOURSTATE FAIL" "$work/sim.log" || ! grep -qx "FOURSTATE PASS" "$work/sim.log"; then
  echo "FOURSTATE FAIL"
  exit 1
fi
echo "FOURSTATE PASS"
