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

# Delay the capture leaves of each SRAM that arrive well ahead of the latest
# pin of its group, so that the macro is never clocked late against its captures
proc balance_sram_groups {corner} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        for {set round 1} {$round <= 6} {incr round} {
            set latest 0.0
            foreach pin {clk0 clk1} {
                set latest [expr {max($latest, [clock_report::pin_latency "[$inst getName]/$pin" clk_dsp $corner])}]
            }
            # Leave alone the leaves that clock the macro itself
            set own {}
            foreach pin {clk0 clk1} {
                dict set own [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst] 1
            }
            set leaves {}
            foreach port {0 1} {
                foreach capture [clock_report::sram_captures $inst $port] {
                    set ns [clock_report::pin_latency "[$capture getName]/CLK" clk_dsp $corner]
                    set latest [expr {max($latest, $ns)}]
                    set driver [[[[$capture findITerm CLK] getNet] getFirstOutput] getInst]
                    if {[dict exists $own $driver]} continue
                    dict lappend leaves [$driver getName] $ns
                }
            }
            if {$round > 1 && $latest > $previous + 0.02} {
                puts "Clock: SRAM group of [$inst getName] moves with its own captures, left as it is"
                break
            }
            set previous $latest
            set inserted 0
            dict for {name times} $leaves {
                if {[tcl::mathfunc::min {*}$times] > $latest - 0.15} continue
                set driver [$block findInst $name]

                # Delay only a leaf, whose loads are all registers or the tree
                # builder's dummy loads, whose outputs are left open
                set leaf 1
                foreach load [[[$driver findITerm [expr {[$driver findITerm X] ne "NULL" ? "X" : "GCLK"}]] getNet] getITerms] {
                    if {[$load isOutputSignal]} continue
                    set cell [$load getInst]
                    set master [$cell getMaster]
                    if {[$master isBlock] || [$master findMTerm SCD] ne "NULL"} continue
                    set open 1
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set open 0 }
                    }
                    if {!$open} { set leaf 0 }
                }
                if {!$leaf} continue
                set input [expr {[$driver findITerm A] ne "NULL" ? "A" : "CLK"}]
                set net [[$driver findITerm $input] getNet]
                set load {}
                foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
                    if {[sta::sta_to_db_inst [$pin instance]] eq $driver} { set load $pin }
                }
                lassign [$driver getLocation] x y
                set label "sram_skew_[$inst getId]_${round}_$inserted"
                insert_buffer -net [$net getName] -load_pins $load -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
                    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                    -buffer_name $label -net_name $label
                incr inserted
            }
            puts [format "Clock: SRAM group of %s round %d, latest pin %.3f ns, %d capture leaves delayed" \
                [$inst getName] $round $latest $inserted]
            if {!$inserted} break
        }
    }
}

# Pad each root with delay cells beside its port, up to a planned mean
# insertion at the slow corner with placement parasitics. A coarse cell closes
# most of the gap, clock buffers follow while a whole one fits, and a last
# buffer is sized to land nearest the target. With whole clkbuf_2 steps of
# 0.15 ns the mean came to rest up to 0.1 ns short, which was too coarse for
# a 3.0 to 3.5 ns window that the port registers fill to 0.3 ns or more.
# Each target puts its window's centre near 3.25 ns after extraction. The
# window's place against the mean here comes from trials C19 and C20 at
# global route and from release run R8's shift from global route to
# extraction: clk_dsp -0.19 to +0.10 ns, clk_afe -0.26 to -0.01, pclk +0.14
# to +0.35 (see the specification's latency budget).
set targets {clk_dsp 3.29 clk_afe 3.39 pclk 3.01}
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

