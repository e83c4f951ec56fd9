# Scan flops

proc count_flops {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}

# Swap every flop for its scan twin before the grid is built. The chains are
# stitched later, so the scan inputs and enables stay unconnected until then.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

set flops [count_flops {^sky130_fd_sc_hd__(s|se|e)?df}]
set scan_flops [count_flops {^sky130_fd_sc_hd__se?df}]
puts "Scan flops: $scan_flops of $flops flops"
