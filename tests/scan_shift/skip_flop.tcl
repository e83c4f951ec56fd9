# Chain with one flop skipped

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Find the flop to skip and its successor in the chain list
set chain $::env(SKIP_CHAIN)
set position $::env(SKIP_POSITION)
set skipped ""
set successor ""
set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
    if {[string match {#*} $line]} continue
    lassign [split $line "\t"] number index clock name
    if {$number != $chain} continue
    if {$index == $position} { set skipped [$block findInst $name] }
    if {$index == $position + 1} { set successor [$block findInst $name] }
}
close $file
if {$skipped eq "" || $successor eq "" || $skipped eq "NULL" || $successor eq "NULL"} {
    error "no flops at positions $position and [expr {$position + 1}] of chain $chain"
}

# Move the successor's SCD onto the skipped flop's scan input net
set net [[$skipped findITerm SCD] getNet]
set pin [$successor findITerm SCD]
$pin disconnect
$pin connect $net
puts "skip_flop: chain $chain, [$successor getName] SCD now on [$net getName], skipping [$skipped getName]"

write_db $::env(SCAN_BAD)
