# Clock tree: SRAM clocks, insertion padding and repair

source $::env(BODKIN_ROOT)/flow/clock_report.tcl

set block [ord::get_db_block]

# Time the ports from the built tree
set ::clock_tree_built 1
source $::env(BODKIN_SDC)
estimate_parasitics -placement

# Delay the leaves that arrive early. The tree builder balances the branches
# behind clock gates coarsely, so each leaf driver whose registers arrive more
# than a quarter nanosecond ahead of the late tenth gets a buffer at its input,
# round by round.
proc balance_leaves {clock corner} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    for {set round 1} {$round <= 8} {incr round} {
        set latencies [clock_report::pin_latencies $clock $corner]
        set values [lsort -real [lmap pair $latencies {lindex $pair 1}]]
        set late [lindex $values [expr {int(0.9 * ([llength $values] - 1))}]]
        set leaves {}
        foreach pair $latencies {
            set inst [sta::sta_to_db_inst [[lindex $pair 0] instance]]
            set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            dict lappend leaves [[$driver getInst] getName] [lindex $pair 1]
        }
        set inserted 0
        dict for {name times} $leaves {
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set deficit [expr {$late - 0.25 - $mean}]
            if {$deficit <= 0} continue
            set driver [$block findInst $name]
            set input [expr {[$driver findITerm A] ne "NULL" ? "A" : "CLK"}]
            set net [[$driver findITerm $input] getNet]
            set cell [expr {$deficit > 0.45 ? "sky130_fd_sc_hd__clkdlybuf4s25_2" : "sky130_fd_sc_hd__clkbuf_2"}]
            lassign [$driver getLocation] x y
            set load {}
            foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
                if {[sta::sta_to_db_inst [$pin instance]] eq $driver} { set load $pin }
            }
            insert_buffer -net [$net getName] -load_pins $load -buffer_cell $cell \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name "${clock}_skew_${round}_$inserted" -net_name "${clock}_skew_${round}_$inserted"
            incr inserted
        }
        puts [format "Clock: %s balance round %d, late tenth at %.3f ns, %d leaves delayed" $clock $round $late $inserted]
        if {!$inserted} break
    }
}

source $::env(BODKIN_ROOT)/flow/sram_clocks.tcl

# Pad each root with delay cells beside its port, up to a planned mean
# insertion at the slow corner with placement parasitics. A coarse cell closes
# most of the gap and clock buffers follow while a whole one fits. Each target
# puts its window of port registers near 3.25 ns after extraction, from the
# window's place against the mean here in runs R14 and R16 (see the
# specification's latency budget).
set targets {clk_dsp 3.18 clk_afe 3.39 pclk 2.93}
set coarse sky130_fd_sc_hd__clkdlybuf4s50_2
set fine sky130_fd_sc_hd__clkbuf_2
set fine_step 0.15
set trim_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set step 15.0
set units [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [clock_report::core_centre] centre_x centre_y

proc add_pad {bterm cell name x y} {
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell -location [list $x $y] \
        -buffer_name $name -net_name "${name}_net"
    return [[lindex [[$bterm getNet] getITerms] 0] getInst]
}

# Finish each root with a trim buffer of the size that lands nearest the
# target, or with none when that comes nearer. The last whole pad is sized
# with it, because one more buffer adds 0.15 ns or more, while sizing the last
# pad moves the mean in steps of 0.01 to 0.05 ns.
proc size_pad {pad size} {
    replace_cell [$pad getName] $size
    foreach net [get_nets -of_objects [get_cells [$pad getName]]] { est::estimate_parasitic_net $net }
}

proc remove_pad {pad} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $pad} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    estimate_parasitics -placement
}

proc trim_root {clock bterm last name x y target sizes} {
    set last_sizes [expr {$last eq "" ? [list ""] : $sizes}]
    set best [list "" [expr {$last eq "" ? "" : [[$last getMaster] getName]}]]
    set best_error [expr {$target - [clock_report::mean_latency $clock slow]}]
    set tried {}
    set pad ""
    foreach trim [concat [list ""] $sizes] {
        if {$trim ne "" && $pad eq ""} {
            set pad [add_pad $bterm $trim $name $x $y]
        }
        foreach last_size $last_sizes {
            if {$last_size ne ""} { size_pad $last $last_size }
            if {$trim ne ""} { size_pad $pad $trim }
            set error [expr {$target - [clock_report::mean_latency $clock slow]}]
            lappend tried [format "%s/%s %+.3f" [string map {sky130_fd_sc_hd__ {}} $last_size] \
                [expr {$trim eq "" ? "none" : [string map {sky130_fd_sc_hd__ {}} $trim]}] $error]
            if {abs($error) < abs($best_error)} {
                set best [list $trim $last_size]
                set best_error $error
            }
        }
    }
    puts "Clock: $clock trim against the target (last pad/trim pad), [join $tried {, }] ns"

    lassign $best trim last_size
    if {$last_size ne ""} { size_pad $last $last_size }
    if {$trim eq ""} {
        remove_pad $pad
        return ""
    }
    size_pad $pad $trim
    return $pad
}

