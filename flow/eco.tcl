# ECO on the routed database (trial, not run by make)
#
# With the wires that the router misreads taken off, the router gets past
# reading the database, but its first pass over the routed design reports
# 0.54 million violations (0.15 million at 30% with the guides of untouched
# nets cleared) and does not converge, so the round ends in routing every
# signal net again (runs/eco.rst).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(BODKIN_ROOT)/flow/sram_pins.tcl
set block [ord::get_db_block]

# Extract with the platform's rules and time both corners on the result
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

proc nanoseconds {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

proc report_figures {when} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts "ECO $when: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violators"
    puts "ECO $when: setup WNS [nanoseconds [sta::worst_slack_scene $slow max]] ns at slow,\
        hold WNS [nanoseconds [sta::worst_slack_scene $fast min]] ns at fast"
    report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_${when}_checks.rpt
    puts "ECO $when: [check_antennas] nets over the antenna ratio"
}

# Placement state of every instance, to find what the ECO changed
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

# Route the unrouted nets. The router can stop on wires that it reads back
# from a routed database (DRT-1010 on untouched nets, DRT-1231 on pins of
# untouched cells), so on an error every signal wire is taken off and the
# whole design is routed again from its global-route guides.
proc router {} {
    set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
    if {[catch {detailed_route {*}$arguments} message]} {
        puts "ECO: detailed routing stopped ($message), routing every signal net again"
        set nets 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr nets
        }
        puts "ECO: $nets wires taken off"
        detailed_route {*}$arguments
    }
    set violations [detailed_route_num_drvs]
    puts "ECO: router left $violations violations"
    return $violations
}

# Connect the supplies of the route stage's diodes
global_connect

puts "ECO: extracting parasitics"
define_process_corner -ext_model_index 0 X
extract $::env(RESULTS_DIR)/6_1_eco_before.spef
report_figures before

# Open the routed design for changes. The layer adjustments and routing
# layers of the global-route stage are kept in the database.
remove_fillers
global_route -start_incremental

# Estimate from placement and read the extraction over it. The resizer then
# estimates each net that it changes, where it would otherwise see no wire
# at all (EST-0027), and every other net keeps its extracted values. The
# estimate comes after every other change to the database, since a stale one
# stops the first insert_buffer with EST-0104.
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/6_1_eco_before.spef
set state_before [placement_state]
set sizes_before [net_sizes]

# Guard SRAM inputs and buffer scan ports where missing
sram_pins::guard_inputs
source $::env(BODKIN_ROOT)/flow/scan_ports.tcl

# Repair slew and capacitance with margins, then hold with the flow's margin.
# This extraction reads slews about 6% below sign-off's (1.14 against
# 1.21 ns on txf_out_data[52] of release run R5), so the slew margin is 10%.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
repair_design -slew_margin 10 -cap_margin 20 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
puts "ECO: setup WNS [nanoseconds [sta::worst_slack_scene [sta::find_scene slow] max]] ns at slow,\
    hold WNS [nanoseconds [sta::worst_slack_scene [sta::find_scene fast] min]] ns at fast after repair"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_repaired_setup.rpt
report_checks -path_delay max -scenes slow -fields {capacitance slew} >> $::env(REPORTS_DIR)/eco_repaired_setup.rpt

# Legalise only new and resized cells. Every other cell is locked around
# detailed placement, so that its wires stay valid. Tie cells stay free,
# because the placer keeps no padding around a locked cell.
set ties [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $state_before $name] || [lindex [dict get $state_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getName] in $ties} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute every net whose pins changed or moved
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $state_before $name] && [dict get $state_before $name] eq $now} continue
    incr changed_cells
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
set unrouted 0
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "ECO: $changed_cells cells new, resized or moved, $unrouted of [dict size $changed_nets] touched nets unrouted"

# The router misreads a routed wire that has a point with an extension of its
# own: it joins two orthogonal segments into one non-orthogonal wire, and
# stops (DRT-1010). Those nets are routed again with the changed ones. R5's
# routed database has 1,688 of them, and each of the 106 nets named in the
# errors that stopped a trial round on a copy of R5 was among them.
proc unroute_extended_wires {} {
    set decoder [odb::dbWireDecoder]
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set extended 0
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} break
            if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                set extended 1
                break
            }
        }
        if {$extended} {
            odb::dbWire_destroy $wire
            incr nets
        }
    }
    return $nets
}
puts "ECO: [unroute_extended_wires] nets with extended wire ends unrouted"

# Route the changes
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
puts "ECO: detailed routing"
set violations [router]

# Repair antennas with the SRAM margin and route again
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

puts "ECO: extracting parasitics"
extract $::env(RESULTS_DIR)/6_1_eco_after.spef
report_figures after

# The constraints are unchanged
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO: wrote 6_1_fill.odb and 6_1_fill.sdc"
