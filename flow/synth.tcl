# Bodkin-XPIC synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set liberty_args {}
foreach lib $::env(LIB_FILES) {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}

# Elaborate and flatten
synth -top $::env(DESIGN_NAME) -flatten -run :fine

# Map arithmetic with parallel-prefix carries, leaving logic mapping to ABC
synth -top $::env(DESIGN_NAME) -run fine: -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
opt -purge

# Name each flop after the register it holds
splitnets
yosys rename -wire t:*DFF*

techmap -map $::env(LATCH_MAP_FILE)

# Gate the clock of every enable shared by eight or more flops
clockgate -pos sky130_fd_sc_hd__sdlclkp_4 GATE:CLK:GCLK -min_net_size 8

# Tie each new gate's scan enable to test_mode, so scan opens every gate
yosys cd $::env(DESIGN_NAME)
set tied 0
foreach gate [tee -q -s result.string select -list t:sky130_fd_sc_hd__sdlclkp_4] {
    set gate [lindex [split $gate "/"] end]
    if {![string match {$auto$clockgate*} $gate]} continue
    connect -port $gate SCE test_mode
    incr tied
}
yosys cd
puts "Clock gates from clockgate: $tied, SCE tied to test_mode"

dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

# Map for delay at the clk_dsp period
set constraints $::env(OBJECTS_DIR)/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_IN_FF)"
close $channel
set abc_script [expr {$::env(ABC_AREA) ? "abc_area.script" : "abc_speed.script"}]
abc -script $::env(SCRIPTS_DIR)/$abc_script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
