# Clock gates at leaf depth after the tree

# The tree builder hangs every clock gate on a leaf net and grows a subtree of
# two levels below it, so gated registers arrive about a nanosecond after the
# free ones. Each gate is moved up to the net that drives its leaf buffer, its
# subtree is replaced by one clock buffer beside its registers, and the gate is
# placed next to that buffer. Gated and free registers then see the same depth.
namespace eval gate_leaves {
    proc is_clock_buffer {inst} {
        return [string match {*__clkbuf_*} [[$inst getMaster] getName]]
    }

    # Join a buffer's loads to its input net and remove it
    proc bypass {inst} {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$output eq "NULL"} { return }
        foreach iterm [$output getITerms] {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbNet_destroy $output
    }

    proc loads {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend found $iterm }
        }
        return $found
    }
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[string match {sky130_fd_sc_hd__sdlclkp_*} [[$inst getMaster] getName]]} { lappend gates $inst }
}

# Remove the subtrees below the gates
set removed 0
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    while {1} {
        set buffers {}
        foreach iterm [gate_leaves::loads $net] {
            if {[gate_leaves::is_clock_buffer [$iterm getInst]]} { lappend buffers [$iterm getInst] }
        }
        if {![llength $buffers]} break
        foreach buffer $buffers {
            gate_leaves::bypass $buffer
            incr removed
        }
    }
}

# Move each gate from its leaf net to the net above
set moved 0
foreach gate $gates {
    set net [[$gate findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![gate_leaves::is_clock_buffer [$driver getInst]]} continue
    set leaf [$driver getInst]
    set upper [[$leaf findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL" || ![gate_leaves::is_clock_buffer [$upper_driver getInst]]} continue
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $upper
    incr moved
    if {![llength [gate_leaves::loads $net]]} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
    }
}

# Give each gate one clock buffer at its registers' centre, with the gate beside it
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set index 0
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks [gate_leaves::loads $net]
    if {![llength $sinks]} continue
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    set buffer [odb::dbInst_create $block $master "gate_leaf_$index"]
    set leaf [odb::dbNet_create $block "gate_leaf_net_$index"]
    $leaf setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $gate setLocation [expr {$x - 8 * $units}] $y
    incr index
}
global_connect
puts "Clock: $removed buffers removed below gates, $moved gates moved up a level, $index gate leaf buffers"
