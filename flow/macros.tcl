# SRAM placement

source $::env(BODKIN_ROOT)/flow/geometry.tcl

# Place each SRAM in its column and row
dict for {path slot} $floorplan::placement {
    lassign $slot column row
    set found [floorplan::sram_of $path]
    if {[llength $found] != 1} {
        error "expected one $floorplan::sram_master under $path, found [llength $found]"
    }
    set x [floorplan::column_x $column]
    set y [floorplan::row_y $row]
    set orientation [floorplan::orientation $row]
    puts "Place [[lindex $found 0] getName] at ($x, $y) $orientation"
    place_macro -macro_name [[lindex $found 0] getName] -location [list $x $y] \
        -orientation $orientation -exact
}

# Check that no SRAM is left to the macro placer
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macro [$inst getName] has no place in the floorplan"
    }
}

# Keep the framer channel clear. The blockage turns soft before repair, so only
# the buffers of the framer bus can be placed there.
foreach row {south north} {
    lassign [floorplan::channel_box 1 $row] llx lly urx ury
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [floorplan::dbu $llx] [floorplan::dbu $lly] [floorplan::dbu $urx] [floorplan::dbu $ury]]
    puts "Framer channel blockage ($llx $lly) ($urx $ury)"
}

# Keep logic out of the channel between columns 2 and 3
foreach row {south north} {
    lassign [floorplan::channel_box 2 $row] llx lly urx ury
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [floorplan::dbu $llx] [floorplan::dbu $lly] [floorplan::dbu $urx] [floorplan::dbu $ury]]
    $blockage setSoft
    puts "Soft channel blockage ($llx $lly) ($urx $ury)"
}
