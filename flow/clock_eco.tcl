# Clock ECO at the leaves

namespace eval clock_eco {
    variable spread_aim 0.53
    variable spread_limit 0.6
    variable group_aim 0.23
    variable group_limit 0.3
    variable slack_floor 0.45
    variable slew_aim 0.2
    variable edits {}
    variable gone {}
    variable kept_nets {}
    variable spefs {}
    variable serial 0
    variable dirty 0

    proc ns_at {name corner {clock clk_dsp}} {
        return [clock_report::pin_latency [escaped $name] $clock $corner]
    }

    # Timing names carry plain brackets, database names escaped ones
    proc escaped {name} {
        return [string map {[ \\[ ] \\]} $name]
    }

    proc plain {name} {
        return [string map {\\[ [ \\] ]} $name]
    }

    proc inst_of {pin_name} {
        return [[ord::get_db_block] findInst [escaped [regsub {/[^/]+$} $pin_name {}]]]
    }

    proc mean {values} {
        return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }

    proc median {values} {
        set sorted [lsort -real $values]
        set count [llength $sorted]
        return [expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]] :
            ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
    }

    proc clamp {value low high} {
        return [expr {min(max($value, $low), $high)}]
    }

    proc location {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    proc distance {first second} {
        lassign [location $first] x0 y0
        lassign [location $second] x1 y1
        return [expr {double(abs($x0 - $x1) + abs($y0 - $y1)) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    }

    proc driver_of {net} {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} { return NULL }
        return [$output getInst]
    }

    proc input_of {inst} {
        foreach name {A CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL"} { return $iterm }
        }
        return NULL
    }

    proc is_buffer {inst} {
        return [regexp {__(clk)?buf_} [[$inst getMaster] getName]]
    }

    # First clock gate or port above a clock net, which a moved sink must share
    proc domain {net} {
        for {set depth 0} {$depth < 32} {incr depth} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                set bterms [$net getBTerms]
                return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "open"}]
            }
            if {![is_buffer $driver]} { return [$driver getName] }
            set net [[input_of $driver] getNet]
            if {$net eq "NULL"} { return open }
        }
        return deep
    }

    # Worst setup slack through a set of pins
    proc slack_through {pins} {
        set worst 1e6
        foreach pin $pins {
            set found [get_pins -quiet [escaped $pin]]
            if {![llength $found]} continue
            set slack [get_property [lindex $found 0] slack_max]
            if {[string is double -strict $slack] && abs($slack) < 1e6} { set worst [expr {min($worst, $slack)}] }
        }
        return $worst
    }

    proc flop_pins {inst} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
            set name [[$iterm getMTerm] getName]
            if {$name in {D Q Q_N CLK}} { lappend pins [plain "[$inst getName]/$name"] }
        }
        return $pins
    }

    # Worst slew at the slow corner over a set of clock pins
    proc sink_slew {sinks} {
        set worst 0.0
        foreach name $sinks {
            set worst [expr {max($worst, [get_property [get_pins [escaped $name]] slew_max])}]
        }
        return $worst
    }

    # Put a buffer part of the way from its own place to a new tap's driver
    proc place_between {buffer home driver share} {
        lassign $home x0 y0
        lassign [$driver getLocation] x1 y1
        $buffer setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
    }

    proc estimate {nets} {
        foreach net $nets {
            if {$net ne "NULL"} { est::estimate_parasitic_net [get_nets [$net getName]] }
        }
    }

    proc leaf_nets {} {
        set leaves {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![is_buffer $driver]} continue
            set loads {}
            set leaf 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
                    set leaf 0
                    break
                }
                lappend loads $inst
            }
            if {$leaf && [llength $loads]} { lappend leaves [list $net $driver $loads] }
        }
        return $leaves
    }

    proc connect {iterm net} {
        $iterm disconnect
        $iterm connect $net
    }

    proc record {text args} {
        variable edits
        variable kept_nets
        lappend edits $text
        foreach net $args {
            if {$net ne "NULL"} { dict set kept_nets [$net getName] 1 }
        }
        puts "Clock ECO: $text"
    }

    # Read the extracted parasitics again and estimate only the nets that
    # kept edits changed. A trial leaves its nets on the placement estimate,
    # which on a long tree net read up to 0.8 ns away from extraction.
    proc clean {} {
        variable dirty
        if {$dirty} {
            restore
            set dirty 0
        }
    }

    proc restore {} {
        variable spefs
        variable kept_nets
        variable dirty 0
        dict for {corner spef} $spefs {
            read_spef -corner $corner $spef
        }
        set block [ord::get_db_block]
        foreach name [dict keys $kept_nets] {
            set net [$block findNet $name]
            if {$net ne "NULL"} { est::estimate_parasitic_net [get_nets [escaped $name]] }
        }
    }

    # Hang a clock buffer from the tap and size that bring its sinks nearest
    # the target, judged by timing each choice. Away from its own tap the
    # buffer stands beside the new tap's driver, so that the long wire hangs
    # on its own output and the tap's other loads keep their time.
    proc rehang {buffer sinks target slack_pins {low ""} {high ""} {travel 0.5} {slew_cap ""}} {
        variable slack_floor
        variable sink_clock
        clean
        set input [input_of $buffer]
        set home [$input getNet]
        set output_net [[$buffer findITerm X] getNet]
        set home_master [[$buffer getMaster] getName]
        set home_location [$buffer getLocation]
        set clock [dict get $sink_clock [lindex $sinks 0]]
        set now [lmap name $sinks {ns_at $name slow $clock}]
        set now_error [tcl::mathfunc::max {*}[lmap ns $now {expr {abs($ns - $target)}}]]
        set parent [driver_of $home]
        set parent_ns [ns_at [plain "[$parent getName]/[[[$home getFirstOutput] getMTerm] getName]"] slow $clock]
        set own_delay [expr {[mean $now] - $parent_ns}]
        set own_domain [domain $home]
        set slack_before [slack_through $slack_pins]
        set slew_limit [expr {$slew_cap ne "" ? $slew_cap : max([sink_slew $sinks], $::clock_eco::slew_aim)}]

        # Rank taps by their arrival plus the buffer's present delay
        set ranked {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] ne "CLOCK" || $net eq $home || $net eq $output_net} continue
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![is_buffer $driver] || [distance $driver $buffer] > 500} continue
            set output [plain "[$driver getName]/[[[$net getFirstOutput] getMTerm] getName]"]
            if {[domain $net] ne $own_domain || [catch {ns_at $output slow $clock} tap_ns]} continue
            set guess [expr {$tap_ns + $own_delay}]
            if {abs($guess - $target) > 0.3} continue
            lappend ranked [list [expr {abs($guess - $target)}] $net]
        }
        set choices [list $home]
        foreach entry [lrange [lsort -real -index 0 $ranked] 0 5] {
            lappend choices [lindex $entry 1]
        }

        # Time each tap and size, and skip a tap whose other loads move
        variable dirty 1
        set best [list $now_error $home $home_master $now]
        foreach net $choices {
            set reference ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
                    set reference [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    break
                }
            }
            set reference_before [expr {$reference eq "" ? 0 : [ns_at $reference slow $clock]}]
            connect $input $net
            place_between $buffer $home_location [driver_of $net] [expr {$net eq $home ? 0 : $travel}]
            estimate [list $home $net $output_net]
            foreach size {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} {
                replace_cell [$buffer getName] $size
                estimate [list $net $output_net]
                if {$reference ne "" && $net ne $home && abs([ns_at $reference slow $clock] - $reference_before) > 0.03} continue
                set times [lmap name $sinks {ns_at $name slow $clock}]
                set error [tcl::mathfunc::max {*}[lmap ns $times {expr {abs($ns - $target)}}]]
                if {[sink_slew $sinks] > $slew_limit} continue
                if {$error < [lindex $best 0] - 0.02} {
                    set best [list $error $net $size $times]
                }
            }
        }

        # Apply the best, and keep it if it stays inside the window and the slack
        lassign $best error net size times
        connect $input $net
        place_between $buffer $home_location [driver_of $net] [expr {$net eq $home ? 0 : $travel}]
        replace_cell [$buffer getName] $size
        estimate [list $home $net $output_net]
        set inside 1
        if {$low ne ""} {
            set inside [expr {[tcl::mathfunc::min {*}$times] >= $low && [tcl::mathfunc::max {*}$times] <= $high}]
        }
        if {$net eq $home && $size eq $home_master || !$inside || [slack_through $slack_pins] < min($slack_before, $slack_floor)} {
            connect $input $home
            $buffer setLocation {*}$home_location
            replace_cell [$buffer getName] $home_master
            estimate [list $home $net $output_net]
            return 0
        }
        record [format "%s hung on %s as %s (was %s on %s), %d sinks from %.3f..%.3f to %.3f..%.3f ns, target %.3f" \
            [$buffer getName] [$net getName] [string map {sky130_fd_sc_hd__ {}} $size] \
            [string map {sky130_fd_sc_hd__ {}} $home_master] [$home getName] [llength $sinks] \
            [tcl::mathfunc::min {*}$now] [tcl::mathfunc::max {*}$now] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target] $home $net $output_net
        return 1
    }

    # Bring an SRAM clock pin to its target on its own buffer
    proc fix_sram_pin {macro pin target} {
        set name [plain "[$macro getName]/$pin"]
        set pin_net [[$macro findITerm $pin] getNet]
        set buffer [driver_of $pin_net]
        set others 0
        foreach iterm [$pin_net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getInst] eq $macro} continue
            if {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} { incr others }
        }
        if {$buffer eq "NULL" || ![is_buffer $buffer] || $others} {
            puts "Clock ECO: $name has no buffer of its own, left as it is"
            return 0
        }
        set slack_pins [lmap iterm [$macro getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            plain "[$macro getName]/[[$iterm getMTerm] getName]"
        }]
        # Sign-off's clock slew limit counts register pins only, so an SRAM
        # pin may take the slower edge of a longer wire
        if {![rehang $buffer [list $name] $target $slack_pins "" "" 1.0 0.4]} {
            puts [format "Clock ECO: %s at %.3f ns, no tap or size brings it nearer %.3f" $name [ns_at $name slow] $target]
            return 0
        }
        return 1
    }

    # Delay a leaf whose registers all arrive early by a buffer between the
    # leaf and its registers, or take out the single-load buffer ahead of a
    # leaf whose registers all arrive late. The delay goes below the leaf so
    # that no net above it changes.
    proc shift_leaf {net low high late} {
        variable slack_floor
        variable sink_clock
        set block [ord::get_db_block]
        set driver [driver_of $net]
        set input [input_of $driver]
        set upper [$input getNet]
        set names {}
        set pins {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] findMTerm SCD] eq "NULL"} { return 0 }
            lappend names [plain "[[$iterm getInst] getName]/CLK"]
            lappend pins {*}[flop_pins [$iterm getInst]]
            lappend loads $iterm
        }
        clean
        set clock [dict get $sink_clock [lindex $names 0]]
        set before [lmap name $names {ns_at $name slow $clock}]
        set slack_before [slack_through $pins]
        set slew_limit [expr {max([sink_slew $names], $::clock_eco::slew_aim)}]
        if {$late} {
            set stage [driver_of $upper]
            if {$stage eq "NULL" || ![is_buffer $stage] || [llength [$upper getITerms]] != 2} { return 0 }
            set feed [[input_of $stage] getNet]
            connect $input $feed
            estimate [list $feed]
            variable dirty 1
            set after [lmap name $names {ns_at $name slow $clock}]
            set change "took out [$stage getName] ahead of [$driver getName]"
            set good [expr {[sink_slew $names] <= $slew_limit}]
        } else {
            variable serial
            set label "[$driver getName]_eco_delay[incr serial]"
            set stage [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] $label]
            $stage setLocation {*}[$driver getLocation]
            $stage setPlacementStatus PLACED
            set delayed [odb::dbNet_create $block "${label}_net"]
            $delayed setSigType CLOCK
            foreach iterm $loads { connect $iterm $delayed }
            [$stage findITerm A] connect $net
            [$stage findITerm X] connect $delayed
            global_connect
            set good 0
            foreach size {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_2} {
                replace_cell $label $size
                estimate [list $net $delayed]
                set after [lmap name $names {ns_at $name slow $clock}]
                if {[tcl::mathfunc::min {*}$after] >= $low && [tcl::mathfunc::max {*}$after] <= $high &&
                    [sink_slew $names] <= $slew_limit} {
                    set good 1
                    break
                }
            }
            set change "put $label ([string map {sky130_fd_sc_hd__ {}} $size]) below [$driver getName]"
        }
        set inside [expr {$good && [tcl::mathfunc::min {*}$after] >= $low && [tcl::mathfunc::max {*}$after] <= $high}]
        if {$inside && [slack_through $pins] >= min($slack_before, $slack_floor)} {
            if {$late} {
                foreach iterm [$stage getITerms] { $iterm disconnect }
                odb::dbInst_destroy $stage
                odb::dbNet_destroy $upper
            }
            record [format "%s, %d registers from %.3f..%.3f to %.3f..%.3f ns" $change [llength $names] \
                [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
                [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]] \
                [expr {$late ? $feed : $net}] [expr {$late ? "NULL" : $delayed}]
            return 1
        }
        if {$late} {
            connect $input $upper
            estimate [list $feed $upper]
        } else {
            foreach iterm $loads { connect $iterm $net }
            [$stage findITerm A] disconnect
            [$stage findITerm X] disconnect
            odb::dbInst_destroy $stage
            odb::dbNet_destroy $delayed
            estimate [list $net]
        }
        return 0
    }

    # Hang a leaf buffer elsewhere with all its registers
    proc rehang_leaf {net target low high} {
        set sinks {}
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] findMTerm SCD] eq "NULL"} { return 0 }
            lappend sinks [plain "[[$iterm getInst] getName]/CLK"]
            lappend pins {*}[flop_pins [$iterm getInst]]
        }
        return [rehang [driver_of $net] $sinks $target $pins $low $high 0]
    }

    # Bring outlying registers inside low..high: whole leaves first, then one
    # register at a time to a nearby leaf
    proc fix_outliers {names low high leaves} {
        clean
        set table [measure slow]
        set by_leaf {}
        foreach name $names {
            dict lappend by_leaf [[[inst_of $name] findITerm CLK] getNet] $name
        }
        set left {}
        dict for {net outliers} $by_leaf {
            set values [lmap name $outliers {dict get $table $name}]
            set late [expr {[tcl::mathfunc::min {*}$values] > $high}]
            set early [expr {[tcl::mathfunc::max {*}$values] < $low}]
            if {($late || $early) && [shift_leaf $net $low $high $late]} continue
            if {($late || $early) && [rehang_leaf $net [expr {($low + $high) / 2.0}] $low $high]} continue
            lappend left {*}$outliers
        }
        set centre [expr {($low + $high) / 2.0}]
        set missed {}
        foreach name $left {
            if {![move_flop [inst_of $name] $centre $leaves [expr {($high - $low) / 2.0 - 0.02}]]} {
                puts [format "Clock ECO: %s at %.3f ns, no leaf near it arrives within %.3f to %.3f" \
                    $name [dict get $table $name] $low $high]
                lappend missed $name
            }
        }
        return $missed
    }

    # Move a register's clock pin to a nearby leaf of the same gate whose
    # registers arrive nearest the target
    proc move_flop {inst target leaves tolerance} {
        variable slack_floor
        clean
        set clock_pin [$inst findITerm CLK]
        set name [plain "[$inst getName]/CLK"]
        set clock [dict get $::clock_eco::sink_clock $name]
        set home [$clock_pin getNet]
        set own_domain [domain $home]
        set now [ns_at $name slow $clock]
        set ranked {}
        foreach entry $leaves {
            lassign $entry net driver loads
            if {[dict exists $::clock_eco::gone $entry]} continue
            if {$net eq $home || [llength $loads] >= 24 || [distance $driver $inst] > 120} continue
            if {[dict get $::clock_eco::leaf_domain [$net getName]] ne $own_domain} continue
            set mean [dict get $::clock_eco::leaf_mean [$net getName]]
            if {abs($mean - $target) > $tolerance} continue
            lappend ranked [list [expr {abs($mean - $target) + 0.001 * [distance $driver $inst]}] $net]
        }
        if {![llength $ranked]} { return 0 }
        set pins [flop_pins $inst]
        set slack_before [slack_through $pins]
        foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
            set net [lindex $entry 1]
            connect $clock_pin $net
            estimate [list $home $net]
            set ns [ns_at $name slow $clock]
            if {abs($ns - $target) <= $tolerance && [slack_through $pins] >= min($slack_before, $slack_floor)} {
                record [format "%s from %.3f to %.3f ns (target %.3f), %s to %s" $name $now $ns $target \
                    [$home getName] [$net getName]] $home $net

                # Remove a leaf buffer left without loads
                if {[llength [$home getITerms]] == 1} {
                    set driver [driver_of $home]
                    set upper [[input_of $driver] getNet]
                    record "removed [$driver getName], its last load moved" $upper
                    foreach other $leaves {
                        if {[lindex $other 0] eq $home} { dict set ::clock_eco::gone $other 1 }
                    }
                    foreach iterm [$driver getITerms] { $iterm disconnect }
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $home
                    estimate [list $upper]
                }
                return 1
            }
        }
        connect $clock_pin $home
        estimate [list $home $net]
        return 0
    }

    # Latency of every register and macro clock pin at one corner, by clock
    proc measure {corner} {
        variable sink_clock
        sta::worst_slack_cmd max
        set table {}
        foreach clock {clk_dsp clk_afe pclk} {
            foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
                set name [get_full_name $pin]
                set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
                dict set table $name [expr {[dict get $times $clock $corner] * 1e9}]
                dict set sink_clock $name $clock
            }
        }
        return $table
    }

    # Sets of the skew check: unscheduled flops with the port registers by
    # clock, and each SRAM's clock pins with its captures
    proc sets {table schedule_file ports} {
        variable sink_clock
        set patterns {}
        foreach row [skew_schedule::read_table $schedule_file] {
            lappend patterns {*}[lindex $row 1]
        }
        set spread_sets {}
        set macros {}
        dict for {name ns} $table {
            set inst [inst_of $name]
            set inst_name [$inst getName]
            if {[[$inst getMaster] isBlock]} {
                dict lappend macros $inst_name $name
                continue
            }
            set scheduled 0
            foreach pattern $patterns {
                if {[string match $pattern $inst_name]} { set scheduled 1 }
            }
            if {$scheduled && ![dict exists $ports $inst_name]} continue
            dict lappend spread_sets [dict get $sink_clock $name] $name
        }
        set groups {}
        dict for {macro pins} $macros {
            set inst [[ord::get_db_block] findInst $macro]
            set captures {}
            foreach port {0 1} {
                foreach capture [clock_report::sram_captures $inst $port] {
                    lappend captures [plain "[$capture getName]/CLK"]
                }
            }
            dict set groups [plain $macro] [list [lsort $pins] $captures]
        }
        return [list $spread_sets $groups]
    }

    # Window of a given width over a clock's sinks that holds most of them,
    # nearest the mean among equals
    proc window {values width} {
        set sorted [lsort -real $values]
        set mean [mean $values]
        set best {}
        set count [llength $sorted]
        set last 0
        for {set first 0} {$first < $count} {incr first} {
            set low [lindex $sorted $first]
            while {$last < $count - 1 && [lindex $sorted [expr {$last + 1}]] <= $low + $width} { incr last }
            set held [expr {$last - $first + 1}]
            set centre [expr {$low + $width / 2.0}]
            set score [list $held [expr {-abs($centre - $mean)}]]
            if {$best eq "" || [lindex $score 0] > [lindex $best 0] ||
                ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1])} {
                set best [list {*}$score $low]
            }
        }
        set low [lindex $best 2]
        return [list $low [expr {$low + $width}]]
    }

    proc group_target {table pins captures unscheduled_mean} {
        set values [lmap name $captures {dict get $table $name}]
        return [clamp [median $values] [expr {$unscheduled_mean - 0.1}] [expr {$unscheduled_mean + 0.1}]]
    }

    # Figures of the sets at one corner; returns the misses against the given limits
    proc judge {corner spread_limit group_limit {quiet 0}} {
        variable spread_sets
        variable groups
        variable means
        set table [measure $corner]
        set misses {}
        dict for {clock pins} $spread_sets {
            set values [lmap name $pins {dict get $table $name}]
            set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
            dict set means $corner $clock [mean $values]
            if {!$quiet} { puts [format "Clock ECO %s: %s spread %.3f ns over %d sinks" $corner $clock $spread [llength $values]] }
            if {$spread > $spread_limit + 1e-6} { lappend misses [format "%s spread %.3f at %s" $clock $spread $corner] }
        }
        dict for {macro entry} $groups {
            lassign $entry pins captures
            set values [lmap name [concat $pins $captures] {dict get $table $name}]
            set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
            set offset [expr {[mean $values] - [dict get $means $corner clk_dsp]}]
            if {!$quiet} {
                puts [format "Clock ECO %s: %s pins %s, captures %.3f to %.3f, spread %.3f, offset %+.3f ns" $corner $macro \
                    [join [lmap name $pins {format %.3f [dict get $table $name]}] /] \
                    [tcl::mathfunc::min {*}[lmap name $captures {dict get $table $name}]] \
                    [tcl::mathfunc::max {*}[lmap name $captures {dict get $table $name}]] $spread $offset]
            }
            if {$spread > $group_limit + 1e-6 || abs($offset) > $group_limit + 1e-6} {
                lappend misses [format "SRAM group %s spread %.3f offset %+.3f at %s" $macro $spread $offset $corner]
            }
        }
        return $misses
    }

    proc run {schedule_file spef_slow spef_fast} {
        variable spread_sets
        variable groups
        variable means
        variable spread_aim
        variable group_aim
        variable spread_limit
        variable group_limit
        variable leaf_mean
        variable leaf_domain
        variable edits
        variable gone
        variable kept_nets
        variable spefs
        set edits {}
        set gone {}
        set kept_nets {}
        set spefs [dict create slow $spef_slow fast $spef_fast]
        set started [clock seconds]

        # Measure the sinks at slow and find the sets
        set ports [clock_report::port_registers]
        set table [measure slow]
        lassign [sets $table $schedule_file $ports] spread_sets groups
        set before [concat [judge slow $spread_limit $group_limit] [judge fast $spread_limit $group_limit]]
        puts "Clock ECO: [llength $before] misses before, [expr {[clock seconds] - $started}] s"

        # Bring each SRAM clock pin to its captures
        dict for {macro entry} $groups {
            lassign $entry pins captures
            set target [group_target $table $pins $captures [dict get $means slow clk_dsp]]
            foreach name $pins {
                if {abs([dict get $table $name] - $target) <= $group_aim / 2.0 - 0.02} continue
                fix_sram_pin [inst_of $name] [lindex [split $name /] end] $target
                restore
            }
        }

        # Leaves and their mean arrival
        set table [measure slow]
        set leaf_mean {}
        set leaf_domain {}
        set leaves [leaf_nets]
        foreach entry $leaves {
            lassign $entry net driver loads
            set values {}
            foreach inst $loads {
                set name [plain "[$inst getName]/CLK"]
                if {[dict exists $table $name]} { lappend values [dict get $table $name] }
            }
            dict set leaf_mean [$net getName] [expr {[llength $values] ? [mean $values] : 1e6}]
            dict set leaf_domain [$net getName] [domain $net]
        }

        # Bring captures that lie off their group inside it
        dict for {macro entry} $groups {
            lassign $entry pins captures
            set values [lmap name [concat $pins $captures] {dict get $table $name}]
            set target [clamp [median $values] [expr {[dict get $means slow clk_dsp] - 0.1}] [expr {[dict get $means slow clk_dsp] + 0.1}]]
            set pin_low [tcl::mathfunc::min {*}[lmap name $pins {dict get $table $name}]]
            set pin_high [tcl::mathfunc::max {*}[lmap name $pins {dict get $table $name}]]
            set low [expr {min($pin_low, $target - $group_aim / 2.0)}]
            set high [expr {max($pin_high, $target + $group_aim / 2.0)}]
            if {$high - $low > $group_aim} {
                set low [expr {($pin_low + $pin_high) / 2.0 - $group_aim / 2.0}]
                set high [expr {$low + $group_aim}]
            }
            set outliers {}
            foreach name $captures {
                set ns [dict get $table $name]
                if {$ns < $low || $ns > $high} { lappend outliers $name }
            }
            if {[llength $outliers]} {
                fix_outliers $outliers $low $high $leaves
                restore
                set table [measure slow]
            }
        }

        # Bring flops that lie off their clock's window inside it. Sinks that
        # no edit could move then anchor the window of a second pass.
        dict for {clock pins} $spread_sets {
            set anchors {}
            for {set pass 1} {$pass <= 2} {incr pass} {
                set table [measure slow]
                set values [lmap name $pins {dict get $table $name}]
                lassign [window $values $spread_aim] low high
                set early [lmap name $anchors {expr {[dict get $table $name] < $low ? [dict get $table $name] : [continue]}}]
                set late [lmap name $anchors {expr {[dict get $table $name] > $high ? [dict get $table $name] : [continue]}}]
                if {[llength $early] && [llength $late]} break
                if {[llength $early]} {
                    set low [tcl::mathfunc::min {*}$early]
                    set high [expr {$low + $spread_aim}]
                } elseif {[llength $late]} {
                    set high [tcl::mathfunc::max {*}$late]
                    set low [expr {$high - $spread_aim}]
                } elseif {$pass == 2} {
                    break
                }
                set outliers {}
                foreach name $pins {
                    set ns [dict get $table $name]
                    if {$ns < $low || $ns > $high} { lappend outliers $name }
                }
                if {![llength $outliers]} break
                set anchors [fix_outliers $outliers $low $high $leaves]
                restore
            }
        }

        # Judge the result on the estimate
        set aims [concat [judge slow $spread_aim $group_aim] [judge fast $spread_aim $group_aim]]
        set misses [concat [judge slow $spread_limit $group_limit 1] [judge fast $spread_limit $group_limit 1]]
        puts "Clock ECO: [llength $edits] edits in [expr {[clock seconds] - $started}] s"
        foreach miss $aims { puts "Clock ECO: aim missed, $miss" }
        return $misses
    }
}
