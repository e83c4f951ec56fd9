# Hand-off abstract and netlists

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
