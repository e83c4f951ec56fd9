# Scan port buffers

proc scan_port_is_buffer {inst} {
    set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
    return [expr {[llength $cells] && [get_property [lindex $cells 0] is_buffer]}]
}

# Give every scan port a buffer, so that the port meets no logic, and put an
# output's buffer beside the pin, so that the long wire from the chain ends on
# a buffer input rather than on the port. The caller connects the buffers'
# supplies, runs repair_design on those wires and legalises the buffers.
proc buffer_scan_ports {} {
    set cell sky130_fd_sc_hd__buf_4
    set reach 50.0
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set inserted 0
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {![regexp {^(scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode)$} $port]} continue
        set box [$bterm getBBox]
        set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set port_y [expr {([$box yMin] + [$box yMax]) / 2}]

        # Keep an input that meets only buffers, and an output driven by a
        # buffer within reach of the pin. Diodes do not count.
        set cells {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
            lappend cells [$iterm getInst]
        }
        set buffered [expr {[llength $cells] > 0}]
        foreach inst $cells {
            if {![scan_port_is_buffer $inst]} { set buffered 0 }
        }
        if {$buffered && [$bterm getIoType] eq "INPUT"} continue
        if {$buffered && [llength $cells] == 1} {
            lassign [[lindex $cells 0] getLocation] x y
            if {(abs($x - $port_x) + abs($y - $port_y)) / double($units) <= $reach} continue
        }

        # Place the new buffer at the pin, pulled into the core
        set x [expr {min(max($port_x, [$core xMin]), [$core xMax] - 10 * $units) / double($units)}]
        set y [expr {min(max($port_y, [$core yMin]), [$core yMax] - 10 * $units) / double($units)}]
        set name "[regsub -all {\[(\d+)\]} $port {_\1}]_port_buffer"
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net

        # Take the numbers off that insert_buffer appends to both names
        foreach iterm [[$bterm getNet] getITerms] {
            set buffer [$iterm getInst]
            if {![string match ${name}* [$buffer getName]]} continue
            foreach other [$buffer getITerms] {
                set net [$other getNet]
                if {$net ne "NULL" && $net ne [$bterm getNet] && [$net getSigType] eq "SIGNAL"} {
                    $net rename ${name}_net
                }
            }
            $buffer rename $name
        }
        puts "Scan: $port buffered by $name"
        incr inserted
    }
    puts "Scan: $inserted port buffers inserted"
}

buffer_scan_ports
