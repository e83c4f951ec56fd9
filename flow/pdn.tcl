# Power grid

source $::env(BODKIN_ROOT)/flow/geometry.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid: met1 rails, met4 straps, met5 straps over everything
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 55.2 -offset 27.6
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 27.2 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: the met5 straps cross each macro and drop onto its met4 ring. The
# halo keeps the core's met4 straps off the macro and its pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $floorplan::sram_master \
    -halo [lrepeat 4 $floorplan::halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
