# Global routing resources

# Take the tree's non-default rules off the clock nets. With them, the
# incremental global route of the antenna repair after detailed routing
# stopped with GRT-0183 (heap underflow during 3D maze routing).
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "Route: non-default rules taken off $ndr_nets nets"

# Reserve more of met1 and met2 for pin access, and little of met3 and met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4

# Keep one site beside every tie cell, which otherwise breaks npc.2 against some neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Repair the worst 5% of endpoints for total slack at this stage. Estimates
# from global routes read about half a nanosecond pessimistic here, and a full
# pass over every endpoint took over half an hour without moving the worst slack.
set ::env(TNS_END_PERCENT) 5

# Buffers at the SRAM pins, outside the halo. The long routes then end on
# standard-cell gates, whose antenna area is exact, and the macros' outputs
# drive short wires only. The repair that follows global routing times them.
source $::env(BODKIN_ROOT)/flow/sram_pins.tcl
sram_pins::guard_inputs
sram_pins::guard_outputs 20.0

# Repeaters on the framer bus
source $::env(BODKIN_ROOT)/flow/bus_repeaters.tcl

global_connect
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
