#!/bin/sh
# Fault case of the ECO stage's clock step
#
# Run from the project root: tests/cases/clock_eco/run.sh [RESULTS]
# RESULTS is a flow results folder with 5_route.odb and 5_route.sdc
# (build/flow/results/sky130hd/bodkin_xpic/base by default). The work folder
# is CASE_WORK (build/eco_fault by default), emptied on every run.

results=${1:-build/flow/results/sky130hd/bodkin_xpic/base}
case_dir=tests/cases/clock_eco
threads=${THREADS:-2}
started=$(date +%s)

fail() {
    echo "clock_eco: FAIL, $1"
    exit 1
}

# Check the inputs
test -f Makefile && test -f flow/eco.mk || fail "run this from the project root"
for file in "$results/5_route.odb" "$results/5_route.sdc" "$results/../../../../outline.mk"; do
    test -s "$file" || fail "no $file"
done
test -s build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef || fail "no SRAM views in build/views, run make views"

# Make a work folder of its own, named as make names it
work=${CASE_WORK:-build/eco_fault}
case $work in
    /*) ;;
    *) work=$(pwd -P)/$work ;;
esac
flow=$work/flow
scratch=$flow/results/sky130hd/bodkin_xpic/base
rm -rf "$flow"
mkdir -p "$scratch" || fail "cannot make $scratch"
cp "$results/5_route.sdc" "$scratch/5_route.sdc" || fail "cannot copy 5_route.sdc"
cp "$results/../../../../outline.mk" "$flow/outline.mk" || fail "cannot copy outline.mk"
echo "clock_eco: work folder $flow"

# Copy the routed database with u_delay1's clk1 behind a delay chain
echo "clock_eco: delaying u_delay1.u_sram.u_macro/clk1 in a copy of $results/5_route.odb"
CASE_INPUT=$(realpath "$results/5_route.odb") CASE_OUTPUT=$scratch/5_route.odb \
    openroad -no_init -exit -threads "$threads" $case_dir/late_sram_pin.tcl > "$work/late_sram_pin.log" 2>&1 \
    || { tail -5 "$work/late_sram_pin.log"; fail "the fault script stopped, log in $work/late_sram_pin.log"; }
grep "^late_sram_pin:" "$work/late_sram_pin.log"

# Run the stage. Both copied files are marked old, so that make never
# rebuilds them from earlier stages.
log=$work/eco.log
echo "clock_eco: make eco, 10 to 15 minutes, log in $log"
rm -f "$work/eco.status"
{
    make --no-print-directory eco FLOW_WORK="$flow" THREADS="$threads" ECO_THREADS="$threads" \
        -o "$scratch/5_route.odb" -o "$scratch/5_route.sdc" 2>&1
    echo $? > "$work/eco.status"
} | tee "$log" | grep --line-buffered "^eco\|ECO\|^Error\|ERROR\|\*\*\*"
status=$(cat "$work/eco.status" 2>/dev/null)
echo "clock_eco: make eco exited with ${status:-no status} after $(( $(date +%s) - started )) s"

# Judge the stage's verdict
test -n "$status" || fail "make eco gave no exit status"
test "$status" -ne 0 || fail "make eco passed with a late SRAM clock pin"
grep -q "ECO: the clock ECO leaves" "$log" || fail "make eco failed without the clock ECO's verdict, see $log"
grep "ECO: the clock ECO leaves" "$log" | grep -q "SRAM group u_delay1\.u_sram\.u_macro " \
    || fail "the clock ECO's error names no group of u_delay1.u_sram.u_macro"
echo "clock_eco: PASS, the clock ECO stopped on u_delay1.u_sram.u_macro"
