# Bodkin-XPIC scan shift mode

# Clocks
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]
create_clock -name clk_afe -period 40.0 [get_ports clk_afe]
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
# Hold the shift condition. test_mode keeps every clock gate open and every
# reset_sync bypassed, and scan_en selects the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set clock_ports [get_ports {clk_dsp clk_afe pclk}]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# Every port is timed at a quarter period from the mean clock arrival
source /opt/signoff/sdc.tcl

proc quarter_period {clock} {
    return [expr {0.25 * [get_property [get_clocks $clock] period]}]
}

# clk_afe: sample bus
set afe [at_mean_arrival clk_afe]
set_input_delay {*}$afe -max [quarter_period clk_afe] [get_ports {afe_data[*]}]
set_input_delay {*}$afe -min 0.0 [get_ports {afe_data[*]}]

# clk_dsp: stream output and framer bus
set dsp [at_mean_arrival clk_dsp]
set dsp_inputs [get_ports {m_axis_tready txf_in_data[*] txf_in_valid}]
set dsp_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid txf_out_data[*] txf_out_valid}]
set_input_delay {*}$dsp -max [quarter_period clk_dsp] $dsp_inputs
set_input_delay {*}$dsp -min 0.0 $dsp_inputs
set_output_delay {*}$dsp -max [quarter_period clk_dsp] $dsp_outputs
set_output_delay {*}$dsp -min 0.0 $dsp_outputs

# pclk: APB
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max [quarter_period pclk] $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max [quarter_period pclk] $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan ports: chains 0 to 5 on clk_dsp, 6 on clk_afe, 7 on pclk
set chain_clocks {clk_dsp clk_dsp clk_dsp clk_dsp clk_dsp clk_dsp clk_afe pclk}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -max [quarter_period $clock] [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max [quarter_period $clock] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Transition limit
# The SRAM Liberty limits the address and mask pins to 0.04 ns, which no cell
# meets at the slow corner. The run-time views drop that limit, and this
# design-wide limit, tighter than the cells' own 1.5 ns, holds those pins instead.
set_max_transition 1.0 [current_design]

# Clock domain crossings
# The functional crossings stay in place while shifting, and chains never cross
# clocks. clk_afe and pclk never meet.
foreach {from to} {clk_afe clk_dsp clk_dsp clk_afe pclk clk_dsp clk_dsp pclk} {
    # Bound the crossing by one clk_dsp period
    set_max_delay 13.333 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # An asynchronous capture has no hold relation to the launch clock
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Asynchronous resets
# The raw resets keep the functional bound to every flop they reach.
set resets [get_ports {rst_dsp_n rst_afe_n presetn}]
set_max_delay 13.333 -ignore_clock_latency -from $resets
# A raw reset has no clock, so it has no hold relation
set_false_path -hold -from $resets
