# Fault: hold buffers beyond the area limit

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set count $::env(BUFFERS)

# Add unconnected delay gates under the repairer's names
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master "hold[expr {900000 + $index}]"
}
puts "Added $count delay gates named hold900000 and up"
write_db $::env(OUT_ODB)
