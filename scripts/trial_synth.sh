#!/usr/bin/env bash
# Trial cell count at one TAPS value
set -euo pipefail
cd "$(dirname "$0")/.."

taps=${1:-10}
out=build/trial/taps_$taps
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
mkdir -p "$out"

# Map flat to sky130hd at the slow corner, with ABC timed for clk_dsp
echo "trial_synth: TAPS=$taps into $out"
yosys -q -l "$out/yosys.log" -p "
read_liberty -lib $lib
read_verilog -lib $sram
read_slang -G TAPS=$taps $(ls rtl/*.sv | tr '\n' ' ')
hierarchy -top bodkin_xpic
chformal -remove
synth -top bodkin_xpic -flatten -booth
dfflibmap -liberty $lib
abc -D 13333 -liberty $lib
opt_clean -purge
tee -q -o $out/stat.txt stat -liberty $lib
"

# Report the totals
cells=$(awk '/ cells$/ {print $1; exit}' "$out/stat.txt")
area=$(awk -F: '/Chip area/ {gsub(/ /, "", $2); print $2; exit}' "$out/stat.txt")
[ -n "$cells" ] && [ -n "$area" ] || { echo "trial_synth: no totals in $out/stat.txt"; exit 1; }
echo "trial_synth: TAPS=$taps cells=$cells area_um2=$area"
