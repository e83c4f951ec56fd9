# Clock gate clones

source $::env(BODKIN_ROOT)/flow/clock_tree.tcl

# Split every clock gate into clones that each drive one compact group of its
# registers
set gates 0
set clones 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {sky130_fd_sc_hd__sdlclkp_*} [[$inst getMaster] getName]]} continue
    incr gates
    incr clones [expr {[clock_tree::gate_subtree $inst] - 1}]
}
puts "Clock: $gates clock gates split into $clones more clones"
global_connect
