#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run its runs
#
# Usage: tb/run_bench.sh [RUN ...]     RUN is a plusargs string such as "+test=resets +seed=2"
# Environment: PERIOD_NS (default 13.333), THREADS (default 4), BUILD (default build/bench), QUICK=1

set -euo pipefail
cd "$(dirname "$0")/.."

period_ns=${PERIOD_NS:-13.333}
threads=${THREADS:-4}
build=${BUILD:-build/bench}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=workload" "+test=converge16" "+test=converge1024" "+test=tracker" "+test=apbcoef"
        "+test=resets +seed=1 +seeds=2" "+test=fifo" "+test=delays" "+test=backpressure"
        "+test=limits" "+test=extremes" "+test=entering")
fi

# Build
mkdir -p "$build/logs"
echo "bench: building in $build"
start=$(date +%s.%N)
# QUICK=1 compiles the C++ without optimization: six times faster to build, six times slower to run
make_flags=""
if [ "${QUICK:-0}" = 1 ]; then
  make_flags="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
fi
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -DUNIT_DELAY= ${make_flags:+-MAKEFLAGS "$make_flags"} \
  --top-module bodkin_xpic_tb --Mdir "$build/obj" -o bodkin_xpic_tb \
  rtl/*.sv tb/sram_macro_model.sv tb/bodkin_xpic_tb.sv \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/logs/build.log" 2>&1 || {
    tail -40 "$build/logs/build.log"
    echo "bench: build failed"
    exit 1
  }
printf 'bench: built in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# Run
failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's#/#_#g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bodkin_xpic_tb" $run "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  # Verilator's own summary follows the bench's last line
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf 'bench: %-28s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" \
    "$(grep -h '^FIGURE' "$log" | grep -v 'FIGURE cycles ' | tr '\n' ' ')"
  if [ "$verdict" = FAIL ]; then
    grep -m 3 "BENCH FAIL" "$log" | sed 's/^/    /' || tail -n 3 "$log" | sed 's/^/    /'
  fi
done
printf 'bench: %d runs, %d failed, %.1f s in total\n' "${#runs[@]}" "$failed" "$total"
[ "$failed" -eq 0 ]
