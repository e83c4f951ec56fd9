# Framer channel before repair

source $::env(BODKIN_ROOT)/flow/geometry.tcl

# Soften the framer channel blockages, so that repair can buffer the framer bus there
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
    set box [$blockage getBBox]
    foreach row {south north} {
        lassign [floorplan::channel_box 1 $row] llx lly urx ury
        if {[$box xMin] == [floorplan::dbu $llx] && [$box yMin] == [floorplan::dbu $lly]} {
            $blockage setSoft
            puts "Framer channel blockage on the $row row is now soft"
        }
    }
}

# Drive each output pin from a buffer beside it. Placed where the logic pulls
# it, the port buffer of the framer bus stood 840 um from its pin, and the pin
# saw the far end of that wire (0.995 ns at ss against the 1.0 ns limit). The
# long wire now ends on this buffer's input, where repair buffers it. The
# scan outputs are left out, because their last flops stand beside the pins
# and the chains are stitched later.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [floorplan::core] core_llx core_lly core_urx core_ury
set pin_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $units, $core_llx + 1.0), $core_urx - 6.0)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $units, $core_lly + 1.0), $core_ury - 3.0)}]
    set name "[string trimright [regsub -all {[][]} [$bterm getName] _] _]_pin"
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell sky130_fd_sc_hd__buf_8 \
        -location [list $x $y] -buffer_name $name -net_name "${name}_net"

    # Name the buffer without the number that insert_buffer appends. It is left
    # open to repair: marked dont_touch, it stopped the repair after global
    # routing with RSZ-3006 on its input net (release run R9).
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    $buffer rename $name
    [[$buffer findITerm A] getNet] rename "${name}_net"
    incr pin_buffers
}
puts "Output pins driven from a buffer beside the pin: $pin_buffers"
