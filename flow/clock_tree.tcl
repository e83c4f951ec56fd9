# Clock tree

# Every register is driven by a leaf buffer or by a clock gate, placed at the
# centre of a compact group of registers. Above them, the tree is cut top down
# into quarters a fixed number of times, so that every leaf sits the same
# number of stages below the root, and each stage drives four branches at the
# centres of its quarters. The stock builder's binary tree took one stage for
# every halving and reached the registers near 3.7 ns at the slow corner.

namespace eval clock_tree {
    # Largest load (pF) and number of registers of a leaf buffer and of a clock
    # gate, both held to the clock pin slew limit at the typical corner. The
    # gate's output is weaker: at 45 fF and 16 registers, its clones' clock
    # pins reached 161.6 ps at tt after extraction (release run R5), 145 ps
    # with placement parasitics; at 36 fF and 12, 130 ps with placement
    # parasitics. A leaf also spans at most 250 um (half-perimeter): one
    # leaf of R6 drove two registers 530 um apart from the edge of an SRAM
    # keepout, and its clock pins reached 165.5 ps at tt after extraction.
    variable leaf_limit {0.100 40 250}
    variable gate_limit {0.036 12}
    # Leaves and gates for each quarter at the bottom, at most. Sixteen took
    # one stage fewer than eight, which gained more than the heavier bottom
    # stage lost. Twenty keeps three stages of quarters for the clones of the
    # lighter gate limit, where sixteen took a fourth and put the clk_dsp
    # mean 0.09 ns later at the tree stage.
    variable branch_loads 20
    # Load (pF) that one buffer of a stage of quarters drives at most. A
    # heavier stage gets several buffers side by side at its centre, each
    # driving the loads of one part, so that the wire to the parent is shared.
    # In R6 the root, the quarters and the bottom stage drove 0.25 to 0.39 pF
    # with 0.45 to 0.6 ns slew and 0.6 to 0.8 ns of delay each at ss after
    # extraction. Buffers of the bottom stage at the centres of their own
    # parts instead lengthened the wires above them, and the clk_dsp mean
    # came out 0.15 ns later at the tree stage (trial C14).
    variable stage_limit 0.150
    variable buffer sky130_fd_sc_hd__clkbuf_16
    # Wire capacitance of the clock layers (pF/um), fitted to the slow-corner
    # extraction of release run R8: 0.194 fF per routed um on the stage nets
    # (met3 0.220, met4 0.156). The stage nets that came out heaviest were
    # long rather than dense: one ran 1,076 um around u_lms_v where the box
    # model gave 610 um, so a load now also counts the way round a macro.
    variable wire_cap 0.000194
    # Nets of the tree, which the stock builder must leave alone
    variable skip_nets {}

    proc microns {value} {
        return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    }

    # Half-perimeter of the box around {item x y cap} entries, in um
    proc span {items} {
        set xs [lmap item $items {lindex $item 1}]
        set ys [lmap item $items {lindex $item 2}]
        return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    }

    # Extra wire (um) from a driver to a load on the far side of a macro, when
    # both lie within the macro's width or height and the route must go round
    proc detour {from to} {
        lassign $from x0 y0
        lassign $to x1 y1
        set longest 0
        foreach box [keepouts] {
            lassign $box x_low x_high y_low y_high
            set extra 0
            if {min($y0, $y1) < $y_low && max($y0, $y1) > $y_high &&
                    min($x0, $x1) > $x_low && max($x0, $x1) < $x_high} {
                set extra [expr {2 * min(min($x0, $x1) - $x_low, $x_high - max($x0, $x1))}]
            } elseif {min($x0, $x1) < $x_low && max($x0, $x1) > $x_high &&
                    min($y0, $y1) > $y_low && max($y0, $y1) < $y_high} {
                set extra [expr {2 * min(min($y0, $y1) - $y_low, $y_high - max($y0, $y1))}]
            }
            set longest [expr {max($longest, $extra)}]
        }
        return [microns $longest]
    }

