# Floorplan geometry

namespace eval floorplan {
    # Fixed widths. The centre band and the east column take the rest.
    variable sram_master sky130_sram_1kbyte_1rw1r_32x256_8
    variable sram_width 479.78
    variable sram_height 397.5
    variable west_column 240.0
    variable channel 80.0
    variable outer_band 80.0
    variable halo 10.0

    # Column and row of each SRAM, by instance path, west to east
    variable placement {
        u_delay0 {1 south} u_delay2 {1 north}
        u_delay1 {2 south} u_delay3 {2 north}
        u_lms_h  {3 south} u_lms_v  {3 north}
    }

    # The routing grid favours an SRAM whose top edge lies 0.8 um above a
    # multiple of 6.9 um, counted from the die origin.
    variable top_pitch 6.9
    variable top_offset 0.8

    proc microns {value} {
        return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    }

    proc dbu {value} {
        return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    }

    # Core box in microns: llx lly urx ury
    proc core {} {
        set box [[ord::get_db_block] getCoreArea]
        return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }

    proc site_width {} {
        set row [lindex [[ord::get_db_block] getRows] 0]
        return [microns [[$row getSite] getWidth]]
    }

    # West edge of an SRAM column, on the site grid
    proc column_x {column} {
        variable west_column
        variable sram_width
        variable channel
        lassign [core] llx
        set x [expr {$llx + $west_column + ($column - 1) * ($sram_width + $channel)}]
        set site [site_width]
        return [expr {round($x / $site) * $site}]
    }

    # South edge of an SRAM row, with the top edge on the routable offset
    # Snap away from the core edge, so that neither outer band is narrower than
    # outer_band. Rounding the north row up once left a 77 um band, and global
    # routing overflowed along the north SRAMs' pin edge.
    proc row_y {row} {
        variable sram_height
        variable outer_band
        variable top_pitch
        variable top_offset
        lassign [core] llx lly urx ury
        if {$row eq "south"} {
            set top [expr {$lly + $outer_band + $sram_height}]
            set top [expr {ceil(($top - $top_offset) / $top_pitch) * $top_pitch + $top_offset}]
        } else {
            set top [expr {$ury - $outer_band}]
            set top [expr {floor(($top - $top_offset) / $top_pitch) * $top_pitch + $top_offset}]
        }
        return [expr {$top - $sram_height}]
    }

    proc orientation {row} {
        return [expr {$row eq "south" ? "R0" : "MX"}]
    }

    # SRAM instances of one wrapper path, found by master and name
    proc sram_of {path} {
        variable sram_master
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $sram_master} continue
            if {[string match "${path}\[./\]*" [$inst getName]]} { lappend found $inst }
        }
        return $found
    }

    # Channel between two SRAM columns, alongside one row: llx lly urx ury
    proc channel_box {west_column_index row} {
        variable sram_width
        variable sram_height
        variable halo
        set llx [expr {[column_x $west_column_index] + $sram_width}]
        set urx [column_x [expr {$west_column_index + 1}]]
        set lly [row_y $row]
        return [list $llx [expr {$lly - $halo}] $urx [expr {$lly + $sram_height + $halo}]]
    }

    # Centre band between the two SRAM rows: lly ury
    proc centre_band {} {
        variable sram_height
        return [list [expr {[row_y south] + $sram_height}] [row_y north]]
    }
}
