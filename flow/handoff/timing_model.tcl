# Hand-off timing model of one corner

source $::env(BODKIN_ROOT)/flow/handoff/common.tcl
set corner $::env(CORNER)
set output $::env(LIB_OUTPUT)

# Load this corner alone
# A session with several corners would give the fast model the slow delays and
# hide hold misses at the top level.
handoff::read_corner $corner
read_db $::env(HANDOFF_ODB)
read_spef $handoff::stem.spef

# Read the hand-off constraints without driving cells
# write_timing_model keeps the driving cell of a port and counts its delay into
# every arc from that port. On a clock port it adds to the insertion delay, and
# on a data input it lowers the hold requirement that the top level must meet.
# OpenSTA can't remove a driving cell, so set_driving_cell is skipped while the
# file is read, and every arc starts at the block's own pin.
rename ::set_driving_cell ::handoff::set_driving_cell
proc ::set_driving_cell {args} {
    incr ::undriven [llength [get_ports [lindex $args end]]]
}
set undriven 0
read_sdc $handoff::stem.func.sdc
rename ::set_driving_cell {}
rename ::handoff::set_driving_cell ::set_driving_cell
puts "handoff: $undriven input ports read without their driving cell"

# Write the model
write_timing_model -library_name ${handoff::cell}_$corner $output

# Count the arcs by kind
set text [handoff::read_text $output]
set kinds {}
foreach {- kind} [regexp -all -inline {timing_type : (\w+)} $text] {
    dict incr kinds $kind
}
set pins [llength [regexp -all -inline {\n\s*pin\s*\(} $text]]
set counts [lmap {kind count} $kinds {format "%d %s" $count $kind}]
handoff::written $output "$pins pins, arcs: [join $counts {, }]"

# Report the clock insertion that the model carries
foreach clock {clk_dsp clk_afe pclk} {
    regexp [format {pin\("%s"\) \{(.*?)\n    \}} $clock] $text -> body
    set insertion {}
    foreach {type extreme} {min_clock_tree_path min max_clock_tree_path max} {
        regexp [format {timing_type : %s;(.*?)\n      \}} $type] $body -> arc
        set values [lmap {- value} [regexp -all -inline {values\("([-0-9.]+)"\)} $arc] {set value}]
        lappend insertion [tcl::mathfunc::$extreme {*}$values]
    }
    puts [format "handoff:   %-8s insertion %.3f to %.3f ns" $clock {*}$insertion]
}