    # Load of a group in pF: its pins and a wire along the longer side of its
    # box with a branch to each pin, which reach a quarter of the shorter side
    # on average, and the longest way round a macro from the driver, which
    # stands at the given place or else at the group's centre
    proc load {items {driver {}}} {
        variable wire_cap
        if {![llength $driver]} { set driver [centre $items] }
        set xs [lmap item $items {lindex $item 1}]
        set ys [lmap item $items {lindex $item 2}]
        set width [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
        set height [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        set wire [expr {max($width, $height) + [llength $items] * min($width, $height) / 4.0}]
        set round [tcl::mathfunc::max 0.0 {*}[lmap item $items {detour $driver [lrange $item 1 2]}]]
        return [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 3}]] + $wire_cap * ($wire + $round)}]
    }

    # Cut {item x y cap} entries into groups of at most count entries, the
    # load limit and the span limit (um), halving along the longer side of the
    # box. A cut by count falls where both sides need whole groups, so groups
    # come out nearly full. With an anchor {x y}, where the groups' drivers
    # will stand, each group's load and span count the wire from there.
    proc split_groups {items load_limit count {span_limit 1e9} {anchor {}}} {
        set done {}
        set pending [list $items]
        while {[llength $pending]} {
            set items [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            set size [llength $items]
            set measured $items
            if {[llength $anchor]} { lappend measured [list {} {*}$anchor 0.0] }
            if {$size <= 1 || ($size <= $count && [load $measured $anchor] <= $load_limit &&
                    [span $measured] <= $span_limit)} {
                lappend done $items
                continue
            }
            set xs [lmap item $items {lindex $item 1}]
            set ys [lmap item $items {lindex $item 2}]
            set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
            set parts [expr {max(2, int(ceil(double($size) / $count)))}]
            set cut [expr {max(1, $size * ($parts / 2) / $parts)}]
            lappend pending [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
        }
        return $done
    }

    # Boxes of the macros with a margin for their halo, in database units
    proc keepouts {} {
        variable keepouts
        if {[info exists keepouts]} { return $keepouts }
        set keepouts {}
        set clearance [expr {round(15 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] \
                [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
        return $keepouts
    }

    # Mean location of {item x y} entries, moved out of any macro and its halo
    proc centre {items} {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double([llength $items]))}]
        foreach box [keepouts] {
            lassign $box x_low x_high y_low y_high
            if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} continue
            # Step out through the nearest edge
            set moves [list [list [expr {$x - $x_low}] $x_low $y] [list [expr {$x_high - $x}] $x_high $y] \
                [list [expr {$y - $y_low}] $x $y_low] [list [expr {$y_high - $y}] $x $y_high]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
        return [list $x $y]
    }

    # Input pins that a clock net reaches: {iterm x y cap}
    proc loads {net} {
        variable pin_caps
        set items {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
            if {![info exists pin_caps($key)]} {
                set pin_caps($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
            }
            set box [[$iterm getInst] getBBox]
            lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] $pin_caps($key)]
        }
        return $items
    }

    # Connect the pins of {item x y cap} entries to a net
    proc move_loads {items net} {
        foreach item $items {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
    }

    # Drive each group from a new clock buffer at its centre, or at the
    # location given for it, and return the buffers' inputs as {iterm x y}
    # entries
    proc drive_groups {groups prefix {locations {}}} {
        variable buffer
        variable skip_nets
        set block [ord::get_db_block]
        set master [[ord::get_db] findMaster $buffer]
        set input_cap [get_property [lindex [get_lib_pins */$buffer/A] 0] capacitance]
        set inputs {}
        set index 0
        foreach group $groups {
            set name "${prefix}_$index"
            set driver [odb::dbInst_create $block $master $name]
            if {[llength $locations]} {
                lassign [lindex $locations $index] x y
            } else {
                lassign [centre $group] x y
            }
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
            set net [odb::dbNet_create $block "${name}_net"]
            $net setSigType CLOCK
            [$driver findITerm X] connect $net
            move_loads $group $net
            lappend skip_nets [$net getName]
            lappend inputs [list [$driver findITerm A] $x $y $input_cap]
            incr index
        }
        return $inputs
    }

    proc report_level {clock level items groups} {
        puts [format "Clock: %s level %d, %d loads in %d groups, largest %d loads, %.0f fF, widest %.0f um" \
            $clock $level [llength $items] [llength $groups] \
            [tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] \
            [expr {1000 * [tcl::mathfunc::max {*}[lmap group $groups {load $group}]]}] \
            [tcl::mathfunc::max {*}[lmap group $groups {span $group}]]]
    }

    # Split a clock gate into clones, one for each compact group of its
    # registers, so that every clone drives its registers directly
    proc gate_subtree {gate} {
        variable gate_limit
        variable skip_nets
        set block [ord::get_db_block]
        set output [[$gate findITerm GCLK] getNet]
        set name [$gate getName]
        set groups [split_groups [loads $output] {*}$gate_limit]
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set clone $gate
                set net $output
            } else {
                set clone [odb::dbInst_create $block [$gate getMaster] "${name}_split_$index"]
                foreach pin {CLK GATE SCE} {
                    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "[$output getName]_split_$index"]
                $net setSigType CLOCK
                [$clone findITerm GCLK] connect $net
                move_loads $group $net
            }
            lappend skip_nets [$net getName]
            lassign [centre $group] x y
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr index
        }
        return [llength $groups]
    }

    # Halve {item x y cap} entries along the longer side of their box
    proc halve {items} {
        set xs [lmap item $items {lindex $item 1}]
        set ys [lmap item $items {lindex $item 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
        set cut [expr {[llength $sorted] / 2}]
        return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
    }

    # Drive the entries from one buffer at their centre, or from several side
    # by side there when their load, with the wire from the centre, is over
    # the stage limit. At the bottom stage, a part whose own centre lies more
    # than stage_reach um from the stage's centre gets its buffer at its own
    # centre: in trials C15 and C16 the bottom stage of a quarter that reached
    # across u_lms_v stood 430 um north of the macro's capture leaves, right
    # beside the stage above it, and those captures came out as the latest of
    # their group (0.41 ns spread at global route; 0.23 in trial C17).
    variable stage_reach 250
    proc drive_stage {items prefix {bottom 0}} {
        variable stage_limit
        variable stage_counts
        variable stage_reach
        variable far_parts
        set location [centre $items]
        set groups [split_groups $items $stage_limit 1e9 1e9 $location]
        dict incr stage_counts [llength $groups]
        set locations {}
        foreach group $groups {
            set own [centre $group]
            set distance [microns [expr {abs([lindex $own 0] - [lindex $location 0]) +
                abs([lindex $own 1] - [lindex $location 1])}]]
            if {$bottom && $distance > $stage_reach} {
                lappend locations $own
                incr far_parts
            } else {
                lappend locations $location
            }
        }
        return [drive_groups $groups $prefix $locations]
    }

    # Drive the entries through depth stages of quarters, and return the
    # inputs of the stage at the top
    proc quarters {items depth prefix} {
        if {$depth == 0} {
            return [drive_stage $items $prefix 1]
        }
        set children {}
        set index 0
        foreach half [halve $items] {
            foreach quarter [halve $half] {
                if {![llength $quarter]} continue
                lappend children {*}[quarters $quarter [expr {$depth - 1}] "${prefix}_$index"]
                incr index
            }
        }
        return [drive_stage $children $prefix]
    }

    # Build the tree of the clock that enters at a port, below the port's net.
    # Extra {iterm x y cap} entries join the leaves and gates.
    proc build {clock {extra {}}} {
        variable skip_nets
        set block [ord::get_db_block]
        set root_net [[$block findBTerm $clock] getNet]

        # Check the loads: register clock pins and clock gates only
        set items [loads $root_net]
        set registers {}
        set gates {}
        foreach item $items {
            set iterm [lindex $item 0]
            set cell [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin ne "CLK"} {
                error "Clock: $clock reaches [[$iterm getInst] getName]/$pin ($cell), not a register or clock gate"
            } elseif {[string match {*__sdlclkp_*} $cell]} {
                lappend gates $item
            } elseif {[string match {*__*df*} $cell]} {
                lappend registers $item
            } else {
                error "Clock: $clock reaches [[$iterm getInst] getName]/$pin ($cell), not a register or clock gate"
            }
        }
        puts "Clock: $clock has [llength $registers] registers and [llength $gates] clock gates on its root net"

        # Leaf buffers for the free registers
        variable leaf_limit
        variable branch_loads
        set groups [split_groups $registers {*}$leaf_limit]
        report_level $clock 0 $registers $groups
        set items [concat [drive_groups $groups "${clock}_leaf"] $gates $extra]

        # Quarters above the leaves and gates, to a depth that leaves about
        # branch_loads of them to each stage at the bottom
        set depth 0
        while {[llength $items] > $branch_loads * (4 ** $depth)} { incr depth }
        variable stage_counts [dict create]
        variable far_parts 0
        set roots [lmap input [quarters $items $depth "${clock}_tree"] {lindex $input 0}]
        set level [expr {$depth + 2}]
        puts "Clock: $clock has [llength $items] leaves and gates below $depth stages of quarters and the root"
        dict for {count stages} [lsort -stride 2 -integer $stage_counts] {
            puts "Clock: $clock has $stages stages driven by $count buffers side by side"
        }
        puts "Clock: $clock has $far_parts parts of stages driven from their own centre"

        # Feed the root from the port
        foreach root $roots { $root connect $root_net }
        lappend skip_nets [$root_net getName]
        puts "Clock: $clock tree has $level levels, root [join [lmap root $roots {[$root getInst] getName}] {, }]"
    }
}
