# Framer bus repeaters

source $::env(BODKIN_ROOT)/flow/geometry.tcl

namespace eval bus_repeaters {
    # A buf_8 at ss drives 800 um of met1 (0.145 pF with the next buf_8) to
    # 0.37 ns at its output, and ln 9 times the wire's Elmore delay (0.893 ohm
    # and 0.172 fF per um) adds 0.12 ns, so the far end sees 0.49 ns and keeps
    # 0.3 ns below the 0.8 ns aim for detours and the routed layers.
    variable cell sky130_fd_sc_hd__buf_8
    variable reach 800.0

    # Take the framer inputs' driving cell from the constraints for the port nets
    variable port_drive sky130_fd_sc_hd__buf_4

    # Slew per load capacitance of an output pin at the slowest library
    proc drive_resistance {master pin} {
        set worst 0.0
        foreach lib_pin [get_lib_pins -quiet */$master/$pin] {
            set worst [expr {max($worst, [get_property $lib_pin drive_resistance])}]
        }
        if {$worst <= 0.0} { error "no drive resistance for $master/$pin" }
        return $worst
    }

    proc is_buffer {master} {
        foreach cell [get_lib_cells -quiet */$master] {
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { return 1 }
        }
        return 0
    }

    proc iterm_point {iterm} {
        lassign [$iterm getAvgXY] found x y
        return [list [floorplan::microns $x] [floorplan::microns $y]]
    }

    proc bterm_point {bterm} {
        set box [$bterm getBBox]
        return [list [floorplan::microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [floorplan::microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }

    proc distance {from to} {
        return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
    }

    # Driver point, reach and loads of one bus net: {point reach {iterm point} ...}.
    # A driver weaker than a buf_8 reaches less in proportion to its drive resistance.
    proc bus_net {net} {
        variable cell
        variable reach
        variable port_drive
        set buffer_drive [drive_resistance $cell X]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set point [iterm_point $iterm]
                set master [[$iterm getInst] getMaster]
                set drive [drive_resistance [$master getName] [[$iterm getMTerm] getName]]
            } elseif {[$iterm getIoType] eq "INPUT"} {
                lappend loads [list $iterm [iterm_point $iterm]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set point [bterm_point $bterm]
                set drive [drive_resistance $port_drive X]
            }
        }
        return [list $point [expr {min($reach, $reach * $buffer_drive / $drive)}] $loads]
    }

    # Longest net and nets beyond their driver's reach
    proc report {label nets} {
        set longest 0.0
        set worst ""
        set over 0
        foreach net $nets {
            lassign [bus_net $net] point reach loads
            foreach load $loads {
                set length [distance $point [lindex $load 1]]
                if {$length > $longest} {
                    set longest $length
                    set worst [$net getName]
                }
            }
            foreach load $loads {
                if {[distance $point [lindex $load 1]] > $reach} {
                    incr over
                    break
                }
            }
        }
        puts [format "Framer bus %s: longest segment %.0f um (%s), %d nets beyond their driver's reach" \
            $label $longest $worst $over]
    }

    # Point of the bus path, moved into the framer channel where it crosses an SRAM row
    proc channel_point {x y} {
        foreach row {south north} {
            lassign [floorplan::channel_box 1 $row] llx lly urx ury
            if {$y >= $lly && $y <= $ury} { set x [expr {min(max($x, $llx + 2.0), $urx - 8.0)}] }
        }
        lassign [floorplan::core] core_llx core_lly core_urx core_ury
        set x [expr {min(max($x, $core_llx + 1.0), $core_urx - 6.0)}]
        set y [expr {min(max($y, $core_lly + 1.0), $core_ury - 3.0)}]
        return [list $x $y]
    }
}

# Collect the nets from each framer input to its register, and from each
# register to the output's pin buffer, through buffers and inverters only
set bus_nets {}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {![string match txf_in_* [$bterm getName]]} continue
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend bus_nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![bus_repeaters::is_buffer [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {![string match txf_out_* [$bterm getName]]} continue
    set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
    while 1 {
        set net [[$inst findITerm A] getNet]
        lappend bus_nets $net
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set inst [$iterm getInst] }
        }
        if {$inst eq "" || ![bus_repeaters::is_buffer [[$inst getMaster] getName]]} break
    }
}
puts "Framer bus nets: [llength $bus_nets]"

# Measure the bus before the repeaters
bus_repeaters::report "before repeaters" $bus_nets

# Repeat each net whose far loads lie beyond its driver's reach. A driver
# weaker than a buf_8 gets its first repeater beside it, so that it drives a
# short wire, and the rest of the path is cut into equal segments of at most
# the buf_8 reach. Loads within reach, such as the next scan cell on a
# register's output, stay on the driver. The repeaters are left open to
# repair: marked dont_touch, a buffer stopped the repair after global routing
# with RSZ-3006 (release run R9).
set repeaters 0
set extra_nets {}
foreach net $bus_nets {
    lassign [bus_repeaters::bus_net $net] point reach loads
    set far {}
    set target $point
    foreach load $loads {
        if {[bus_repeaters::distance $point [lindex $load 1]] > $reach} {
            lappend far [lindex $load 0]
            if {[bus_repeaters::distance $point [lindex $load 1]] > [bus_repeaters::distance $point $target]} { set target [lindex $load 1] }
        }
    }
    if {![llength $far]} continue

    # Keep 5% in hand for the shift into the channel
    set length [bus_repeaters::distance $point $target]
    set segments [expr {int(ceil($length / (0.95 * $bus_repeaters::reach)))}]
    set stops {}
    if {$reach < $bus_repeaters::reach} { lappend stops 0.0 }
    for {set k 1} {$k < $segments} {incr k} { lappend stops [expr {double($k) / $segments}] }

    lassign $point x0 y0
    lassign $target x1 y1
    foreach stop $stops {
        set current [[lindex $far 0] getNet]
        set location [bus_repeaters::channel_point [expr {$x0 + $stop * ($x1 - $x0)}] [expr {$y0 + $stop * ($y1 - $y0)}]]
        incr repeaters
        set name "framer_repeater_$repeaters"
        set load_pins {}
        foreach iterm $far {
            lappend load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        if {[llength $far] == [llength [lsearch -all -exact [lmap iterm [$current getITerms] {$iterm getIoType}] INPUT]]} {
            insert_buffer -net [$current getName] -buffer_cell $bus_repeaters::cell \
                -location $location -buffer_name $name -net_name "${name}_net"
        } else {
            insert_buffer -load_pins $load_pins -buffer_cell $bus_repeaters::cell \
                -location $location -buffer_name $name -net_name "${name}_net"
        }

        # Name the repeater without the number that insert_buffer appends
        set buffer ""
        foreach iterm [[[lindex $far 0] getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set buffer [$iterm getInst] }
        }
        if {$buffer eq "" || [[$buffer getMaster] getName] ne $bus_repeaters::cell} {
            error "repeater $name not found on the net of [[[lindex $far 0] getInst] getName]"
        }
        $buffer rename $name
        lappend extra_nets [[lindex $far 0] getNet] [[$buffer findITerm A] getNet]
    }
}
puts "Framer bus repeaters: $repeaters ($bus_repeaters::cell)"

# Measure again, with the nets the repeaters made
set measured {}
foreach net [concat $bus_nets $extra_nets] { dict set measured [$net getId] $net }
bus_repeaters::report "after repeaters" [dict values $measured]
