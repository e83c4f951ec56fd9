# Antennas after global routing

source $::env(BODKIN_ROOT)/flow/sram_pins.tcl

# Count the diodes already placed
proc diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { incr count }
    }
    return $count
}
set diodes_before [diode_count]

# Repair slew and capacitance with margins for the detailed routes, which read
# up to twice the global routes' capacitance on SRAM outputs. This also ends
# the resizer's watch on the database, so the diodes that follow leave no
# stale parasitics behind (EST-0104 at the next repair).
repair_design -slew_margin 10 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_antennas.rpt

# Repair with the margin at the SRAM inputs only
sram_pins::repair_with_margin 5
puts "Antennas: [expr {[diode_count] - $diodes_before}] diodes inserted"

check_placement -verbose
global_connect

# Repair slew and capacitance once the diodes load their nets. Most of the
# 673 slew misses of the release run R4 lay on nets that had taken 18 to 66
# diodes here, after the last repair of the stage. The slew margin is 30%:
# the drivers that missed at sign-off in release run R5 read 22 to 39% more
# slew there than with this stage's estimate (place24669/X 0.880 ns here,
# 1.207 ns at sign-off), behind the detailed routes and the router's diodes.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
global_connect

# The new buffers change some routes: repair what that broke
set violations [check_antennas]
if {$violations > 0} {
    set diodes_before [diode_count]
    sram_pins::repair_with_margin 2
    puts "Antennas: [expr {[diode_count] - $diodes_before}] diodes inserted after the slew repair"
    check_placement -verbose
    global_connect
}
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
set violations [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
puts "Antennas: $violations nets over the ratio after global routing"
