#!/usr/bin/env bash
# Reset domain check

set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -gt 1 ]; then
  echo "usage: tests/reset_domains/run.sh [RTL_FOLDER]" >&2
  exit 2
fi
rtl=${1:-rtl}
rtl=${rtl%/}
build=${BUILD:-build/reset_domains}
case_folder=tests/cases/reset_domains
lib=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_cell=sky130_sram_1kbyte_1rw1r_32x256_8
sram=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog/$sram_cell.v
start=$(date +%s.%N)

fail() {
  echo "reset_domains: $*"
  echo "RESET DOMAINS FAIL"
  exit 1
}

elapsed() {
  printf '%.1f' "$(echo "$(date +%s.%N) - $1" | bc)"
}

# Check tools and inputs
for tool in yosys python3 bc timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done
for file in "$lib" "$sram" "$rtl/bodkin_xpic.sv" "$case_folder/two_resets.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"

# Map one design to a flat gate-level netlist, with the named ports held at 0
netlist() {
  local top=$1 held=$2 json=$3
  shift 3
  local hold=""
  for port in $held; do
    hold+="delete -port $port; connect -set $port 1'b0; "
  done
  rm -f "$json"
  timeout 240 yosys -q -l "${json%.json}.log" -p "
read_liberty -lib $lib
read_verilog -lib $sram
read_slang --keep-hierarchy $*
hierarchy -top $top
chformal -remove
proc
setattr -set port_wire 1 x:*
rename -wire t:\$*dff* t:\$*dlatch* t:\$sr
cd $top
$hold
cd
flatten -scopename
opt_expr
opt_clean
memory
opt_expr
opt_clean
techmap
opt_expr
opt_clean
write_json $json
" > /dev/null 2>&1
  local status=$?
  [ $status -eq 0 ] && [ -s "$json" ] || {
    grep -i "error" "${json%.json}.log" | head -10
    echo "reset_domains: yosys exited with $status, see ${json%.json}.log"
    return 1
  }
  echo "reset_domains: $top mapped into $json ($(grep -ci "warning:" "${json%.json}.log") warnings in the log)"
}

# Run the check on the bad case, which must fail on exactly its one register
echo "reset_domains: bad case $case_folder"
step=$(date +%s.%N)
netlist two_resets "" "$build/two_resets.json" "$case_folder"/two_resets.sv rtl/sync_2ff.sv || fail "yosys failed on the bad case"
timeout 120 python3 tests/reset_domains/reset_domains.py "$build/two_resets.json" --top two_resets \
  --resets rst_a_n rst_b_n > "$build/two_resets.txt" 2>&1
status=$?
sed 's/^/  /' "$build/two_resets.txt"
reported=$(sed -n 's/^REPORTED \([^ ]*\) .*/\1/p' "$build/two_resets.txt" | tr '\n' ' ')
[ $status -eq 1 ] || fail "bad case: the check exited with $status, not 1"
[ "$reported" = "running " ] || fail "bad case: expected only running reported, got '$reported'"
grep -q "ERROR" "$build/two_resets.txt" && fail "bad case: analysis errors"
echo "reset_domains: bad case fails as it must, running reported ($(elapsed "$step") s)"

# Run the check on the design, with test_mode and scan_en held at 0
echo "reset_domains: design bodkin_xpic from $rtl"
step=$(date +%s.%N)
netlist bodkin_xpic "test_mode scan_en" "$build/bodkin_xpic.json" "$rtl"/*.sv || fail "yosys failed on $rtl"
echo "reset_domains: mapped in $(elapsed "$step") s"
timeout 120 python3 tests/reset_domains/reset_domains.py "$build/bodkin_xpic.json" --top bodkin_xpic \
  --resets rst_dsp_n rst_afe_n presetn --cut "$sram_cell" 2>&1 | tee "$build/bodkin_xpic.txt"
status=${PIPESTATUS[0]}
echo "reset_domains: whole run $(elapsed "$start") s"
[ "$status" -eq 0 ] || fail "bodkin_xpic: the check exited with $status"
echo "RESET DOMAINS PASS"
