# Stage figures: slack, insertion and hold buffers

set views $::env(BODKIN_VIEWS)
set libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_1kbyte_1rw1r_32x256_8

# Load both corners and the stage's database
define_corners slow fast
read_liberty -corner slow $libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $views/${sram}_ss_100C_1v60.lib
read_liberty -corner fast $libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $views/${sram}_ff_n40C_1v95.lib
read_db $::env(STAGE_ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set ::clock_tree_built 1
source $::env(BODKIN_ROOT)/flow/bodkin_xpic.flow.sdc

# Estimate parasitics from the stage's own wires
if {$::env(PARASITICS) eq "global_routing"} {
    read_guides $::env(STAGE_GUIDES)
    estimate_parasitics -global_routing
} elseif {$::env(PARASITICS) eq "detailed_routing"} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

source $::env(BODKIN_ROOT)/flow/clock_report.tcl
source $::env(BODKIN_ROOT)/flow/skew_schedule.tcl
clock_report::insertion
skew_schedule::report $::env(BODKIN_ROOT)/flow/skew_schedule.csv clk_dsp
clock_report::slack

# Count hold buffers and area
set hold_count 0
set hold_area 0.0
set cell_area 0.0
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match "hold*" [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "Hold buffers: %d, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
report_design_area
