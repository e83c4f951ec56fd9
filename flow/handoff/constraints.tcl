# Hand-off constraints of one mode

source $::env(BODKIN_ROOT)/flow/handoff/common.tcl
set mode $::env(MODE)
set output $::env(SDC_OUTPUT)

# Load every hand-off corner, so that each port budget refers to the register
# nearest the mean clock arrival at all three
define_corners {*}$handoff::corners
foreach corner $handoff::corners {
    handoff::read_corner $corner $corner
}
read_db $::env(HANDOFF_ODB)
foreach corner $handoff::corners {
    read_spef -corner $corner [handoff::spef $corner]
}

# Read the mode with the tree built
# The mode's port budgets count from the mean clock arrival of this layout.
# write_sdc resolves them to a delay and a reference register, so the file
# needs neither the arrival procedures nor this database.
set ::clock_tree_built 1
read_sdc $::env(BODKIN_ROOT)/constraints/$mode.sdc

# Write the constraints
write_sdc -no_timestamp $output
set text [handoff::portable_sdc [handoff::read_text $output]]
set title [expr {$mode eq "func" ? "functional" : "scan shift"}]
set header "# Bodkin-XPIC $title mode, hand-off constraints\n"
append header "# Written by flow/handoff/constraints.tcl from constraints/$mode.sdc and [file tail $::env(HANDOFF_ODB)]\n"
handoff::write_text $output $header$text\n

# Summarize the budgets
set clocks [llength [regexp -all -inline -line {^create_clock } $text]]
set delays [llength [regexp -all -inline -line {^set_(?:input|output)_delay } $text]]
set references {}
set pattern {\-clock \[get_clocks \{(\w+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]}
foreach {- clock pin} [regexp -all -inline -line $pattern $text] {
    dict set references $pin $clock
}
handoff::written $output "$clocks clocks, $delays port delays against [dict size $references] reference registers"
dict for {pin clock} $references {
    puts "handoff:   $clock refers to $pin"
}
