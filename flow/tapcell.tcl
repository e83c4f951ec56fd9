# Well taps

source $::env(BODKIN_ROOT)/flow/geometry.tcl

# Cut the rows around each SRAM by its halo, then tap every row
cut_rows -halo_width_x $floorplan::halo -halo_width_y $floorplan::halo
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $floorplan::halo -halo_width_y $floorplan::halo
