# Hold-buffer area

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc stop {message} {
    puts "FAIL $message"
    puts "hold_area: FAIL"
    exit 1
}

set database [setting CLOCK_ODB ""]
if {$database eq "" || ![file readable $database]} { stop "database missing: '$database'" }
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::units * $::units)}]
}

# Clock network: every buffer, inverter, delay cell and clock gate from the clock ports
set clock_stage {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|clkinvlp|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|s?dlclkp)_}
set clock_cells {}
set direct 0
foreach clock {clk_dsp clk_afe pclk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { stop "clock port $clock missing or unconnected" }
    set nets [list [$bterm getNet]]
    set first 1
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp $clock_stage [[$inst getMaster] getName]]} {
                if {$first} { incr direct }
                continue
            }
            if {[dict exists $clock_cells [$inst getName]]} continue
            dict set clock_cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
        set first 0
    }
}
if {$direct} { stop "no clock tree: $direct registers hang on the clock ports, so hold has not been repaired yet" }
puts "Clock network: [dict size $clock_cells] buffers, inverters and gates"

# Hold buffers
# repair_timing names every buffer it inserts for hold "hold" plus a number,
# and keeps the name when it later resizes the cell. A delay gate under any
# other name is counted too, because only hold repair places one on a data
# path. Clock delay buffers (clkdlybuf4s) are left out unless named hold,
# since the port buffers and the root padding use them.
set hold_name {(^|[./])hold[0-9]+$}
set hold_master {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_}
set delay_gate {^sky130_fd_sc_hd__(dlygate4sd\d|dlymetal6s\d+s)_}
set logic_area 0.0
set cell_area 0.0
set hold_area 0.0
set by_name 0
set by_master 0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set size [area $master]
    set cell_area [expr {$cell_area + $size}]
    if {[regexp {SPACER|WELLTAP|ENDCAP|ANTENNACELL} [$master getType]]} continue
    set logic_area [expr {$logic_area + $size}]
    set name [$inst getName]
    set master_name [$master getName]
    if {[regexp $hold_name $name] && [regexp $hold_master $master_name]} {
        incr by_name
    } elseif {[regexp $delay_gate $master_name] && ![dict exists $clock_cells $name]} {
        incr by_master
    } else {
        continue
    }
    set hold_area [expr {$hold_area + $size}]
    dict incr masters $master_name
}

# Share of the standard-cell area
set limit 8.0
set share [expr {100.0 * $hold_area / $logic_area}]
puts [format "Standard cells %.0f um2, of which logic %.0f um2 (fill, decap, taps and diodes aside)" $cell_area $logic_area]
puts [format "Hold buffers: %d named hold<N>, %d other delay gates, %.0f um2" $by_name $by_master $hold_area]
dict for {master count} $masters {
    puts [format "  %-36s %6d" $master $count]
}
puts [format "Hold-buffer share %.2f%% of logic area, %.2f%% of all standard cells" $share \
    [expr {100.0 * $hold_area / $cell_area}]]
if {$share < $limit} {
    puts [format "PASS hold buffers %.2f%% of standard-cell area, under %.0f%%" $share $limit]
    puts "hold_area: PASS"
} else {
    puts [format "FAIL hold buffers %.2f%% of standard-cell area, limit %.0f%%" $share $limit]
    puts "hold_area: FAIL"
    exit 1
}
