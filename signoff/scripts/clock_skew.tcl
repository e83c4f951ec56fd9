# Clock insertion, skew and skew schedule

set failed 0

proc result {name ok detail} {
    global failed
    if {$ok} {
        puts "PASS $name"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc stop {message} {
    puts "FAIL $message"
    puts "clock_skew [setting CORNER ss_100C_1v60]: FAIL"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Count, minimum, mean and maximum of a list of ns values
proc spread {values} {
    if {![llength $values]} { return {0 0.0 0.0 0.0} }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc show {label values} {
    lassign [spread $values] count low mean high
    puts [format "  %-36s %6d %8.3f %8.3f %8.3f" $label $count $low $mean $high]
}

# Format a value without a sign on zero
proc offset_text {value pattern} {
    return [format $pattern [expr {abs($value) < 0.0005 ? 0.0 : $value}]]
}

proc instance_of {pin_name} {
    return [regsub {/[^/]+$} $pin_name {}]
}

# Pins (of a dict keyed by pin name) that lie outside low..high, worst first
proc outside {latency pins low high} {
    set found {}
    foreach pin $pins {
        set value [dict get $latency $pin]
        if {$value < $low - 1e-6 || $value > $high + 1e-6} {
            lappend found [list [expr {max($low - $value, $value - $high)}] $pin $value]
        }
    }
    set words {}
    foreach entry [lrange [lsort -real -decreasing -index 0 $found] 0 2] {
        lappend words [format "%s at %.3f" [lindex $entry 1] [lindex $entry 2]]
    }
    return [list [llength $found] [join $words ", "]]
}

proc latencies_of {latency pins} {
    set values {}
    foreach pin $pins { lappend values [dict get $latency $pin] }
    return $values
}

# Corner and its views
set root [setting BODKIN_ROOT [pwd]]
set corner [setting CORNER ss_100C_1v60]
set roles {ss_100C_1v60 slow ff_n40C_1v95 fast}
if {![dict exists $roles $corner]} { stop "corner $corner is neither ss_100C_1v60 nor ff_n40C_1v95" }
set role [dict get $roles $corner]
set views [setting VIEWS $root/build/views]
set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
    $views/sky130_sram_1kbyte_1rw1r_32x256_8_$corner.lib]
set database [setting CLOCK_ODB ""]
set sdc $root/constraints/func.sdc
foreach file [concat $libraries [list $database $sdc]] {
    if {$file eq "" || ![file readable $file]} { stop "input missing: '$file'" }
}
puts "Corner $corner ($role), database $database"

# Database, constraints and parasitics
foreach library $libraries {
    read_liberty $library
}
read_db $database
set ::clock_tree_built 1
set here [pwd]
cd $root
source $sdc
cd $here
set spef [setting SPEF ""]
if {$spef ne ""} {
    if {![file readable $spef]} { stop "SPEF missing: $spef" }
    read_spef $spef
    puts "Parasitics from $spef"
} else {
    set estimate [setting PARASITICS placement]
    if {$estimate ni {placement global_routing}} { stop "PARASITICS is '$estimate', not placement or global_routing" }
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -$estimate
    puts "Parasitics estimated from $estimate with the platform's layer RC"
}

# Clock tree present
# A root net that still reaches a register, macro or clock gate means the tree
# has not been built, and no latency below would mean anything.
set block [ord::get_db_block]
set clocks {clk_dsp clk_afe pclk}
set buffer_kinds {}
proc clock_stage {cell_name} {
    global buffer_kinds
    if {![dict exists $buffer_kinds $cell_name]} {
        set library_cell [lindex [get_lib_cells -quiet */$cell_name] 0]
        set kind other
        if {[regexp {__s?dlclkp_} $cell_name]} {
            set kind gate
        } elseif {$library_cell ne "" &&
                  ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
            set kind buffer
        }
        dict set buffer_kinds $cell_name $kind
    }
    return [dict get $buffer_kinds $cell_name]
}
set no_tree {}
foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { stop "clock port $clock missing or unconnected" }
    set nets [list [$bterm getNet]]
    set seen {}
    set direct 0
    set stages 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [clock_stage [[$inst getMaster] getName]]
            if {$kind eq "other"} {
                if {$net eq [$bterm getNet]} { incr direct }
                continue
            }
            if {$kind eq "gate" && $net eq [$bterm getNet]} { incr direct }
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {$kind eq "buffer"} { incr stages }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    puts "Clock $clock: $stages buffers and inverters in the tree, $direct sinks and clock gates on the port net"
    if {$direct > 0 || $stages == 0} { lappend no_tree "$clock ($direct sinks on the port net, $stages tree buffers)" }
}
if {[llength $no_tree]} {
    result "clock tree built" 0 "no clock tree on [join $no_tree {, }]; run this on a database after clock tree synthesis"
    puts "clock_skew $corner: FAIL"
    exit 1
}
result "clock tree built on [join $clocks {, }]" 1 ""

# Sink latency
# The latency of a sink is its rising-edge arrival midway between early and late,
# which is how the constraints take the mean arrival for the port budgets.
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set latency {}
set sink_clock {}
set flops {}
set macro_pins {}
set instance_sink {}
foreach clock $clocks {
    set edge [[get_clocks $clock] time rise]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] ||
            abs($early) > 1e6 || abs($late) > 1e6} {
            stop "no arrival at $name"
        }
        dict set latency $name [expr {($early + $late) / 2.0 - $edge}]
        dict set sink_clock $name $clock
        set inst [instance_of $name]
        if {[[[$pin instance] cell] name] eq $sram_master} {
            dict lappend macro_pins $inst $name
        } else {
            dict lappend flops $clock $name
            dict set instance_sink $inst $name
        }
    }
}
foreach clock $clocks {
    if {![dict exists $flops $clock]} { stop "$clock reaches no flop" }
}
if {[dict size $macro_pins] != 6} {
    stop "[dict size $macro_pins] of the 6 SRAMs ($sram_master) are clocked; their clock pins are off the tree"
}

