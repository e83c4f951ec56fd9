# ECO timing of one mode at one corner

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_timing: $name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        error "eco_timing: no file $path"
    }
    return $path
}

set root [required BODKIN_ROOT]
set odb [readable [required TIMING_ODB]]
set spef [readable [required TIMING_SPEF]]
set corner [required TIMING_CORNER]
set mode [required TIMING_MODE]
set out [file normalize [required TIMING_OUT]]
if {$corner ni {ss_100C_1v60 ff_n40C_1v95}} {
    error "eco_timing: unknown corner $corner"
}
if {$mode ni {func shift}} {
    error "eco_timing: unknown mode $mode"
}
set sdc [readable $root/constraints/$mode.sdc]
puts "eco_timing: $mode at $corner on $odb"

# Read this corner's views only
set started [clock seconds]
read_liberty [readable $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
read_liberty [readable $root/build/views/sky130_sram_1kbyte_1rw1r_32x256_8_$corner.lib]
read_db $odb
read_spef $spef

# Read the mode's constraints
# The port delays refer to the mean clock arrival, so the SDC must see the
# propagated tree and the parasitics above, and it is sourced from the
# project root as sign-off sources it.
set ::clock_tree_built 1
cd $root
source $sdc

# Count recovery and removal with setup and hold
set ::sta_recovery_removal_checks_enabled 1

proc nanoseconds {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "eco_timing: $what reads '$value', not a slack"
    }
    return [format %.4f $value]
}

proc worst_endpoint {side} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        error "eco_timing: no $side paths"
    }
    return [get_full_name [get_property [lindex $ends 0] endpoint]]
}

# Write the figures
set line [list mode=$mode corner=$corner \
    setup_wns=[nanoseconds [worst_slack -max] "setup WNS"] \
    setup_tns=[nanoseconds [total_negative_slack -max] "setup TNS"] \
    hold_wns=[nanoseconds [worst_slack -min] "hold WNS"] \
    hold_tns=[nanoseconds [total_negative_slack -min] "hold TNS"] \
    setup_end=[worst_endpoint max] \
    hold_end=[worst_endpoint min]]
file mkdir [file dirname $out]
set stream [open $out w]
puts $stream [join $line " "]
close $stream
puts "eco_timing: [join $line " "]"
puts "eco_timing: wrote $out after [expr {[clock seconds] - $started}] s"
