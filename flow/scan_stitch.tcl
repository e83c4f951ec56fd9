# Scan chains by location

namespace eval scan {
    variable block [ord::get_db_block]
    variable clocks {clk_dsp clk_afe pclk}
    variable chains_per_clock {clk_dsp 6 clk_afe 1 pclk 1}
    variable band 40.0

    proc microns {value} {
        return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    }

    proc centre {inst} {
        set box [$inst getBBox]
        return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }

    proc is_scan_flop {inst} {
        set master [$inst getMaster]
        return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
    }

    # Follow a clock from its port through buffers and clock gates to its flops
    proc flops_of_clock {port} {
        variable block
        set net [[$block findBTerm $port] getNet]
        set queue [list $net]
        set seen [dict create [$net getName] 1]
        set flops {}
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[is_scan_flop $inst]} {
                    if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
                    continue
                }
                if {[regexp {__(clk)?inv} [[$inst getMaster] getName]]} {
                    error "clock $port is inverted at [$inst getName]"
                }
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal]} continue
                    set next [$output getNet]
                    if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            }
        }
        return $flops
    }

    # Order flops in bands of rows, alternating direction in each band
    proc serpentine {flops upward} {
        variable band
        set keyed {}
        foreach inst $flops {
            lassign [centre $inst] x y
            set row [expr {int(floor($y / $band))}]
            set key [expr {$row % 2 == ($upward ? 0 : 1) ? $x : -$x}]
            lappend keyed [list [expr {$upward ? $row : -$row}] $key $inst]
        }
        set ordered {}
        set sorted [lsort -real -index 1 $keyed]
        foreach item [lsort -integer -index 0 $sorted] { lappend ordered [lindex $item 2] }
        return $ordered
    }

    # Split flops into strips of equal count, west to east; each chain runs
    # north through the west half of its strip and back south through the east
    # half, so both ends lie near the scan ports on the south edge.
    proc chains_of {flops count} {
        set keyed {}
        foreach inst $flops { lappend keyed [list [lindex [centre $inst] 0] $inst] }
        set keyed [lsort -real -index 0 $keyed]
        set total [llength $keyed]
        set chains {}
        for {set chain 0} {$chain < $count} {incr chain} {
            set first [expr {$chain * $total / $count}]
            set last [expr {($chain + 1) * $total / $count - 1}]
            set strip [lrange $keyed $first $last]
            set middle [expr {[llength $strip] / 2}]
            set west {}
            set east {}
            foreach item [lrange $strip 0 [expr {$middle - 1}]] { lappend west [lindex $item 1] }
            foreach item [lrange $strip $middle end] { lappend east [lindex $item 1] }
            lappend chains [concat [serpentine $west 1] [serpentine $east 0]]
        }
        return $chains
    }

    # The flop whose D a flop's Q drives directly, or NULL
    proc next_stage {inst} {
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} { return NULL }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop [$iterm getInst]]} {
                return [$iterm getInst]
            }
        }
        return NULL
    }

    proc q_net {inst} {
        variable block
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
            $q connect $net
        }
        return $net
    }

    proc port_net {name} {
        variable block
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "no port $name" }
        return [$bterm getNet]
    }
}

# Collect the flops of each clock
set scan_flops {}
foreach clock $scan::clocks {
    set found [scan::flops_of_clock $clock]
    puts "Scan: $clock reaches [llength $found] flops"
    dict set scan_flops $clock $found
}
set total 0
foreach inst [$scan::block getInsts] {
    if {[scan::is_scan_flop $inst]} { incr total }
}
set reached [tcl::mathop::+ {*}[lmap clock $scan::clocks {llength [dict get $scan_flops $clock]}]]
if {$reached != $total} {
    error "scan: $total scan flops, but the clock ports reach $reached"
}

# Order each clock's flops into its chains
set chains {}
set chain_clock {}
dict for {clock count} $scan::chains_per_clock {
    foreach chain [scan::chains_of [dict get $scan_flops $clock] $count] {
        lappend chains $chain
        lappend chain_clock $clock
    }
}

# Keep each synchronizer's second stage right behind its first, so that the
# first stage feeds only its own second stage and never ends a chain
set first_stages 0
foreach inst [concat {*}$chains] {
    if {![string match {*.stage1$*} [$inst getName]]} continue
    set second [scan::next_stage $inst]
    if {$second eq "NULL"} {
        error "scan: synchronizer stage [$inst getName] drives no second stage"
    }
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]
        set position [lsearch -exact $chain $second]
        if {$position >= 0} { lset chains $index [lreplace $chain $position $position] }
    }
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]
        set position [lsearch -exact $chain $inst]
        if {$position >= 0} { lset chains $index [linsert $chain [expr {$position + 1}] $second] }
    }
    incr first_stages
}
puts "Scan: $first_stages synchronizer first stages followed by their second stage"

# Connect scan enable, scan inputs and each flop's predecessor
set enable [scan::port_net scan_en]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "# Generated by flow/scan_stitch.tcl: chain, position from scan_in, clock, flop"
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set clock [lindex $chain_clock $index]
    set previous [scan::port_net "scan_in\[$index\]"]
    set position 0
    foreach inst $chain {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [scan::q_net $inst]
        puts $chain_file "$index\t$position\t$clock\t[$inst getName]"
        incr position
    }

    # Drive scan_out from the last flop through a buffer, removing its tie
    set last [lindex $chain end]
    if {[string match {*.stage1$*} [$last getName]]} {
        error "scan: chain $index ends on synchronizer stage [$last getName]"
    }
    set out_net [scan::port_net "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
    }
    set buffer [odb::dbInst_create $scan::block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$index"]
    set location [$last getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    puts [format "Scan: chain %d on %s, %d flops, from %s to %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [$last getName]]
}
close $chain_file

# Check every clock gate's test enable
set gates 0
foreach inst [$scan::block getInsts] {
    if {[[$inst getMaster] getName] ni {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}} continue
    if {[[$inst findITerm SCE] getNet] eq "NULL"} { error "clock gate [$inst getName] has no test enable" }
    incr gates
}
puts "Scan: $gates clock gates with a connected test enable"
