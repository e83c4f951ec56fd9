# Hand-off timing model of one mode and corner

source $::env(BODKIN_ROOT)/flow/handoff/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(LIB_OUTPUT)

# Load this corner alone with its own parasitics
# A session with several corners would give the fast model the slow delays and
# hide hold misses at the top level.
handoff::read_corner $corner
read_db $::env(HANDOFF_ODB)
read_spef [handoff::spef $corner]
handoff::read_sdc_undriven $handoff::stem.$mode.sdc

# Write the model
write_timing_model -library_name ${handoff::cell}_${mode}_$corner $output

# Count the arcs by kind
set text [handoff::read_text $output]
set kinds {}
foreach {- kind} [regexp -all -inline {timing_type : (\w+)} $text] {
    dict incr kinds $kind
}
set pins [llength [regexp -all -inline {\n\s*pin\s*\(} $text]]
set counts [lmap {kind count} $kinds {format "%d %s" $count $kind}]
handoff::written $output "$pins pins, arcs: [join $counts {, }]"
