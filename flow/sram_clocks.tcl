# SRAM clock groups

# Delay the capture leaves of each SRAM that arrive well ahead of the latest
# pin of its group, so that the macro is never clocked late against its captures
proc balance_sram_groups {corner {rounds 6} {tag ""}} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        for {set round 1} {$round <= $rounds} {incr round} {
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
                if {$tag ne ""} {
                    # Add the cell by odb: once cells have been swapped outside the
                    # resizer, its insert_buffer stops with EST-0104
                    set label "sram_skew_[$inst getId]_${tag}_$inserted"
                    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] $label]
                    $delay setLocation $x $y
                    $delay setPlacementStatus PLACED
                    [$delay findITerm A] connect $net
                    set delayed [odb::dbNet_create $block "${label}_net"]
                    $delayed setSigType CLOCK
                    [$delay findITerm X] connect $delayed
                    [$driver findITerm $input] disconnect
                    [$driver findITerm $input] connect $delayed
                } else {
                    set label "sram_skew_[$inst getId]_${round}_$inserted"
                    insert_buffer -net [$net getName] -load_pins $load -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
                        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                        -buffer_name $label -net_name $label
                }
                incr inserted
            }
            puts [format "Clock: SRAM group of %s round %d, latest pin %.3f ns, %d capture leaves delayed" \
                [$inst getName] $round $latest $inserted]
            if {!$inserted} break
        }
    }
}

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
            if {$parasitics eq "global_routing"} { global_route }
            estimate_parasitics -$parasitics
            lassign [size_sram_clock_buffer $buffer $name/$pin $median $::sram_clock_sizes] size error
        }
        puts [format "Clock: %s/%s on %s, %+.3f ns from the middle of its captures" $name $pin $size $error]
    }
}
