# Clock insertion and slack reports

namespace eval clock_report {
    proc microns {value} {
        return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    }

    proc core_centre {} {
        set box [[ord::get_db_block] getCoreArea]
        return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }

    proc pin_location {bterm} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }

    # Registers that capture one SRAM read port (dout0 or dout1), behind buffers if any
    proc sram_captures {inst port} {
        set found {}
        foreach iterm [$inst getITerms] {
            if {![string match "dout${port}*" [[$iterm getMTerm] getName]]} continue
            set nets [list [$iterm getNet]]
            while {[llength $nets]} {
                set net [lindex $nets 0]
                set nets [lrange $nets 1 end]
                if {$net eq "NULL"} continue
                foreach load [$net getITerms] {
                    if {[$load isOutputSignal]} continue
                    set cell [$load getInst]
                    if {[$cell getMaster] eq [$inst getMaster]} continue
                    if {[[$cell getMaster] findMTerm SCD] ne "NULL"} {
                        lappend found $cell
                    } elseif {[regexp {__(clk)?buf_} [[$cell getMaster] getName]]} {
                        lappend nets [[$cell findITerm X] getNet]
                    }
                }
            }
        }
        return [lsort -unique $found]
    }

    # {pin ns} pairs of a clock's register clock pins at one corner, midway between early and late
    proc pin_latencies {clock corner} {
        set all [::clock_arrival::latencies [::clock_arrival::macros]]
        set found {}
        if {![dict exists $all $clock]} { return $found }
        dict for {pin corners} [dict get $all $clock] {
            if {[dict exists $corners $corner]} {
                lappend found [list $pin [expr {[dict get $corners $corner] * 1e9}]]
            }
        }
        return $found
    }

    # {pin_name ns} of the same
    proc latencies {clock corner} {
        set found {}
        foreach pair [pin_latencies $clock $corner] {
            dict set found [get_full_name [lindex $pair 0]] [lindex $pair 1]
        }
        return $found
    }

    proc mean_latency {clock corner} {
        set values [dict values [latencies $clock $corner]]
        if {![llength $values]} { error "clock $clock reaches no register" }
        return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }

    # Latency in ns of one pin's rising clock edge at a corner
    proc pin_latency {name clock corner} {
        sta::worst_slack_cmd max
        set pin [get_pins $name]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        return [expr {[dict get $times $clock $corner] * 1e9}]
    }

    proc spread {values} {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }

    # Registers with a timed path from a data input or to a data output
    proc port_registers {} {
        set inputs [get_ports -quiet {afe_data[*] m_axis_tready txf_in_* apb_p*}]
        set outputs [get_ports -quiet {m_axis_tdata[*] m_axis_tvalid txf_out_* apb_prdata[*] apb_pready apb_pslverr}]
        set names {}
        foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            dict set names [get_full_name [[get_property $path endpoint] instance]] 1
        }
        foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            set start [get_property $path startpoint]
            if {[$start instance] ne "NULL"} { dict set names [get_full_name [$start instance]] 1 }
        }
        return $names
    }

    # Print insertion and spread by clock and corner, port registers and SRAM groups
    proc insertion {} {
        set ports [port_registers]
        foreach corner {slow fast} {
            foreach clock {clk_dsp clk_afe pclk} {
                set all {}
                set port {}
                dict for {name ns} [latencies $clock $corner] {
                    lappend all $ns
                    if {[dict exists $ports [regsub {/[^/]+$} $name {}]]} {
                        lappend port $ns
                    }
                }
                lassign [spread $all] count mean low high
                puts [format "Insertion %s %s: %d flops, mean %.3f, min %.3f (%+.3f), max %.3f (%+.3f) ns" \
                    $clock $corner $count $mean $low [expr {$low - $mean}] $high [expr {$high - $mean}]]
                if {[llength $port]} {
                    lassign [spread $port] count port_mean low high
                    puts [format "Insertion %s %s port registers: %d, mean %.3f, min %.3f, max %.3f ns" \
                        $clock $corner $count $port_mean $low $high]
                }
            }
            sram_groups $corner
        }
    }

    proc sram_groups {corner} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set wrapper [regsub {[./]u_macro$} [$inst getName] {}]
            set values {}
            foreach pin {clk0 clk1} {
                lappend values [pin_latency "[$inst getName]/$pin" clk_dsp $corner]
            }
            set macro $values
            foreach port {0 1} {
                foreach capture [sram_captures $inst $port] {
                    lappend values [pin_latency "[$capture getName]/CLK" clk_dsp $corner]
                }
            }
            lassign [spread $values] count mean low high
            puts [format "SRAM group %s %s: clk0 %.3f clk1 %.3f, %d pins from %.3f to %.3f ns, spread %.3f" \
                $wrapper $corner {*}$macro $count $low $high [expr {$high - $low}]]
        }
    }

    proc slack {} {
        foreach clock {clk_dsp clk_afe pclk} {
            report_checks -path_delay max -corner slow -group_path_count 1 -path_group $clock -format end
            report_checks -path_delay min -corner fast -group_path_count 1 -path_group $clock -format end
        }
        report_worst_slack -max
        report_tns -max
        report_worst_slack -min
        report_tns -min
    }
}