# Port registers
# Take registers with a timed path from a data input or to a data output. The
# resets and test controls are left out, since they reach nearly every flop
# and are not timed as port data in the functional mode.
set left_out {rst_dsp_n rst_afe_n presetn scan_en test_mode scan_in* scan_out*}
proc data_ports {ports} {
    global left_out
    set kept {}
    foreach port $ports {
        set name [get_full_name $port]
        set skip 0
        foreach pattern $left_out {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {!$skip} { lappend kept $port }
    }
    return $kept
}

proc registers_from {pins} {
    global instance_sink
    set found {}
    foreach pin [get_fanout -from $pins -endpoints_only -flat] {
        set inst [instance_of [get_full_name $pin]]
        if {[dict exists $instance_sink $inst]} { dict set found [dict get $instance_sink $inst] 1 }
    }
    return [dict keys $found]
}

proc registers_to {pins} {
    global instance_sink
    set found {}
    foreach pin [get_fanin -to $pins -startpoints_only -flat] {
        set inst [instance_of [get_full_name $pin]]
        if {[dict exists $instance_sink $inst]} { dict set found [dict get $instance_sink $inst] 1 }
    }
    return [dict keys $found]
}

set inputs [data_ports [all_inputs -no_clocks]]
set outputs [data_ports [all_outputs]]
set port_registers {}
foreach pin [concat [registers_from $inputs] [registers_to $outputs]] {
    dict set port_registers $pin 1
}
set passthrough {}
set framer_out [registers_to [get_ports txf_out_*]]
foreach pin [registers_from [get_ports txf_in_*]] {
    if {$pin in $framer_out} { lappend passthrough $pin }
}
set port_pins {}
foreach pin [dict keys $port_registers] {
    dict lappend port_pins [dict get $sink_clock $pin] $pin
}
foreach clock $clocks {
    if {![dict exists $port_pins $clock]} { stop "no port register found on $clock" }
}
if {![llength $passthrough]} { stop "no pass-through flop found between txf_in_* and txf_out_*" }

# SRAM groups: both clock pins and the registers that capture the read data
set sram_groups {}
foreach macro [lsort [dict keys $macro_pins]] {
    set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
    set captures [registers_from $outputs]
    if {![llength $captures]} { stop "no capture register found behind $macro" }
    if {[llength [dict get $macro_pins $macro]] != 2} { stop "$macro has [llength [dict get $macro_pins $macro]] clock pins on a clock, not 2" }
    dict set sram_groups $macro [concat [dict get $macro_pins $macro] $captures]
}

# Skew schedule
# One line per group: name, instance patterns (globs on instance names,
# separated by spaces), planned offset in ns, reason. Lines starting with #
# and a header line starting with "group" are skipped.
set schedule_file [setting SKEW_SCHEDULE $root/flow/skew_schedule.csv]
set schedule {}
set scheduled {}
if {[file exists $schedule_file]} {
    set channel [open $schedule_file r]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set text [string trim $line]
        if {$text eq "" || [string index $text 0] eq "#" || [regexp -nocase {^"?group"?\s*,} $text]} continue
        set fields [split $text ","]
        set group [string trim [lindex $fields 0] " \""]
        set patterns [string trim [lindex $fields 1] " \""]
        set planned [string trim [lindex $fields 2] " \""]
        set reason [string trim [join [lrange $fields 3 end] ","] " \""]
        if {[llength $fields] < 4 || $group eq "" || $patterns eq "" ||
            ![string is double -strict $planned] || $reason eq ""} {
            close $channel
            stop "$schedule_file line $number not understood: $line"
        }
        if {[dict exists $schedule $group]} {
            close $channel
            stop "$schedule_file line $number repeats group $group"
        }
        set members {}
        dict for {pin clock} $sink_clock {
            set inst [instance_of $pin]
            foreach pattern $patterns {
                if {[string match $pattern $inst]} {
                    lappend members $pin
                    break
                }
            }
        }
        if {![llength $members]} {
            close $channel
            stop "group $group ($patterns) matches no clock sink"
        }
        foreach pin $members {
            if {[dict exists $scheduled $pin]} {
                close $channel
                stop "$pin lies in groups [dict get $scheduled $pin] and $group"
            }
            dict set scheduled $pin $group
        }
        dict set schedule $group [list $planned $members $reason]
    }
    close $channel
    puts "Skew schedule $schedule_file: [dict size $schedule] groups, [dict size $scheduled] sinks"
} else {
    puts "Skew schedule $schedule_file: none, so there are no scheduled groups"
}

