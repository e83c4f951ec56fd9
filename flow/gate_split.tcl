# Clock gates at the leaves

# Split every clock gate that drives more than a leaf's worth of registers into
# clones, one for each tile of its registers, so that every gate drives its
# registers directly. The tree then reaches gates and free registers at one
# depth, and no subtree grows below a gate to be balanced by delay at the root.
proc split_clock_gate {inst limit} {
    set block [ord::get_db_block]
    set output [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    set count [llength $sinks]
    if {$count <= $limit} { return 0 }

    # Cut the registers into columns by x and each column into tiles by y
    set tiles [expr {int(ceil(double($count) / $limit))}]
    set columns [expr {int(ceil(sqrt($tiles)))}]
    set per_column [expr {int(ceil(double($count) / $columns))}]
    set by_x [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [[$iterm getInst] getLocation] 0]}]]
    set groups {}
    for {set start 0} {$start < $count} {incr start $per_column} {
        set column [lrange $by_x $start [expr {$start + $per_column - 1}]]
        set by_y [lsort -integer -index 1 [lmap pair $column {
            set iterm [lindex $pair 0]
            list $iterm [lindex [[$iterm getInst] getLocation] 1]
        }]]
        set rows [expr {int(ceil(double([llength $by_y]) / $limit))}]
        set per_row [expr {int(ceil(double([llength $by_y]) / $rows))}]
        for {set row 0} {$row < [llength $by_y]} {incr row $per_row} {
            lappend groups [lmap pair [lrange $by_y $row [expr {$row + $per_row - 1}]] {lindex $pair 0}]
        }
    }

    # Keep the first tile on the gate itself and give each other tile a clone
    set index 0
    foreach group $groups {
        set x 0
        set y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        if {$index == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split_$index"]
            foreach pin {CLK GATE SCE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$output getName]_split_$index"]
            [$gate findITerm GCLK] connect $net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr index
    }
    return [expr {$index - 1}]
}

set gates 0
set clones 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {sky130_fd_sc_hd__sdlclkp_*} [[$inst getMaster] getName]]} continue
    set added [split_clock_gate $inst 24]
    if {$added} {
        incr gates
        incr clones $added
    }
}
puts "Clock: $gates clock gates split into $clones more, at most 24 registers each"
global_connect
