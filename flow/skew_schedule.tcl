# Scheduled clock offsets

namespace eval skew_schedule {
    # Rows of flow/skew_schedule.csv: group, instance patterns, planned offset at slow (ns), reason
    proc read_table {path} {
        set rows {}
        set channel [open $path]
        while {[gets $channel line] >= 0} {
            if {[string match "#*" $line] || [string match "group,*" $line] || [string trim $line] eq ""} continue
            lassign [split $line ,] group patterns offset
            lappend rows [list $group $patterns $offset]
        }
        close $channel
        return $rows
    }

    proc members {patterns} {
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst findITerm CLK] eq "NULL"} continue
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    lappend found $inst
                    break
                }
            }
        }
        return $found
    }

    proc mean_of {pins clock corner} {
        sta::worst_slack_cmd max
        set total 0.0
        foreach pin $pins {
            set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            set total [expr {$total + [dict get $times $clock $corner] * 1e9}]
        }
        return [expr {$total / [llength $pins]}]
    }

    # Mean of the clock's registers outside every scheduled group
    proc reference {clock corner scheduled} {
        set total 0.0
        set count 0
        foreach pair [clock_report::pin_latencies $clock $corner] {
            set inst [sta::sta_to_db_inst [[lindex $pair 0] instance]]
            if {[dict exists $scheduled [$inst getName]]} continue
            set total [expr {$total + [lindex $pair 1]}]
            incr count
        }
        return [expr {$total / $count}]
    }

    # Delay each group's registers on every leaf net, one cell at a time,
    # until the leaf reaches the planned offset. A clkbuf_8 drives the
    # registers, for the clock pin slew limit, and delay cells go in ahead of
    # it; delay cells that drove the registers themselves gave 380 ps of
    # clock pin slew at the typical corner.
    proc apply {path clock} {
        set rows [read_table $path]
        set scheduled {}
        foreach row $rows {
            foreach inst [members [lindex $row 1]] { dict set scheduled [$inst getName] [lindex $row 0] }
        }
        set base [reference $clock slow $scheduled]
        foreach row $rows {
            lassign $row group pattern offset
            set leaves {}
            foreach inst [members $pattern] {
                dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
            }
            set index 0
            dict for {leaf insts} $leaves {
                set pins {}
                foreach pin [get_pins -of_objects [get_nets $leaf]] {
                    if {[sta::sta_to_db_inst [$pin instance]] in $insts} { lappend pins $pin }
                }
                set net $leaf
                set loads $pins
                lassign [[lindex $insts 0] getLocation] x y
                set units [[ord::get_db_tech] getDbUnitsPerMicron]
                set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
                for {set cells 0} {$cells < 6} {incr cells} {
                    set achieved [expr {[mean_of $pins $clock slow] - $base}]
                    if {$achieved >= $offset - 0.05} break
                    if {$cells == 0} {
                        set cell sky130_fd_sc_hd__clkbuf_8
                    } else {
                        set cell [expr {$offset - $achieved > 0.45 ? "sky130_fd_sc_hd__clkdlybuf4s25_2" : "sky130_fd_sc_hd__clkbuf_2"}]
                    }
                    set name "${group}_skew_${index}_$cells"
                    insert_buffer -net $net -load_pins $loads -buffer_cell $cell -location $location \
                        -buffer_name $name -net_name $name
                    # Later cells go in ahead of the first
                    if {$cells == 0} {
                        set first [[[[[lindex $insts 0] findITerm CLK] getNet] getFirstOutput] getInst]
                    }
                    set net [[[$first findITerm A] getNet] getName]
                    set loads [get_pins "[$first getName]/A"]
                }
                incr index
            }
            puts [format "Schedule: %s, %d registers on %d leaves, planned %+.2f ns" \
                $group [llength [members $pattern]] [dict size $leaves] $offset]
        }
        report $path $clock
    }

    # Achieved against planned offsets at both corners
    proc report {path clock} {
        set rows [read_table $path]
        set scheduled {}
        foreach row $rows {
            foreach inst [members [lindex $row 1]] { dict set scheduled [$inst getName] [lindex $row 0] }
        }
        foreach corner {slow fast} {
            set base [reference $clock $corner $scheduled]
            foreach row $rows {
                lassign $row group pattern offset
                set values {}
                foreach inst [members $pattern] {
                    set net [[$inst findITerm CLK] getNet]
                    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
                        if {[sta::sta_to_db_inst [$pin instance]] eq $inst} {
                            lappend values [expr {[mean_of [list $pin] $clock $corner] - $base}]
                        }
                    }
                }
                lassign [clock_report::spread $values] count mean low high
                puts [format "Schedule %s %s: planned %+.3f, achieved mean %+.3f, min %+.3f, max %+.3f ns over %d registers" \
                    $group $corner $offset $mean $low $high $count]
            }
        }
    }
}
