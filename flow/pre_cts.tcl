# Before the clock tree

source $::env(BODKIN_ROOT)/flow/scan_stitch.tcl

# Take each SRAM's clock pins off the tree. They join their capture registers'
# leaf nets after the tree, because the tree builder would otherwise balance
# the macros on a tree of their own, well ahead of their captures.
source $::env(BODKIN_ROOT)/flow/clock_report.tcl
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach {pin port} {clk0 0 clk1 1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        # A write-only port joins the read port's captures
        set captures [clock_report::sram_captures $inst $port]
        if {![llength $captures]} { set captures [clock_report::sram_captures $inst [expr {1 - $port}]] }
        if {![llength $captures]} { error "[$inst getName] has no capture registers" }
        foreach capture $captures {
            if {[[[$capture findITerm CLK] getNet] getName] ne [$net getName]} {
                error "[$capture getName] is not clocked from the net of [$inst getName]/$pin"
            }
        }
        $iterm disconnect
        lappend ::sram_clock_pins [list [$inst getName] $pin [lmap capture $captures {$capture getName}]]
        puts "Clock: [$inst getName]/$pin and [llength $captures] captures off [$net getName] until the tree is built"
    }
}

# Split large clock gates so that each drives one leaf of registers
source $::env(BODKIN_ROOT)/flow/gate_split.tcl

# Build a tree for scan enable, in tiles that grow threefold a level, so that
# its depth stays near five buffers. Repair alone strings one long chain of
# buffers along the net's Steiner tree.
proc fanout_tree {net_name cell tile} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set level 0
    while {1} {
        set groups {}
        foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
            if {[get_property $pin direction] ne "input"} continue
            set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
            set key [expr {int([lindex $location 0] / ($tile * $units))}],[expr {int([lindex $location 1] / ($tile * $units))}]
            dict lappend groups $key $pin
        }
        if {[dict size $groups] <= 4} break
        incr level
        set index 0
        dict for {key pins} $groups {
            set x 0.0
            set y 0.0
            foreach pin $pins {
                set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
                set x [expr {$x + [lindex $location 0] / double($units) / [llength $pins]}]
                set y [expr {$y + [lindex $location 1] / double($units) / [llength $pins]}]
            }
            insert_buffer -net $net_name -load_pins $pins -buffer_cell $cell -location [list $x $y] \
                -buffer_name "${net_name}_tree_${level}_$index" -net_name "${net_name}_tree_${level}_$index"
            incr index
        }
        puts "Scan: $net_name level $level, $index buffers in tiles of $tile um"
        set tile [expr {$tile * 3}]
    }
}
fanout_tree scan_en sky130_fd_sc_hd__buf_8 60.0

# Connect the new buffers' supplies
global_connect

# Buffer every scan port beside its pin
source $::env(BODKIN_ROOT)/flow/scan_ports.tcl

# Buffer the scan inputs and outputs and what remains of scan enable. The
# stage sets the platform's dont-use list only after this hook, and without it
# repair picks probe cells whose pins lie on met5.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design

# Keep one site beside every tie cell, which otherwise breaks npc.2 against some neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Drive each SRAM clock pin from a clock buffer of its own, outside the halo
# in front of the pin, and give the buffers to the clk_dsp tree as leaves.
# Hung after the tree on the upper net of a capture leaf, the buffer's long
# branch loaded that net, and the whole tree came out 0.12 ns later at the
# slow corner after extraction (release run R5). As a leaf of the quarters,
# each buffer joins the branch nearest to it. The buffer is sized after the
# tree against the arrivals of its captures.
source $::env(BODKIN_ROOT)/flow/sram_pins.tcl
set sram_clock_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set sram_clock_input_cap [get_property [lindex [get_lib_pins */sky130_fd_sc_hd__clkbuf_16/A] 0] capacitance]
set sram_clock_items {}
foreach entry $::sram_clock_pins {
    lassign $entry name pin captures
    set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
    set label "[string map {. _} $name]_${pin}_clkbuf"
    set buffer [odb::dbInst_create [ord::get_db_block] $sram_clock_master $label]
    set location [sram_pins::outside_halo $iterm [floorplan::microns [$sram_clock_master getWidth]] \
        [floorplan::microns [$sram_clock_master getHeight]]]
    $buffer setLocation {*}[lmap value $location {floorplan::dbu $value}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] "${label}_net"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    lappend clock_tree::skip_nets [$net getName]
    set box [$buffer getBBox]
    lappend sram_clock_items [list [$buffer findITerm A] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $sram_clock_input_cap]
    puts "Clock: $name/$pin driven by $label, a leaf of the clk_dsp tree"
}

# Build the clock trees
foreach clock {clk_dsp clk_afe pclk} {
    clock_tree::build $clock [expr {$clock eq "clk_dsp" ? $sram_clock_items : {}}]
}
global_connect
set_cts_config -skip_nets $clock_tree::skip_nets
