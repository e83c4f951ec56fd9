# Bodkin-XPIC functional mode

# Clocks
create_clock -name clk_dsp -period 13.333 [get_ports clk_dsp]
# clk_afe runs at 150 MHz / TAPS, 66.667 ns at the default TAPS of 10
create_clock -name clk_afe -period 66.667 [get_ports clk_afe]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.4 [get_clocks clk_dsp]
set_clock_uncertainty -setup 1.6 [get_clocks clk_afe]
set_clock_uncertainty -setup 0.8 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
# Derate every cell and net by 5% early and late. The SRAM views are scaled
# from a typical-only Liberty, so the macro takes 10%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Test controls
# Hold scan and test at their functional values. The flow's own constraints
# set test_controls_free to leave both free, so that shift paths get repaired.
if {![info exists ::test_controls_free] || !$::test_controls_free} {
    # scan_en is low in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # test_mode is low in functional operation, so clock gates and resets are not bypassed
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set clock_ports [get_ports {clk_dsp clk_afe pclk}]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# clk_afe: sample bus, timed against the clk_afe edge at its pin
set_input_delay -clock clk_afe -max 36.0 [get_ports {afe_data[*]}]
set_input_delay -clock clk_afe -min 3.0 [get_ports {afe_data[*]}]

# clk_dsp: stream output
set dsp [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp -max 5.3 [get_ports m_axis_tready]
set_input_delay {*}$dsp -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$dsp -max 5.3 [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$dsp -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid}]

# clk_dsp: framer bus, north to south
set_input_delay {*}$dsp -max 6.7 [get_ports {txf_in_data[*] txf_in_valid}]
set_input_delay {*}$dsp -min 0.0 [get_ports {txf_in_data[*] txf_in_valid}]
set_output_delay {*}$dsp -max 6.0 [get_ports {txf_out_data[*] txf_out_valid}]
set_output_delay {*}$dsp -min 0.0 [get_ports {txf_out_data[*] txf_out_valid}]

# pclk: APB
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 16.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 16.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan ports: chains 0 to 5 on clk_dsp, 6 on clk_afe, 7 on pclk, at a quarter period
set chain_clocks {clk_dsp clk_dsp clk_dsp clk_dsp clk_dsp clk_dsp clk_afe pclk}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# scan_en and test_mode: timed against clk_dsp. Their paths into the clk_afe
# and pclk domains fall under the crossing bounds below.
set reference [at_mean_arrival clk_dsp]
set budget [expr {0.25 * [get_property [get_clocks clk_dsp] period]}]
set_input_delay {*}$reference -max $budget [get_ports {scan_en test_mode}]
set_input_delay {*}$reference -min 0.0 [get_ports {scan_en test_mode}]

# Transition limit
# The SRAM Liberty limits the address and mask pins to 0.04 ns, which no cell
# meets at the slow corner. The run-time views drop that limit, and this
# design-wide limit, tighter than the cells' own 1.5 ns, holds those pins instead.
set_max_transition 1.0 [current_design]

# Clock domain crossings
# The three clocks are asynchronous. Samples cross from clk_afe into clk_dsp
# through FIFOs whose Gray pointers cross both ways, and APB control and status
# cross between pclk and clk_dsp by four-phase handshakes and two-flop synchronizers.
# clk_afe and pclk never meet. Each crossing is bounded by one clk_dsp period,
# independent of the trees, and has no hold relation.
foreach {from to} {clk_afe clk_dsp clk_dsp clk_afe pclk clk_dsp clk_dsp pclk} {
    # Bound the crossing by one clk_dsp period
    set_max_delay 13.333 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # An asynchronous capture has no hold relation to the launch clock
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Asynchronous resets
# Each reset is asserted asynchronously and released through a reset
# synchronizer, whose own flops time the release. The raw port keeps a bound of
# one clk_dsp period to every flop it reaches, and no hold relation.
set resets [get_ports {rst_dsp_n rst_afe_n presetn}]
set_max_delay 13.333 -ignore_clock_latency -from $resets
# A raw reset has no clock, so it has no hold relation
set_false_path -hold -from $resets
