# Flow check after global placement

namespace eval check {
    variable passed 0
    variable failed 0
    variable unmatched {}
}

proc check::result {name ok detail} {
    variable passed
    variable failed
    if {$ok} {
        incr passed
        puts "PASS $name"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Record every object query that matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::check::$command
    proc ::$command {args} [format {
        set found [uplevel 1 [list ::check::%s {*}$args]]
        if {[llength $found] == 0} { lappend ::check::unmatched [list %s {*}$args] }
        return $found
    } $command $command]
}

# Placed design
puts "Reading $::env(PLACED_ODB)"
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# Grid: one piece on each net, reaching every macro and tap. Standard cells are
# set aside, since global placement leaves them off the rows.
set set_aside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    $inst setPlacementStatus UNPLACED
    incr set_aside
}
puts "Grid check without $set_aside movable cells"
foreach net {VDD VSS} {
    set failure [catch {check_power_grid -net $net} message]
    check::result "grid $net reaches every macro and tap" [expr {!$failure}] $message
}

# Supplies of every instance
set open {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] ni {POWER GROUND}} continue
        if {[$term getNet] eq "NULL"} { lappend open [$inst getName]/[[$term getMTerm] getName] }
    }
}
check::result "every supply pin is connected" [expr {[llength $open] == 0}] \
    "[llength $open] open, first [lrange $open 0 4]"

# Macros: placed, fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} { lappend faults "$name not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
check::result "[llength $macros] macros legal" [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
    [join $faults "; "]

# Constraints: every name matches, every endpoint is constrained
set sdc $::env(SDC_FILE)
puts "Reading $sdc"
read_sdc $sdc
check::result "$sdc names only existing objects" [expr {[llength $::check::unmatched] == 0}] \
    [join [lrange $::check::unmatched 0 4] "; "]

set report [file join [pwd] [file rootname [file tail $sdc]].check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
set channel [open $report r]
set lines [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] {}]
close $channel
file delete $report

# Scan data and enable pins stay undriven until the chains are stitched
set unstitched 0
set kept {}
foreach line $lines {
    set name [string trim $line]
    if {[regexp {^(.+)/(SCD|SCE)$} $name -> instance pin]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
        if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] eq "NULL"} {
            incr unstitched
            continue
        }
    }
    if {[string match "Warning: There are * unconstrained endpoints." $name]} continue
    lappend kept $line
}
puts "Unconstrained scan pins awaiting stitching: $unstitched"
set lines $kept
check::result "$sdc leaves nothing unconstrained" [expr {[llength $lines] == 0}] \
    [join [lrange $lines 0 5] "; "]

puts "$check::passed passed, $check::failed failed"
if {$check::failed} { exit 1 }
