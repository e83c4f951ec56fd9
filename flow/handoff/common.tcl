# Hand-off procedures

namespace eval handoff {
    variable cell bodkin_xpic
    variable sram sky130_sram_1kbyte_1rw1r_32x256_8
    variable stem $::env(HANDOFF)/bodkin_xpic
    variable corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
    variable clocks {clk_dsp clk_afe pclk}
}

# Read the standard cells and the SRAM of one corner
proc handoff::read_corner {corner {scene ""}} {
    variable sram
    set files [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
        $::env(VIEWS)/${sram}_$corner.lib]
    foreach file $files {
        if {$scene eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $scene $file
        }
    }
}

proc handoff::spef {corner} {
    variable stem
    return ${stem}_$corner.spef
}

# Read hand-off constraints without their driving cells
# write_timing_model keeps the driving cell of a port and counts its delay into
# every arc from that port. On a clock port it adds to the insertion delay, and
# on a data input it lowers the hold requirement that the top level must meet.
# OpenSTA can't remove a driving cell, so set_driving_cell is skipped while the
# file is read, and every arc starts at the block's own pin.
proc handoff::read_sdc_undriven {sdc} {
    rename ::set_driving_cell ::handoff::set_driving_cell
    proc ::set_driving_cell {args} {
        incr ::handoff::undriven [llength [get_ports [lindex $args end]]]
    }
    set ::handoff::undriven 0
    set status [catch {read_sdc $sdc} message]
    rename ::set_driving_cell {}
    rename ::handoff::set_driving_cell ::set_driving_cell
    if {$status} { error $message }
    puts "handoff: $::handoff::undriven input ports read without their driving cell"
}

# Print one line per written view: file, size and a few words on its content
proc handoff::written {path detail} {
    set bytes [file size $path]
    if {$bytes >= 1048576} {
        set size [format "%.1f MB" [expr {$bytes / 1048576.0}]]
    } elseif {$bytes >= 1024} {
        set size [format "%.1f kB" [expr {$bytes / 1024.0}]]
    } else {
        set size "$bytes B"
    }
    puts [format "handoff: %-40s %9s  %s" [file tail $path] $size $detail]
}

proc handoff::read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc handoff::write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# write_sdc names a lib cell with its library, which carries the corner in its
# name. Replace the library by a wildcard so that the file reads at any corner,
# and drop the lines that then repeat.
proc handoff::portable_sdc {text} {
    set text [regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/"]
    set kept {}
    set seen {}
    foreach line [split $text "\n"] {
        if {[string match "set_timing_derate *" $line]} {
            if {[dict exists $seen $line]} continue
            dict set seen $line 1
        }
        lappend kept $line
    }
    return [join $kept "\n"]
}
