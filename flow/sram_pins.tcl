# SRAM input pins

source $::env(BODKIN_ROOT)/flow/geometry.tcl

namespace eval sram_pins {
    variable buffer_cell sky130_fd_sc_hd__buf_2
    variable output_cell sky130_fd_sc_hd__buf_4
    variable tie_cell sky130_fd_sc_hd__conb_1
    variable diode_cell sky130_fd_sc_hd__diode_2
    # The SRAM LEF's antenna gate area is an estimate, so its inputs are
    # repaired as if the gate were this much smaller than written.
    variable margin 1.3

    proc macros {} {
        return [lmap inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set inst
        }]
    }

    # Signal inputs of a macro that are connected
    proc inputs {inst} {
        return [lmap iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
            set iterm
        }]
    }

    # A tie cell is placed against the pin that it drives, so its net is
    # already short
    proc tied {iterm} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        variable tie_cell
        return [expr {[[[$driver getInst] getMaster] getName] eq $tie_cell}]
    }

    # Lower-left corner for a cell of the given size just outside the halo,
    # facing the pin, in microns
    proc outside_halo {iterm width height} {
        set macro [[$iterm getInst] getBBox]
        set pin [$iterm getBBox]
        set x [floorplan::microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        set y [floorplan::microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        set llx [floorplan::microns [$macro xMin]]
        set lly [floorplan::microns [$macro yMin]]
        set urx [floorplan::microns [$macro xMax]]
        set ury [floorplan::microns [$macro yMax]]
        set halo $floorplan::halo
        set distances [list bottom [expr {$y - $lly}] top [expr {$ury - $y}] \
            left [expr {$x - $llx}] right [expr {$urx - $x}]]
        switch [lindex [lsort -real -stride 2 -index 1 $distances] 0] {
            bottom { return [list [expr {$x - $width / 2}] [expr {$lly - $halo - $height}]] }
            top    { return [list [expr {$x - $width / 2}] [expr {$ury + $halo}]] }
            left   { return [list [expr {$llx - $halo - $width}] [expr {$y - $height / 2}]] }
            right  { return [list [expr {$urx + $halo}] [expr {$y - $height / 2}]] }
        }
    }

    # Put a buffer outside the halo in front of every data, address and
    # control input, so that the long route ends on a standard-cell gate with
    # a known antenna area and only a short wire reaches the macro. Clock pins
    # get a diode there instead, because a buffer would delay the SRAM against
    # its capture registers. The caller connects the supplies of the new cells
    # and legalises them.
    proc guard_inputs {} {
        variable buffer_cell
        variable diode_cell
        set block [ord::get_db_block]
        set buffer_master [[ord::get_db] findMaster $buffer_cell]
        set diode_master [[ord::get_db] findMaster $diode_cell]
        set buffers 0
        set diodes 0
        set kept 0
        foreach inst [macros] {
            foreach iterm [inputs $inst] {
                set pin_name [regsub -all {\[(\d+)\]} [[$iterm getMTerm] getName] {_\1}]
                set name "[string map {. _} [$inst getName]]_${pin_name}_sram_guard"
                if {[$block findInst $name] ne "NULL" || [tied $iterm]} {
                    incr kept
                    continue
                }
                if {[$iterm isClocked]} {
                    set location [outside_halo $iterm \
                        [floorplan::microns [$diode_master getWidth]] [floorplan::microns [$diode_master getHeight]]]
                    set diode [odb::dbInst_create $block $diode_master $name]
                    $diode setLocation {*}[lmap value $location {floorplan::dbu $value}]
                    $diode setPlacementStatus PLACED
                    [$diode findITerm DIODE] connect [$iterm getNet]
                    incr diodes
                } else {
                    set location [outside_halo $iterm \
                        [floorplan::microns [$buffer_master getWidth]] [floorplan::microns [$buffer_master getHeight]]]
                    insert_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
                        -buffer_cell $buffer_cell -location $location -buffer_name $name -net_name ${name}_net
                    # Take the numbers off that insert_buffer appends to both names
                    set net [$iterm getNet]
                    [[$net getFirstOutput] getInst] rename $name
                    $net rename ${name}_net
                    incr buffers
                }
            }
        }
        puts "SRAM inputs: $buffers buffers and $diodes diodes outside the halo, $kept tied or already guarded"
    }

    # Put a buffer outside the halo behind every macro output whose farthest
    # load lies more than the given distance from the pin, in microns. An
    # output of the macro may drive 27.56 fF, and in the release run R4 the
    # global routes of four such nets already read 30 to 70 fF. The caller
    # connects the supplies and legalises.
    proc guard_outputs {distance} {
        variable output_cell
        set master [[ord::get_db] findMaster $output_cell]
        set width [floorplan::microns [$master getWidth]]
        set height [floorplan::microns [$master getHeight]]
        set buffers 0
        set near 0
        foreach inst [macros] {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
                set pin [$iterm getBBox]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                set far 0.0
                foreach load [[$iterm getNet] getITerms] {
                    if {$load eq $iterm} continue
                    set box [$load getBBox]
                    set far [expr {max($far, [floorplan::microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]])}]
                }
                if {$far <= $distance} {
                    incr near
                    continue
                }
                set pin_name [regsub -all {\[(\d+)\]} [[$iterm getMTerm] getName] {_\1}]
                set name "[string map {. _} [$inst getName]]_${pin_name}_sram_guard"
                insert_buffer -net [[$iterm getNet] getName] -buffer_cell $output_cell \
                    -location [outside_halo $iterm $width $height] -buffer_name $name -net_name ${name}_net
                incr buffers
            }
        }
        puts "SRAM outputs: $buffers buffers outside the halo, $near with every load within $distance um"
    }

    # Gate areas of the macros' inputs as the LEF gives them
    proc gate_areas {} {
        set areas [dict create]
        foreach inst [macros] {
            set master [$inst getMaster]
            if {[dict exists $areas [$master getName]]} continue
            set pins [dict create]
            foreach lef $::env(ADDITIONAL_LEFS) {
                set channel [open $lef r]
                set inside 0
                foreach line [split [read $channel] "\n"] {
                    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} { set inside [expr {$macro eq [$master getName]}] }
                    if {!$inside} continue
                    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
                    if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} { dict set pins $pin $area }
                }
                close $channel
            }
            if {![dict size $pins]} { error "no ANTENNAGATEAREA for [$master getName] in ADDITIONAL_LEFS" }
            dict set areas [$master getName] $pins
        }
        return $areas
    }

    proc set_gate_areas {areas factor} {
        dict for {master_name pins} $areas {
            set master [[ord::get_db] findMaster $master_name]
            dict for {pin area} $pins {
                set model [[$master findMTerm $pin] createDefaultAntennaModel]
                $model addGateAreaEntry [expr {$area * $factor}]
            }
        }
    }

    # Repair antennas with the margin at the macro inputs only; every other
    # gate has the exact area from its cell LEF
    proc repair_with_margin {iterations} {
        variable margin
        set areas [gate_areas]
        set_gate_areas $areas [expr {1.0 / $margin}]
        catch {repair_antennas -iterations $iterations} result options
        set_gate_areas $areas 1.0
        return -options $options $result
    }
}
