# Fault: one SRAM clock pin behind a delay chain

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set macro [$block findInst u_delay1.u_sram.u_macro]
set buffer [$block findInst u_delay1_u_sram_u_macro_clk1_clkbuf]
if {$macro eq "NULL" || $buffer eq "NULL"} {
    error "late_sram_pin: no u_delay1.u_sram.u_macro or no u_delay1_u_sram_u_macro_clk1_clkbuf"
}
set pin [$macro findITerm clk1]
set feed [$pin getNet]
if {$feed eq "NULL" || [[$feed getFirstOutput] getInst] ne $buffer} {
    error "late_sram_pin: u_delay1.u_sram.u_macro/clk1 is not driven by [$buffer getName]"
}

# Take the pin and its antenna diode off the buffer's net
set loads {}
foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
    $iterm disconnect
}

# Chain two delay cells from the buffer to the loads. The clock step only
# re-hangs or resizes a clock buffer that drives the pin, so it cannot
# take this delay out.
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set net $feed
set chain {}
foreach index {0 1} {
    set name u_delay1_u_sram_u_macro_clk1_fault_delay$index
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation {*}[$buffer getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm X] connect $net
    lappend chain $cell
}
foreach iterm $loads {
    $iterm connect $net
}
global_connect
puts "late_sram_pin: u_delay1.u_sram.u_macro/clk1 now behind [$buffer getName] and two clkdlybuf4s50_1"

# Unroute the buffer's net, whose wire still runs to the pin. The stage's
# extraction and routing take it with the new nets.
set wire [$feed getWire]
if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
}

# Place the chain on free sites, every other cell locked
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set fillers [[$inst getMaster] getName] 1
    }
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $chain || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach cell $chain {
    lassign [$cell getLocation] x y
    puts [format "late_sram_pin: %s at %.2f %.2f um" [$cell getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Fill again and check
filler_placement [dict keys $fillers]
global_connect
check_placement -verbose

write_db $::env(CASE_OUTPUT)
puts "late_sram_pin: wrote $::env(CASE_OUTPUT)"
