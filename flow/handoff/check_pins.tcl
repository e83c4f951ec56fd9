# Hand-off abstract against a netlist

source $::env(BODKIN_ROOT)/flow/handoff/common.tcl
set netlist $::env(NETLIST)
set supplies $::env(WITH_SUPPLIES)

# Read the abstract as a top level would
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS)/$handoff::sram.lef
read_lef $handoff::stem.lef
set master [[ord::get_db] findMaster $handoff::cell]
if {$master eq "NULL"} {
    error "$handoff::stem.lef holds no macro $handoff::cell"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "handoff: %s.lef, macro %s of %.2f by %.2f um, %d pins" \
    [file tail $handoff::stem] $handoff::cell [expr {double($width) / $units}] \
    [expr {double($height) / $units}] [llength [$master getMTerms]]]

# Collect each pin's direction, edge and layer
set lef_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    if {$supply && !$supplies} continue
    dict set lef_pins $name [string tolower [$mterm getIoType]]

    set sides {}
    set layers {}
    set along {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict set layers [[$box getTechLayer] getName] 1
            set side inside
            if {[$box xMin] == 0} {
                set side west
            } elseif {[$box xMax] == $width} {
                set side east
            } elseif {[$box yMin] == 0} {
                set side south
            } elseif {[$box yMax] == $height} {
                set side north
            }
            dict set sides $side 1
            if {$side in {west east}} {
                lappend along [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
            } else {
                lappend along [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            }
        }
    }
    set group [regsub {\[[0-9]+\]$} $name {}]
    set group_direction($group) [dict get $lef_pins $name]
    lappend group_pins($group) $name
    lappend group_sides($group) {*}[dict keys $sides]
    lappend group_layers($group) {*}[dict keys $layers]
    lappend group_along($group) {*}$along
}

# Print the pin groups
puts [format "handoff:   %-14s %5s %-6s %-10s %-10s %s" group pins dir edge layer "span along the edge (um)"]
foreach group [lsort [array names group_pins]] {
    puts [format "handoff:   %-14s %5d %-6s %-10s %-10s %.1f to %.1f" $group [llength $group_pins($group)] \
        $group_direction($group) [join [lsort -unique $group_sides($group)] ","] \
        [join [lsort -unique $group_layers($group)] ","] \
        [tcl::mathfunc::min {*}$group_along($group)] [tcl::mathfunc::max {*}$group_along($group)]]
}

# Read the netlist as a top level would
handoff::read_corner ss_100C_1v60
read_verilog $netlist
link_design $handoff::cell
set netlist_ports {}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    dict set netlist_ports [get_full_name $port] [expr {$direction eq "bidirect" ? "inout" : $direction}]
}
puts "handoff: [file tail $netlist], [dict size $netlist_ports] ports"

# Compare names and directions
set missing {}
set extra {}
set turned {}
dict for {name direction} $lef_pins {
    if {![dict exists $netlist_ports $name]} {
        lappend missing $name
    } elseif {[dict get $netlist_ports $name] ne $direction} {
        lappend turned "$name ($direction in the LEF, [dict get $netlist_ports $name] in the netlist)"
    }
}
dict for {name direction} $netlist_ports {
    if {![dict exists $lef_pins $name]} { lappend extra $name }
}
set failures {}
if {[dict size $lef_pins] == 0} { lappend failures "the LEF has no pins to compare" }
if {[llength $missing]} { lappend failures "[llength $missing] LEF pins missing from the netlist: [lrange $missing 0 4]" }
if {[llength $extra]} { lappend failures "[llength $extra] netlist ports missing from the LEF: [lrange $extra 0 4]" }
if {[llength $turned]} { lappend failures "[llength $turned] pins differ in direction: [lrange $turned 0 2]" }
if {[llength $failures]} {
    error "[file tail $netlist] and [file tail $handoff::stem].lef disagree: [join $failures {; }]"
}
set kind [expr {$supplies ? "pins and supplies" : "signal pins"}]
puts "handoff: [file tail $netlist] and [file tail $handoff::stem].lef agree on [dict size $lef_pins] $kind, names and directions"
