# Fault: one pass-through flop clocked late

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $::env(IN_ODB)

# Find the flop behind txf_out_data[0]
set clock_pin [get_fanin -to [get_ports {txf_out_data[0]}] -startpoints_only -flat]
if {[llength $clock_pin] != 1} { error "expected one register behind txf_out_data\[0\], found [llength $clock_pin]" }
set flop [sta::sta_to_db_inst [$clock_pin instance]]

# Move its clock pin behind two delay buffers beside it
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set location [lmap value [$flop getLocation] {expr {double($value) / $units}}]
foreach index {0 1} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins $clock_pin -location $location \
        -buffer_name fault_clock_delay_$index -net_name fault_clock_delay_net_$index
}
global_connect
puts "[get_full_name $clock_pin] now behind fault_clock_delay_0 and fault_clock_delay_1"
write_db $::env(OUT_ODB)
