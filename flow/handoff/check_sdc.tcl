# Hand-off constraints read-back

source $::env(BODKIN_ROOT)/flow/handoff/common.tcl
set sdc $::env(SDC_FILE)

# Load the hand-off netlist at the slow corner, as an integrator would
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS)/$handoff::sram.lef
handoff::read_corner ss_100C_1v60
read_verilog $handoff::stem.v
link_design $handoff::cell

# Record every object query that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::handoff::$command
    proc ::$command {args} [format {
        set found [uplevel 1 [list ::handoff::%s {*}$args]]
        if {[llength $found] == 0} { lappend ::unmatched [list %s {*}$args] }
        return $found
    } $command $command]
}

# Read the constraints
puts "handoff: reading $sdc in a fresh session"
read_sdc $sdc
if {[llength $unmatched]} {
    error "[llength $unmatched] queries in $sdc match nothing, first [lrange $unmatched 0 2]"
}

# Write them again and compare
# A constraint that was dropped or changed on reading shows as a difference.
set copy [file rootname $sdc].reread
write_sdc -no_timestamp $copy
set again [handoff::portable_sdc [handoff::read_text $copy]]
file delete $copy
set original [regsub {^(#[^\n]*\n){2}} [handoff::read_text $sdc] {}]
set differences 0
set first ""
foreach line [split [string trim $original] "\n"] other [split [string trim $again] "\n"] {
    if {$line ne $other} {
        if {$first eq ""} { set first "'$line' against '$other'" }
        incr differences
    }
}
if {$differences} {
    error "$differences lines of $sdc differ on reading back, first $first"
}
puts "handoff: [file tail $sdc] reads back unchanged, every query matches"