# Size a pad to each trim cell in turn and keep the one nearest the target,
# or take it out again when none comes nearer than the mean without it
proc trim_pad {clock pad target mean sizes} {
    set best ""
    set best_error [expr {$target - $mean}]
    set tried {}
    foreach size $sizes {
        replace_cell [$pad getName] $size
        foreach net [get_nets -of_objects [get_cells [$pad getName]]] { est::estimate_parasitic_net $net }
        set error [expr {$target - [clock_report::mean_latency $clock slow]}]
        lappend tried [format "%s %+.3f" [string map {sky130_fd_sc_hd__ {}} $size] $error]
        if {abs($error) < abs($best_error)} {
            set best $size
            set best_error $error
        }
    }
    puts "Clock: $clock trim pad against the target, [join $tried {, }] ns"
    if {$best eq ""} {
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
        return ""
    }
    replace_cell [$pad getName] $best
    foreach net [get_nets -of_objects [get_cells [$pad getName]]] { est::estimate_parasitic_net $net }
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

    # Trim the rest with one sized buffer
    set pad [add_pad $bterm $fine "${clock}_pad_[llength $pads]" $pin_x $pin_y]
    set pad [trim_pad $clock $pad $target $mean $trim_sizes]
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

# Size each SRAM clock buffer to bring the pin nearest the middle of its
# captures' range, which keeps the group's spread smallest. The buffer is a
# leaf of the tree that drives one pin, so as a clkbuf_16 it comes out up to
# 0.36 ns early. A clkbuf_2 ahead of it adds a stage of about 0.2 ns where
# sizing alone leaves the pin more than 0.1 ns early (at 0.2, u_lms_v's pins
# stayed 0.19 ns early, and the group spread 0.41 ns at global route in trial
# G6). A cell swapped outside
# the resizer drops the parasitics of its nets, so they are estimated again
# after each swap, and the resizer's next command would stop with EST-0104:
# this comes after the last repair.
set ::sram_clock_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
proc size_sram_clock_buffer {buffer pin median sizes} {
    set best ""
    set tried {}
    foreach size $sizes {
        replace_cell [$buffer getName] $size
        foreach net [get_nets -of_objects [get_cells [$buffer getName]]] { est::estimate_parasitic_net $net }
        set error [expr {[clock_report::pin_latency $pin clk_dsp slow] - $median}]
        lappend tried [format "%s %+.3f" [string map {sky130_fd_sc_hd__ {}} $size] $error]
        if {$best eq "" || abs($error) < abs($best_error)} {
            set best $size
            set best_error $error
        }
    }
    replace_cell [$buffer getName] $best
    foreach net [get_nets -of_objects [get_cells [$buffer getName]]] { est::estimate_parasitic_net $net }
    puts "Clock: $pin against the middle of its captures, [join $tried {, }] ns"
    return [list $best $best_error]
}
proc size_sram_clocks {pass parasitics} {
    set block [ord::get_db_block]
    foreach entry $::sram_clock_pins {
        lassign $entry name pin captures
        set label "[string map {. _} $name]_${pin}_clkbuf"
        set buffer [$block findInst $label]
        set times [lsort -real [lmap capture $captures {clock_report::pin_latency "$capture/CLK" clk_dsp slow}]]
        set median [expr {([lindex $times 0] + [lindex $times end]) / 2.0}]
        lassign [size_sram_clock_buffer $buffer $name/$pin $median $::sram_clock_sizes] size error
        if {$error < -0.1} {
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] "${label}_delay$pass"]
            $delay setLocation {*}[$buffer getLocation]
            $delay setPlacementStatus PLACED
            [$delay findITerm A] connect [[$buffer findITerm A] getNet]
            set net [odb::dbNet_create $block "${label}_delay${pass}_net"]
            $net setSigType CLOCK
            [$delay findITerm X] connect $net
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $net
            global_connect
            estimate_parasitics -$parasitics
            lassign [size_sram_clock_buffer $buffer $name/$pin $median $::sram_clock_sizes] size error
        }
        puts [format "Clock: %s/%s on %s, %+.3f ns from the middle of its captures" $name $pin $size $error]
    }
}
size_sram_clocks "" placement

detailed_placement
check_placement -verbose
global_connect

# Report the repaired tree, the schedule and slack
estimate_parasitics -placement
clock_report::insertion
skew_schedule::report $::env(BODKIN_ROOT)/flow/skew_schedule.csv clk_dsp
clock_report::slack