foreach clock {clk_dsp clk_afe pclk} {
    set bterm [$block findBTerm $clock]
    lassign [clock_report::pin_location $bterm] pin_x pin_y
    set length [expr {hypot($centre_x - $pin_x, $centre_y - $pin_y)}]
    set direction_x [expr {($centre_x - $pin_x) / $length}]
    set direction_y [expr {($centre_y - $pin_y) / $length}]
    set mean [clock_report::mean_latency $clock slow]
    puts [format "Clock: %s mean insertion %.3f ns at slow before padding" $clock $mean]
    # Drive the trunk from a strong buffer beside the port
    set name "${clock}_trunk"
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -location [list $pin_x $pin_y] -buffer_name $name -net_name "${name}_net"
    set pads {}
    foreach iterm [[$bterm getNet] getITerms] { lappend pads [$iterm getInst] }
    balance_leaves $clock slow
    if {$clock eq "clk_dsp"} { balance_sram_groups slow }
    set mean [clock_report::mean_latency $clock slow]
    puts [format "Clock: %s mean insertion %.3f ns at slow with the trunk buffer" $clock $mean]
    set target [dict get $targets $clock]
    while {$target - $mean > $fine_step && [llength $pads] < 24} {
        set cell [expr {$target - $mean > 1.4 ? $coarse : $fine}]
        lappend pads [add_pad $bterm $cell "${clock}_pad_[llength $pads]" $pin_x $pin_y]
        set mean [clock_report::mean_latency $clock slow]
        puts [format "Clock: %s after %s, mean %.3f ns" $clock $cell $mean]
    }

    # Trim the rest with one sized buffer and the size of the last pad
    set last [lindex $pads end]
    if {[llength $pads] < 2 || [[$last getMaster] getName] ne $fine} { set last "" }
    set pad [trim_root $clock $bterm $last "${clock}_pad_[llength $pads]" $pin_x $pin_y $target $trim_sizes]
    if {$pad ne ""} { lappend pads $pad }
    set mean [clock_report::mean_latency $clock slow]
    puts [format "Clock: %s padded with %d cells, mean %.3f ns against %.3f" $clock [expr {[llength $pads] - 1}] $mean $target]

    # Space the trunk buffer and delay cells from the port inward, the last inserted nearest the port
    set count [llength $pads]
    for {set index 0} {$index < $count} {incr index} {
        set distance [expr {$step * ($count - $index)}]
        set x [expr {round(($pin_x + $direction_x * $distance) * $units)}]
        set y [expr {round(($pin_y + $direction_y * $distance) * $units)}]
        [lindex $pads $index] setLocation $x $y
    }
}
global_connect

# Take the port references again from the padded tree
source $::env(BODKIN_SDC)
estimate_parasitics -placement

# Delay the scheduled sink groups
source $::env(BODKIN_ROOT)/flow/skew_schedule.tcl
skew_schedule::apply $::env(BODKIN_ROOT)/flow/skew_schedule.csv clk_dsp
global_connect
clock_report::insertion

# Repair setup and hold at both corners
repair_timing_helper
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Size the SRAM clock buffers after the last repair
size_sram_clocks "" placement
clock_report::sram_groups slow

# Balance the SRAM groups again on a trial global route, which the routing
# stage repeats from the start. With placement parasitics u_lms_v's group
# spread 0.15 ns here and 0.38 ns at global route (trial C19): one capture
# leaf hangs on a long branch beside the macro, and the clock pins' own
# branches came out 0.08 ns early. The capture leaves get their delay cells by
# odb, because the resizer's insert_buffer stops with EST-0104 once the SRAM
# clock buffers have been swapped.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
global_route
estimate_parasitics -global_routing
clock_report::sram_groups slow
balance_sram_groups slow 1 routed
global_connect
global_route
estimate_parasitics -global_routing
size_sram_clocks "_routed" global_routing
global_route
estimate_parasitics -global_routing
clock_report::sram_groups slow

detailed_placement
check_placement -verbose
global_connect

# Report the repaired tree, the schedule and slack
estimate_parasitics -placement
clock_report::insertion
skew_schedule::report $::env(BODKIN_ROOT)/flow/skew_schedule.csv clk_dsp
clock_report::slack
