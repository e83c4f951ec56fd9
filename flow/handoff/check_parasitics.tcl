# Hand-off parasitics check

source $::env(BODKIN_ROOT)/flow/handoff/common.tcl

# Load the database with every corner
define_corners {*}$handoff::corners
foreach corner $handoff::corners {
    handoff::read_corner $corner $corner
}
read_db $::env(HANDOFF_ODB)
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { incr routed }
}
puts "handoff: $routed signal nets routed in [file tail $::env(HANDOFF_ODB)]"

# Read each corner as a top level would
# Every routed net must carry one *D_NET, and read_spef must find every name
# in the database. A SPEF of another layout fails one or the other.
set failures {}
set totals {}
foreach corner $handoff::corners {
    set spef [handoff::spef $corner]
    set channel [open $spef r]
    set nets 0
    set total 0.0
    set scale ""
    while {[gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            incr nets
            set total [expr {$total + [lindex [regexp -all -inline {\S+} $line] 2]}]
        } elseif {[string match {\*C_UNIT *} $line] &&
                  [regexp {^\*C_UNIT\s+(\S+)\s+(PF|FF)} $line -> value unit]} {
            set scale [expr {$value * ($unit eq "FF" ? 0.001 : 1.0)}]
        }
    }
    close $channel
    if {$scale eq ""} { error "[file tail $spef] has no *C_UNIT line in PF or FF" }
    set total [expr {$total * $scale}]
    dict set totals $corner $total

    utl::redirectStringBegin
    set status [catch {read_spef -corner $corner $spef} message]
    set log [utl::redirectStringEnd]
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $log]
    if {$status} { lappend warnings $message }

    puts [format "handoff: %-32s %6d nets, %8.1f pF in all, %d reader warnings" \
        [file tail $spef] $nets $total [llength $warnings]]
    foreach warning [lrange $warnings 0 2] {
        puts "handoff:   $warning"
    }
    if {$nets != $routed} {
        lappend failures "[file tail $spef] holds $nets nets against $routed routed"
    }
    if {[llength $warnings]} {
        lappend failures "[file tail $spef] gave [llength $warnings] reader warnings"
    }
}

# Check the order of the corners
# The slow corner takes the maximum RC and the fast corner the minimum, so a
# swapped or repeated file shows in the totals.
lassign [lmap corner $handoff::corners {dict get $totals $corner}] slow typical fast
if {!($slow > $typical && $typical > $fast)} {
    lappend failures [format "total capacitance %.1f, %.1f and %.1f pF is not falling from slow to fast" \
        $slow $typical $fast]
} else {
    puts [format "handoff: total capacitance falls from slow to fast, %.1f to %.1f pF" $slow $fast]
}

if {[llength $failures]} {
    error "parasitics check failed: [join $failures {; }]"
}
puts "handoff: parasitics of every corner match the database"
