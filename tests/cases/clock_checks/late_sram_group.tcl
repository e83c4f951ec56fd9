# Fault: one SRAM group clocked late as a whole

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $::env(IN_ODB)
source $::env(BODKIN_ROOT)/flow/clock_report.tcl

# Collect u_delay1's clock pins and its capture registers' clock pins
set macro [[ord::get_db_block] findInst u_delay1.u_sram.u_macro]
set pins [list [get_pins u_delay1.u_sram.u_macro/clk0] [get_pins u_delay1.u_sram.u_macro/clk1]]
foreach port {0 1} {
    foreach capture [clock_report::sram_captures $macro $port] {
        lappend pins [get_pins [$capture getName]/CLK]
    }
}

# Put each pin behind two delay buffers beside its cell
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
foreach pin $pins {
    set cell [sta::sta_to_db_inst [$pin instance]]
    set location [lmap value [$cell getLocation] {expr {double($value) / $units}}]
    foreach stage {0 1} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins $pin -location $location \
            -buffer_name fault_sram_delay_${index}_$stage -net_name fault_sram_delay_net_${index}_$stage
    }
    incr index
}
global_connect
puts "u_delay1's group: $index clock pins now behind two delay buffers each"
write_db $::env(OUT_ODB)