# Unscheduled flops of each clock, and their mean
set unscheduled {}
set base {}
foreach clock $clocks {
    set pins {}
    foreach pin [dict get $flops $clock] {
        if {![dict exists $scheduled $pin]} { lappend pins $pin }
    }
    if {![llength $pins]} { stop "every flop of $clock is scheduled, which leaves no reference" }
    dict set unscheduled $clock $pins
    dict set base $clock [lindex [spread [latencies_of $latency $pins]] 2]
}

# Figures by group
puts [format "\nInsertion delay at %s (ns)\n  %-36s %6s %8s %8s %8s" $corner Group Count Min Mean Max]
foreach clock $clocks {
    show "$clock all flops" [latencies_of $latency [dict get $flops $clock]]
    show "$clock unscheduled flops" [latencies_of $latency [dict get $unscheduled $clock]]
    show "$clock port registers" [latencies_of $latency [dict get $port_pins $clock]]
    if {$clock eq "clk_dsp"} {
        show "clk_dsp pass-through flops" [latencies_of $latency $passthrough]
    }
}
dict for {macro pins} $sram_groups {
    show "[regsub {[./]u_macro$} $macro {}] and captures" [latencies_of $latency $pins]
}
dict for {group entry} $schedule {
    show "scheduled $group" [latencies_of $latency [lindex $entry 1]]
}
puts ""

# Insertion window at the slow corner
set window_low 3.0
set window_high 3.5
set fixed [lsort -unique [concat [dict get $port_pins clk_dsp] $passthrough]]
if {$role eq "slow"} {
    lassign [outside $latency $fixed $window_low $window_high] count worst
    result "clk_dsp port registers and pass-through flops within $window_low to $window_high ns" \
        [expr {$count == 0}] "$count outside, worst $worst"
    foreach clock {clk_afe pclk} {
        lassign [outside $latency [dict get $port_pins $clock] $window_low $window_high] count worst
        result "$clock port registers within $window_low to $window_high ns" [expr {$count == 0}] \
            "$count outside, worst $worst"
    }
} else {
    puts "Insertion window of $window_low to $window_high ns is judged at the slow corner only"
}

# Skew of each clock, earliest to latest sink
# Judge the spread of the port registers (with the pass-through flops on
# clk_dsp) and of every unscheduled flop with them. The band of 0.3 ns about
# the mean is stricter than the 0.6 ns spread, so it is printed as a figure only.
set skew_limit 0.6
set band 0.3
set skew_sets {}
foreach clock $clocks {
    set port_set [dict get $port_pins $clock]
    set port_label "$clock port registers"
    if {$clock eq "clk_dsp"} {
        set port_set $fixed
        set port_label "clk_dsp port registers and pass-through flops"
    }
    lappend skew_sets $port_label $port_set
    lappend skew_sets "$clock unscheduled flops with port registers" \
        [lsort -unique [concat [dict get $unscheduled $clock] $port_set]]
}
puts [format "\nSkew at %s (ns)\n  %-48s %6s %8s %8s %8s %8s %12s" $corner Set Count Earliest Latest Spread Mean \
    "Outside band"]
