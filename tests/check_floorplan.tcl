# Floorplan and scan targets

set passed 0
set failed 0

proc result {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc microns {value} {
    return [expr {double($value) / $::units}]
}

proc box_area {box} {
    return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# SRAM of a wrapper path
proc sram {block path} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8" &&
            [string match "${path}\[./\]*" [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

# Floorplan: utilization as report_design_area counts it, and the outline
puts "Reading $env(FLOORPLAN_ODB)"
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $env(FLOORPLAN_ODB)
set units [[$floorplan getTech] getDbUnitsPerMicron]
set block [[$floorplan getChip] getBlock]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set used [expr {$used + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
set utilization [expr {100.0 * $used / [box_area $core]}]
result [format "utilization %.2f%% at the floorplan" $utilization] [expr {abs($utilization - 46.0) <= 1.0}] \
    "target 46% +-1"
set aspect [expr {double([$core dx]) / [$core dy]}]
result [format "core aspect %.4f" $aspect] [expr {abs($aspect - 4.0 / 3.0) < 0.005}] "target 4:3"
set die [$block getDieArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
result [format "die aspect %.4f" $die_aspect] [expr {abs($die_aspect - 4.0 / 3.0) < 0.01}] "target 4:3"

# Placed design
puts "Reading $env(PLACED_ODB)"
read_db $env(PLACED_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# SRAM columns, rows and orientations
set columns {{u_delay0 u_delay2} {u_delay1 u_delay3} {u_lms_h u_lms_v}}
set west_edges {}
foreach column $columns {
    lassign $column south north
    set south_inst [sram $block $south]
    set north_inst [sram $block $north]
    if {$south_inst eq "" || $north_inst eq ""} {
        result "SRAMs of $south and $north found" 0 "missing"
        continue
    }
    set south_box [$south_inst getBBox]
    set north_box [$north_inst getBBox]
    result "$south faces north (R0)" [expr {[$south_inst getOrient] eq "R0"}] [$south_inst getOrient]
    result "$north faces south (MX)" [expr {[$north_inst getOrient] eq "MX"}] [$north_inst getOrient]
    result "$south and $north share a column" [expr {[$south_box xMin] == [$north_box xMin]}] \
        "[microns [$south_box xMin]] against [microns [$north_box xMin]]"
    set band [microns [expr {[$north_box yMin] - [$south_box yMax]}]]
    result [format "%s below %s, centre band %.1f um" $south $north $band] [expr {$band >= 600}] "too narrow"
    lappend west_edges [list [$south_box xMin] [$south_box xMax]]
}
foreach {west east} {0 1 1 2} {
    set channel [microns [expr {[lindex $west_edges $east 0] - [lindex $west_edges $west 1]}]]
    result [format "channel %d-%d %.1f um" [expr {$west + 1}] [expr {$east + 1}] $channel] \
        [expr {$channel >= 75 && $channel <= 85}] "target 80 um"
}

# Keep-outs: no row within the SRAM halos, blockages over both channels
set halo [expr {round(10.0 * $units)}]
set intruders 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
            [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
            incr intruders
        }
    }
}
result "no row within 10 um of an SRAM" [expr {$intruders == 0}] "$intruders rows"
set hard 0
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} continue
    if {[$blockage isSoft]} { incr soft } else { incr hard }
}
result "placement blockages over the channels" [expr {$hard + $soft >= 4}] "$hard hard, $soft soft"

# Pin sides
set sides {
    left   {clk_afe rst_afe_n afe_data*}
    right  {clk_dsp rst_dsp_n pclk presetn m_axis_* apb_*}
    top    {txf_in_*}
    bottom {txf_out_* scan_* test_mode}
}
set die [$block getDieArea]
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set side $edge }
        }
    }
    set box [$bterm getBBox]
    set found [expr {[$box xMin] <= [$die xMin] ? "left" :
                     [$box xMax] >= [$die xMax] ? "right" :
                     [$box yMax] >= [$die yMax] ? "top" :
                     [$box yMin] <= [$die yMin] ? "bottom" : "inside"}]
    incr pins
    if {$found ne $side} { lappend misplaced "$name on $found, not $side" }
}
result "$pins pins on their edges" [expr {$pins > 0 && [llength $misplaced] == 0}] \
    [join [lrange $misplaced 0 4] "; "]

# Routing layers: the flow's settings, and every pin within them
set config [open $env(BODKIN_ROOT)/flow/config.mk r]
set settings [read $config]
close $config
regexp -line {^export MIN_ROUTING_LAYER = (\S+)} $settings -> bottom_layer
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $settings -> top_layer
result "signal layers met1 to met4 in the flow" \
    [expr {[info exists bottom_layer] && [info exists top_layer] && $bottom_layer eq "met1" && $top_layer eq "met4"}] \
    "[expr {[info exists bottom_layer] ? $bottom_layer : {unset}}] to [expr {[info exists top_layer] ? $top_layer : {unset}}]"
set top_level [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
        }
    }
}
result "signal pins on met4 or below" [expr {[llength $high] == 0}] [lrange $high 0 4]

# Scan: every flop is a scan flop
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(s|se|e)?df} $master]} { incr flops }
    if {[regexp {^sky130_fd_sc_hd__se?df} $master]} { incr scan_flops }
}
result "$scan_flops scan flops of $flops flops" [expr {$flops > 0 && $scan_flops == $flops}] \
    "[expr {$flops - $scan_flops}] without scan"

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
