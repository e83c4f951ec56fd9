# ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set input [env_or ECO_INPUT 5_route.odb]
set output [env_or ECO_OUTPUT 6_1_fill.odb]
load_design $input 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set started [clock seconds]
file delete $::env(RESULTS_DIR)/6_1_eco_retry
puts "ECO: $input to $output"

proc nanoseconds {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

proc report_figures {when} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts "ECO $when: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violators"
    puts "ECO $when: setup WNS [nanoseconds [sta::worst_slack_scene $slow max]] ns at slow,\
        hold WNS [nanoseconds [sta::worst_slack_scene $fast min]] ns at fast"
}

# Read each corner's own extraction. The extraction runs in a session of its
# own, because it orders every wire into trees and the router misreads an
# ordered path that turns into a point with its own extension: it joins the
# two segments into one (DRT-1010).
set spef_slow $::env(ECO_SPEF_SLOW)
set spef_fast $::env(ECO_SPEF_FAST)
foreach spef [list $spef_slow $spef_fast] {
    if {![file readable $spef]} { error "ECO: no parasitics $spef" }
}
proc read_parasitics {} {
    global spef_slow spef_fast
    read_spef -corner slow $spef_slow
    read_spef -corner fast $spef_fast
}
read_parasitics
report_figures before

# Set the repair margins. With none set, only violations are repaired.
set slew_margin [env_or ECO_SLEW_MARGIN 0]
set cap_margin [env_or ECO_CAP_MARGIN 0]
set hold_margin [env_or ECO_HOLD_MARGIN 0]
set hold_before [sta::worst_slack_scene [sta::find_scene fast] min]

# Placement state of every instance, to find what the repair changed
proc placement_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_sizes {} {
    set sizes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set sizes [$net getName] [llength [$net getITerms]]
    }
    return $sizes
}

# Open the routed design for changes. The placement estimate lets the
# resizer see the nets that it changes (EST-0027 otherwise), and the
# parasitics read over it keep every other net as extracted.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_parasitics
set fillers_removed [placement_state]
set sizes_before [net_sizes]

# Bring the clock sinks to their sets at the leaves. The flow's constraints
# are read again for the clock arrival procedures that they load, which the
# written 5_route.sdc lacks.
set ::clock_tree_built 1
source $::env(BODKIN_SDC)
set_propagated_clock [all_clocks]
source $::env(BODKIN_ROOT)/flow/clock_report.tcl
source $::env(BODKIN_ROOT)/flow/skew_schedule.tcl
source $::env(BODKIN_ROOT)/flow/clock_eco.tcl
set clock_misses [clock_eco::run $::env(BODKIN_ROOT)/flow/skew_schedule.csv $spef_slow $spef_fast]
if {[llength $clock_misses]} {
    error "ECO: the clock ECO leaves [join $clock_misses {; }]"
}

# Estimate again before the repair, which stops with EST-0104 on cells
# swapped and added outside it, then read the extraction back over the
# nets that the clock edits left alone
if {[llength $clock_eco::edits]} {
    estimate_parasitics -placement
    clock_eco::restore
}