set skew_results {}
foreach {label pins} $skew_sets {
    set ordered [lsort -real -index 1 [lmap pin $pins {list $pin [dict get $latency $pin]}]]
    if {![llength $ordered]} {
        lappend skew_results [list "$label within $skew_limit ns" 0 "no sinks in the set"]
        continue
    }
    lassign [lindex $ordered 0] first_pin low
    lassign [lindex $ordered end] last_pin high
    set mean [lindex [spread [latencies_of $latency $pins]] 2]
    set count [lindex [outside $latency $pins [expr {$mean - $band}] [expr {$mean + $band}]] 0]
    puts [format "  %-48s %6d %8.3f %8.3f %8.3f %8.3f %12d" $label [llength $pins] $low $high \
        [expr {$high - $low}] $mean $count]
    lappend skew_results [list [format "%s within %.1f ns, earliest to latest (spread %.3f)" \
        $label $skew_limit [expr {$high - $low}]] [expr {$high - $low <= $skew_limit + 1e-6}] \
        [format "earliest %s at %.3f, latest %s at %.3f" $first_pin $low $last_pin $high]]
}
puts [format "  Outside band counts the sinks more than %.1f ns from the set's mean (figure only)" $band]
foreach item $skew_results {
    result {*}$item
}
set lending {}
foreach pin $fixed {
    if {[dict exists $scheduled $pin]} { lappend lending "$pin in [dict get $scheduled $pin]" }
}
result "no port register or pass-through flop in a scheduled group" [expr {![llength $lending]}] \
    "[llength $lending], first [lrange $lending 0 1]"

# SRAM clock pins against their captures
set group_limit 0.3
dict for {macro pins} $sram_groups {
    lassign [spread [latencies_of $latency $pins]] count low mean high
    set captures [latencies_of $latency [lrange $pins 2 end]]
    set detail [format "clock pins at %.3f and %.3f, captures %.3f to %.3f ns" \
        {*}[latencies_of $latency [dict get $macro_pins $macro]] \
        [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures]]
    result [format "%s clock pins and %d captures within %.1f ns of each other (spread %.3f)" \
        $macro [llength $captures] $group_limit [expr {$high - $low}]] \
        [expr {$high - $low <= $group_limit + 1e-6}] $detail
}

# Latest sink
set limit 4.0
lassign [outside $latency [dict keys $latency] -1e6 $limit] count worst
lassign [spread [dict values $latency]] sinks low mean high
result [format "no sink above %.1f ns (latest %.3f ns of %d)" $limit $high $sinks] [expr {$count == 0}] \
    "$count above, worst $worst"

# Achieved against planned offsets
# Each SRAM group is planned at 0 and held to it like a scheduled group. Its
# captures stay among the unscheduled flops, so the mean that every offset is
# taken from includes them.
set offsets {}
dict for {group entry} $schedule {
    lassign $entry planned members
    lappend offsets [list $group $planned $members 1]
}
dict for {macro pins} $sram_groups {
    lappend offsets [list [regsub {[./]u_macro$} $macro {}] 0.0 $pins 1]
}
set width 5
foreach entry $offsets {
    set width [expr {max($width, [string length [lindex $entry 0]])}]
}
set rule [format "%s  =======  =====  =======  ========  ======  ======" [string repeat = $width]]
puts [format "\nOffsets at %s, achieved as the group's mean minus its clock's unscheduled mean (ns)\n" $corner]
puts $rule
puts [format "%-*s  %-7s  %5s  %7s  %8s  %6s  %6s" $width Group Clock Sinks Planned Achieved Error Spread]
puts $rule
set offset_results {}
foreach entry $offsets {
    lassign $entry group planned members judged
    set group_clocks [lsort -unique [lmap pin $members {dict get $sink_clock $pin}]]
    if {[llength $group_clocks] != 1} {
        lappend offset_results [list "group $group on one clock" 0 "spans [join $group_clocks {, }]"]
        continue
    }
    lassign [spread [latencies_of $latency $members]] count low mean high
    set achieved [expr {$mean - [dict get $base $group_clocks]}]
    set error [expr {$achieved - $planned}]
    puts [format "%-*s  %-7s  %5d  %7.3f  %8s  %6s  %6.3f" $width $group $group_clocks $count $planned \
        [offset_text $achieved %.3f] [offset_text $error %+.3f] [expr {$high - $low}]]
    if {$judged} {
        lappend offset_results [list [format "group %s achieved %.3f against planned %.3f ns" $group $achieved $planned] \
            [expr {abs($error) <= $group_limit + 1e-6}] [format "%.3f ns from plan, limit %.1f" $error $group_limit]]
    }
}
puts "$rule\n"
if {![dict size $schedule]} {
    puts "No scheduled groups besides the SRAMs: every other flop is held as unscheduled"
}
foreach item $offset_results {
    result {*}$item
}

if {$failed} {
    puts "clock_skew $corner: FAIL ($failed)"
    exit 1
}
puts "clock_skew $corner: PASS"
