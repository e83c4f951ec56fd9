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

# Repair with the margin at the SRAM inputs only
sram_pins::repair_with_margin 5
puts "Antennas: [expr {[diode_count] - $diodes_before}] diodes inserted"

check_placement -verbose
global_connect
set violations [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
puts "Antennas: $violations nets over the ratio after global routing"
