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
