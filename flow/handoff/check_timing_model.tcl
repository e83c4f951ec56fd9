# Hand-off timing model against the clock tree

source $::env(BODKIN_ROOT)/flow/handoff/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set model $::env(LIB_FILE)
set tolerance 0.002

# Read the model as a top level would
read_liberty $model
set library [get_libs -quiet ${handoff::cell}_${mode}_$corner]
if {$library eq ""} {
    error "[file tail $model] holds no library ${handoff::cell}_${mode}_$corner"
}
foreach clock $handoff::clocks {
    set pin [get_lib_pins -quiet ${handoff::cell}_${mode}_$corner/$handoff::cell/$clock]
    if {$pin eq "" || ![get_property $pin is_clock]} {
        error "[file tail $model] has no clock pin $clock"
    }
}
puts "handoff: [file tail $model] read, cell $handoff::cell with clock pins [join $handoff::clocks {, }]"

# Take the clock tree arcs of one clock pin from the model's text
proc tree_arcs {text clock} {
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} { error "no pin $clock in the model" }
    set depth 0
    set end -1
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        set character [string index $text $index]
        if {$character eq "\{"} {
            incr depth
        } elseif {$character eq "\}" && [incr depth -1] == 0} {
            set end $index
            break
        }
    }
    set body [string range $text $start $end]
    set pattern {timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*}
    append pattern {cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\);\s*\}\s*}
    append pattern {cell_fall\(scalar\) \{\s*values\("([-0-9.eE]+)"\);\s*\}}
    set arcs {}
    foreach {- extreme rise fall} [regexp -all -inline $pattern $body] {
        dict set arcs $extreme [list $rise $fall]
    }
    if {[dict size $arcs] != 2} {
        error "pin $clock of the model lacks a min or max clock tree path with rise and fall values"
    }
    return $arcs
}
set text [handoff::read_text $model]
set modelled {}
foreach clock $handoff::clocks {
    dict set modelled $clock [tree_arcs $text $clock]
}

# Load the same corner, parasitics and constraints as the model
# write_timing_model sets the derates aside while it measures, so they are
# removed here too and both sides count the nominal tree.
handoff::read_corner $corner
read_db $::env(HANDOFF_ODB)
read_spef [handoff::spef $corner]
handoff::read_sdc_undriven $handoff::stem.$mode.sdc
unset_timing_derate

# Measure every sink of each clock
set failures {}
set register_clock {}
set register_pin {}
foreach clock $handoff::clocks {
    set fall_edge [sta::time_sta_ui [[get_clocks $clock] time fall]]
    set sinks [all_registers -clock $clock -clock_pins]
    if {![llength $sinks]} { error "$clock reaches no register" }
    set early_rise {}
    set late_rise {}
    set early_fall {}
    set late_fall {}
    foreach pin $sinks {
        lappend early_rise [get_property $pin arrival_min_rise]
        lappend late_rise [get_property $pin arrival_max_rise]
        lappend early_fall [expr {[get_property $pin arrival_min_fall] - $fall_edge}]
        lappend late_fall [expr {[get_property $pin arrival_max_fall] - $fall_edge}]
        dict set register_clock [get_full_name $pin] $clock
        dict set register_pin [get_full_name $pin] $pin
    }
    set measured [dict create min [list [tcl::mathfunc::min {*}$early_rise] [tcl::mathfunc::min {*}$early_fall]] \
        max [list [tcl::mathfunc::max {*}$late_rise] [tcl::mathfunc::max {*}$late_fall]]]

    # Compare with the model's clock tree paths
    set differences {}
    foreach extreme {min max} {
        foreach edge {rise fall} in_model [dict get $modelled $clock $extreme] in_tree [dict get $measured $extreme] {
            if {abs($in_model - $in_tree) > $tolerance} {
                lappend differences [format "%s %s %.3f in the model, %.3f in the tree" $extreme $edge $in_model $in_tree]
            }
        }
    }
    lassign [dict get $modelled $clock min] model_rise_min model_fall_min
    lassign [dict get $modelled $clock max] model_rise_max model_fall_max
    puts [format "handoff: %-7s model insertion rise %.3f to %.3f ns, fall %.3f to %.3f ns, over %d sinks" \
        $clock $model_rise_min $model_rise_max $model_fall_min $model_fall_max [llength $sinks]]
    if {[llength $differences]} {
        lappend failures "$clock [join $differences {, }]"
    } else {
        puts "handoff: $clock tree agrees with the model within $tolerance ns"
    }
}

# Find the port registers
# Take the registers with a timed path from a data input or to a data output.
# Resets and test ports reach nearly every flop and are left out.
set left_out {clk_dsp clk_afe pclk rst_dsp_n rst_afe_n presetn scan_en test_mode scan_in* scan_out*}
proc data_port {port} {
    foreach pattern $::left_out {
        if {[string match $pattern [get_full_name $port]]} { return 0 }
    }
    return 1
}
set instance_clock_pin {}
dict for {name clock} $register_clock {
    dict set instance_clock_pin [regsub {/[^/]+$} $name {}] $name
}
set port_registers {}
foreach port [all_inputs] {
    if {![data_port $port]} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set instance [regsub {/[^/]+$} [get_full_name $pin] {}]
        if {[dict exists $instance_clock_pin $instance]} {
            dict set port_registers [dict get $instance_clock_pin $instance] 1
        }
    }
}
foreach port [all_outputs] {
    if {![data_port $port]} continue
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[dict exists $register_clock [get_full_name $pin]]} {
            dict set port_registers [get_full_name $pin] 1
        }
    }
}

# Check that the model's insertion covers them
foreach clock $handoff::clocks {
    set latencies {}
    foreach name [dict keys $port_registers] {
        if {[dict get $register_clock $name] ne $clock} continue
        set pin [dict get $register_pin $name]
        lappend latencies [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    if {![llength $latencies]} {
        lappend failures "$clock has no port register"
        continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    lassign [dict get $modelled $clock min] model_low
    lassign [dict get $modelled $clock max] model_high
    puts [format "handoff: %-7s %4d port registers at %.3f to %.3f ns" $clock [llength $latencies] $low $high]
    if {$low < $model_low - $tolerance || $high > $model_high + $tolerance} {
        lappend failures [format "%s port registers at %.3f to %.3f ns lie outside the model's %.3f to %.3f ns" \
            $clock $low $high $model_low $model_high]
    }
}

if {[llength $failures]} {
    error "[file tail $model] disagrees with the clock tree: [join $failures {; }]"
}
puts "handoff: [file tail $model] carries the tree's insertion at $corner"