# Keep the hold slack that the stage started from where the clock edits
# moved it. This session leaves the test controls free, so its worst hold
# slack can lie below the sign-off modes' figures, which are taken instead.
set hold_reference [expr {$hold_before * 1e9}]
set figures [glob -nocomplain [env_or ECO_FIGURES_BEFORE /nonexistent]/*.txt]
if {[llength $figures]} {
    set hold_reference 1e6
    foreach file $figures {
        set stream [open $file]
        if {![regexp {hold_wns=(\S+)} [read $stream] line value] || ![string is double -strict $value]} {
            error "ECO: no hold WNS in $file"
        }
        close $stream
        set hold_reference [expr {min($hold_reference, $value)}]
    }
}
if {[llength $clock_eco::edits] && $hold_reference > $hold_margin} {
    set hold_margin [format %.4f [expr {$hold_reference + 0.0006}]]
    puts "ECO: hold margin $hold_margin ns after [llength $clock_eco::edits] clock edits"
}

# Repair slew, capacitance and hold
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Bring setup back above the sign-off modes' worst slack before the stage.
# Rerouted nets change their neighbours' coupling, and in trial E13 that took
# func setup at ss from 0.325 to 0.317 ns on a path that no edit touched. The
# repair sees the functional constraints with the test controls held, so it
# works on sign-off's paths only, and it aims 15 ps above the reference, or
# at ECO_SETUP_MARGIN when the route missed setup. The session's estimate of
# the nets that a repair touches read up to 0.15 ns better than their
# extraction in run R15, hence the default.
set setup_reference ""
foreach file [glob -nocomplain [env_or ECO_FIGURES_BEFORE /nonexistent]/*.ss_100C_1v60.txt] {
    set stream [open $file]
    if {![regexp {setup_wns=(\S+)} [read $stream] line value] || ![string is double -strict $value]} {
        error "ECO: no setup WNS in $file"
    }
    close $stream
    set setup_reference [expr {$setup_reference eq "" ? $value : min($setup_reference, $value)}]
}
if {$setup_reference ne ""} {
    set ::test_controls_free 0
    source $::env(BODKIN_ROOT)/constraints/func.sdc
    set_propagated_clock [all_clocks]
    set setup_now [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
    set setup_floor [env_or ECO_SETUP_MARGIN 0.15]
    puts [format "ECO: func setup WNS %.4f ns at slow against %.4f before the stage" $setup_now $setup_reference]
    if {$setup_now < max($setup_reference + 0.005, $setup_floor)} {
        set setup_target [expr {max($setup_reference + 0.015, $setup_floor)}]
        repair_timing -setup -setup_margin [format %.4f $setup_target] -verbose
    }
}
report_figures repaired

# Find the cells that the repair added, resized or moved
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $fillers_removed $name] || [dict get $fillers_removed $name] ne $now} {
        lappend changed_cells $name
    }
}
set removed_cells 0
dict for {name state} $fillers_removed {
    if {[$block findInst $name] eq "NULL"} { incr removed_cells }
}

# Pass the database through when there is nothing to repair
if {[llength $changed_cells] == 0 && $removed_cells == 0} {
    puts "ECO: nothing to repair, $input passes unchanged"
    file copy -force $::env(RESULTS_DIR)/$input $::env(RESULTS_DIR)/$output
    exit
}
puts "ECO: [llength $changed_cells] cells new or resized, $removed_cells removed"

# Legalise only new and resized cells. Every other cell is locked around
# detailed placement, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $changed_cells || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $fillers_removed $name] && [dict get $fillers_removed $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $sizes_before $name] || [dict get $sizes_before $name] != [llength [$net getITerms]]} {
        dict set changed_nets $name $net
    }
}
proc unroute {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    odb::dbWire_destroy $wire
    return 1
}
set unrouted 0
dict for {name net} $changed_nets {
    incr unrouted [unroute $net]
}
puts "ECO: [dict size $changed_nets] nets touched, $unrouted of them still with wires"

# Take the wires off kept nets that the router would stop on. In its first
# pass the router keeps every routed net, and a pin of such a net that the
# net's wire touches inside one tile of the pass needs an access point in
# that tile, or the router stops (DRT-1231). That happens where a tile edge
# leaves a sliver of the pin, narrower than half a track, that holds the
# contact. Only the preferred access points are known here, so the test is
# wider than the router's own. Nets that still stop the router are listed
# in 6_1_eco_unroute.txt, and the next run takes them off as well.
proc pin_rects {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] inst_x inst_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            }
            lappend rects [$layer getName] [expr {$inst_x + $x0}] [expr {$inst_y + $y0}] \
                [expr {$inst_x + $x1}] [expr {$inst_y + $y1}]
        }
    }
    return $rects
}

proc wire_contacts {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set contacts {}
    set layer NULL
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
            set layer [$decoder getLayer]
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            lappend contacts [$layer getName] $x $y
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lappend contacts [[$via getBottomLayer] getName] $x $y [[$via getTopLayer] getName] $x $y
        }
    }
    return $contacts
}

proc clipped_pin_nets {} {
    set block [ord::get_db_block]
    set gcells [[$block getGCellGrid] getGridX]
    set tile [expr {7 * ([lindex $gcells 1] - [lindex $gcells 0])}]
    set half_pitch [dict create]
    foreach grid [$block getTrackGrids] {
        dict set half_pitch [[$grid getTechLayer] getName] \
            [expr {[lindex [$grid getGridPatternX 0] 2] / 2}] [expr {[lindex [$grid getGridPatternY 0] 2] / 2}]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set contacts [wire_contacts [$net getWire]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] ne "CORE"} continue
            set box [$iterm getBBox]
            if {[$box xMin] / $tile == [$box xMax] / $tile && [$box yMin] / $tile == [$box yMax] / $tile} continue
            lassign [$inst getLocation] inst_x inst_y
            set access_tiles {}
            foreach point [$iterm getPrefAccessPoints] {
                lassign [$point getPoint] x y
                lappend access_tiles [expr {($inst_x + $x) / $tile}],[expr {($inst_y + $y) / $tile}]
            }
            set rects [pin_rects $iterm]
            set clipped 0
            foreach {contact_layer x y} $contacts {
                if {"[expr {$x / $tile}],[expr {$y / $tile}]" in $access_tiles} continue
                set tile_x0 [expr {$x / $tile * $tile}]
                set tile_y0 [expr {$y / $tile * $tile}]
                foreach {layer x0 y0 x1 y1} $rects {
                    if {$layer ne $contact_layer || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
                    lassign [dict get $half_pitch $layer] half_x half_y
                    set part_x [expr {min($x1, $tile_x0 + $tile) - max($x0, $tile_x0)}]
                    set part_y [expr {min($y1, $tile_y0 + $tile) - max($y0, $tile_y0)}]
                    set across_x [expr {[$box xMin] < $tile_x0 || [$box xMax] > $tile_x0 + $tile}]
                    set across_y [expr {[$box yMin] < $tile_y0 || [$box yMax] > $tile_y0 + $tile}]
                    if {($across_x && $part_x < $half_x) || ($across_y && $part_y < $half_y)} {
                        set clipped 1
                    }
                }
            }
            if {$clipped} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Unroute the listed and the clipped nets
set unroute_list $::env(RESULTS_DIR)/6_1_eco_unroute.txt
set listed 0
if {[file exists $unroute_list]} {
    set stream [open $unroute_list]
    foreach name [split [string trim [read $stream]] \n] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { incr listed [unroute $net] }
    }
    close $stream
}
set clipped 0
foreach net [clipped_pin_nets] {
    incr clipped [unroute $net]
}
puts "ECO: $clipped kept nets with a clipped pin and $listed listed nets unrouted"

# Count the nets left to route
set to_route 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr to_route }
}
puts "ECO: $to_route nets to route"

# Route the touched nets. In its first three passes the router skips every
# net that still has its wires.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Route in one call. After a stop the router keeps stale shapes and
# markers in this session, so a second call does not converge. The nets of
# pins that it stops on are listed for the next run instead.
set route_log $::env(LOG_DIR)/6_1_eco_route.log
proc route_once {} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
proc router {} {
    global block route_log unroute_list
    if {![catch {tee -file $route_log route_once} message]} {
        return [drt::detailed_route_num_drvs]
    }
    set stream [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {[llength $pins] == 0} {
        error "ECO: detailed routing stopped: $message"
    }
    set stream [open $unroute_list a]
    foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "ECO: no pin $pin in the database"
        }
        puts $stream [[$iterm getNet] getName]
    }
    close $stream
    close [open $::env(RESULTS_DIR)/6_1_eco_retry w]
    error "ECO: DRT-1231 on [expr {[llength $pins] / 2}] pins, their nets are listed in 6_1_eco_unroute.txt for the next run"
}
set routing_started [clock seconds]
set violations [router]
puts "ECO: router left $violations violations after [expr {[clock seconds] - $routing_started}] s"

# Repair antennas with the SRAM margin and route again
source $::env(BODKIN_ROOT)/flow/sram_pins.tcl
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    puts "ECO: antenna round $round, $antennas nets over the ratio"
    if {$antennas == 0} break
    if {![sram_pins::repair_with_margin 1]} break
    set violations [router]
}
if {$violations > 0} {
    error "ECO: detailed routing left $violations violations (reports/eco_route_drc.rpt)"
}
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}

# Fill and connect supplies. Filler cells may abut a tie cell, since only
# logic beside it breaks npc.2, so the tie cells' padding is taken off first.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the result
write_db $::env(RESULTS_DIR)/$output
puts "ECO: wrote $output after [expr {[clock seconds] - $started}] s"
