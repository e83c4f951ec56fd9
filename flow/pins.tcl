# Pins by edge and interface

source $::env(BODKIN_ROOT)/flow/geometry.tcl

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

lassign [floorplan::core] core_llx core_lly core_urx core_ury
lassign [floorplan::centre_band] centre_lly centre_ury
set centre [expr {round($centre_lly)}]-[expr {round($centre_ury)}]

# West: sample bus and its clock at the centre band's height, so that the
# capture registers and FIFOs sit in the west column between both SRAM rows
set_io_pin_constraint -region left:$centre -pin_names [port_names {clk_afe rst_afe_n afe_data[*]}]

# East: clk_dsp enters at the middle of the centre band, where its trunk starts
set middle [expr {($centre_lly + $centre_ury) / 2}]
set_io_pin_constraint -region right:[expr {round($middle - 10)}]-[expr {round($middle + 10)}] -pin_names clk_dsp
set_io_pin_constraint -region right:$centre -pin_names rst_dsp_n

# East: stream output and APB
set_io_pin_constraint -region right:* \
    -pin_names [port_names {m_axis_* pclk presetn apb_*}]

# North and south: framer bus, over the framer channel
lassign [floorplan::channel_box 1 north] channel_llx - channel_urx
set framer [expr {round($channel_llx - 40)}]-[expr {round($channel_urx + 40)}]
set_io_pin_constraint -region top:$framer -pin_names [port_names {txf_in_*}]
set_io_pin_constraint -region bottom:$framer -pin_names [port_names {txf_out_*}]

# South: scan and test, west of the framer bus
set_io_pin_constraint -region bottom:[expr {round($core_llx)}]-[expr {round($channel_llx - 60)}] \
    -pin_names [port_names {scan_en test_mode scan_in[*] scan_out[*]}]
