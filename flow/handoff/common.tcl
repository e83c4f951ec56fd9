# Hand-off procedures

namespace eval handoff {
    variable cell bodkin_xpic
    variable sram sky130_sram_1kbyte_1rw1r_32x256_8
    variable stem $::env(HANDOFF)/bodkin_xpic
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
    puts [format "handoff: %-34s %9s  %s" [file tail $path] $size $detail]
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
