# Power sources for sign-off

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Print both ends of every met5 strap as [power] sources
foreach name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
            if {[$wire getDX] < [$die dx] / 2} continue
            set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $units}]
            foreach x [list [expr {[$wire xMin] / double($units) + 1.0}] [expr {[$wire xMax] / double($units) - 1.0}]] {
                lappend points [format {["met5", %.2f, %.2f]} $x $y]
            }
        }
    }
    puts "sources.$name = \[[join $points {, }]\]"
}
