# Hand-off abstract, netlists and parasitics

source $::env(BODKIN_ROOT)/flow/handoff/common.tcl
set stem $handoff::stem

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
puts "handoff: database $::env(HANDOFF_ODB)"

# Write the abstract
# Every occupied layer is blocked over the whole block. The top level connects
# to the block only at its pins and to its grid at the met5 straps.
write_abstract_lef -bloat_occupied_layers $stem.lef

set signal_pins 0
set pin_layers {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers [$bterm getName] [lsort [dict keys $layers]]
    } else {
        incr signal_pins
        set pin_layers [dict merge $pin_layers $layers]
    }
}
set supplies [lmap {name layers} $supply_layers {format "%s on %s" $name [join $layers " "]}]
set obstructions ""
regexp {\n  OBS\n(.*?)\n  END\n} [handoff::read_text $stem.lef] -> obstructions
set blocked [lmap {- layer} [regexp -all -inline {LAYER (\w+)} $obstructions] {set layer}]
handoff::written $stem.lef "$signal_pins signal pins on [join [lsort [dict keys $pin_layers]] " "], [join $supplies ", "], blocked on [join $blocked " "]"

# Write the netlists
# Cells without a signal pin (taps, decaps, fill) stay in the LVS netlist only.
set physical {}
set removed 0
set total 0
foreach inst [$block getInsts] {
    incr total
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $physical $name]} {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        dict set physical $name [expr {!$signal}]
    }
    if {[dict get $physical $name]} { incr removed }
}
set physical [dict keys [dict filter $physical value 1]]
write_verilog -remove_cells $physical $stem.v
handoff::written $stem.v "[expr {$total - $removed}] instances, without $removed physical-only cells"
write_verilog -include_pwr_gnd $stem.pwr.v
handoff::written $stem.pwr.v "$total instances, VDD and VSS as top-level ports"

# Extract the parasitics
# The sky130hd OpenRCX rules hold a single process corner, so one SPEF serves
# ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 alike.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { incr routed }
}
puts "handoff: $routed signal nets routed"
file delete -force $stem.spef

# Run OpenRCX in the hand-off folder, where it leaves a .totCap file that is
# removed after the SPEF is written
cd $::env(HANDOFF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $stem.spef
file delete -force $handoff::cell.totCap

# Estimate the parasitics of an unrouted database
# A database from before routing extracts to nothing. Its placement estimate
# stands in, so that the views of an earlier stage can be made for a trial.
if {![file exists $stem.spef] && $routed == 0} {
    puts "handoff: no routed nets, so the SPEF holds placement estimates and is not for sign-off"
    handoff::read_corner tt_025C_1v80
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement -spef_file $stem.spef
}
if {![file exists $stem.spef] || [file size $stem.spef] == 0} {
    error "no SPEF written from $routed routed nets"
}
set channel [open $stem.spef r]
set nets 0
while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} { incr nets }
}
close $channel
handoff::written $stem.spef "$nets nets, one corner for all three"
