# SRAM run-time views

set macro sky130_sram_1kbyte_1rw1r_32x256_8
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out [lindex $argv 0]
if {$out eq ""} { error "usage: tclsh scripts/sram_views.tcl OUT_DIR" }
file mkdir $out

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# Scale every number inside the quoted rows of one values(...) line
proc scale_row {line factor} {
    set result ""
    set rest $line
    while {[regexp -indices {"([^"]*)"} $rest whole inner]} {
        append result [string range $rest 0 [lindex $whole 0]]
        set numbers {}
        foreach number [split [string range $rest {*}$inner] ","] {
            lappend numbers [format %.6g [expr {[string trim $number] * $factor}]]
        }
        append result [join $numbers ", "] "\""
        set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
    }
    return $result$rest
}

# Scale delay, transition and constraint tables; drop the pin max_transition
proc scale_liberty {text factor suffix} {
    set scaled_groups {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}
    set lines {}
    set inside 0
    set dropped 0
    set scaled 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*library\s*\(} $line]} {
            set line "library (${::macro}_$suffix) \{"
        }
        if {[regexp {^\s*max_transition\s*:} $line]} {
            incr dropped
            continue
        }
        if {[regexp {^\s*(\w+)\s*\(} $line -> group] && $group in $scaled_groups} {
            set inside 1
        }
        if {$inside && [string match {*"*} $line] && ![regexp {index_\d} $line]} {
            set line [scale_row $line $factor]
            incr scaled
        }
        if {$inside && [string match "*\}*" $line]} {
            set inside 0
        }
        lappend lines $line
    }
    if {$dropped == 0 || $scaled == 0} {
        error "no max_transition or no timing table found: the kit's Liberty has changed"
    }
    puts "  $scaled table rows scaled by $factor, $dropped max_transition lines dropped"
    return [join $lines "\n"]
}

# Write one Liberty per corner
set typical [read_text $kit/lib/${macro}_TT_1p8V_25C.lib]
foreach {corner factor} {ss_100C_1v60 1.3 tt_025C_1v80 1.0 ff_n40C_1v95 0.8} {
    puts "Liberty $corner"
    write_text $out/${macro}_$corner.lib [scale_liberty $typical $factor $corner]
}

# Add a gate area to every input pin of the LEF
puts "LEF with antenna gate area"
set lines {}
set pins 0
foreach line [split [read_text $kit/lef/$macro.lef] "\n"] {
    lappend lines $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend lines "      ANTENNAGATEAREA 0.06 ;"
        incr pins
    }
}
if {$pins == 0} { error "no input pin found in $macro.lef" }
write_text $out/$macro.lef [join $lines "\n"]
puts "  $pins input pins"
