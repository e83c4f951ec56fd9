# Extraction of one corner

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "extract: $name is not set"
    }
    return $::env($name)
}

set odb [required EXTRACT_ODB]
set corner [required EXTRACT_CORNER]
set spef [required EXTRACT_SPEF]
if {![file readable $odb]} {
    error "extract: no database $odb"
}

# Pick the kit's rule file for the corner
set rule_sets {slow max tt nom fast min}
if {![dict exists $rule_sets $corner]} {
    error "extract: unknown corner $corner, expected one of [dict keys $rule_sets]"
}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rule_sets $corner].calibre
if {![file readable $rules]} {
    error "extract: no rule file $rules"
}
puts "extract: $corner corner of $odb with [file tail $rules]"

set started [clock seconds]
read_db $odb

# Set the resistance of each cut, in ohms
# The rule files carry wires only, and the database keeps the platform's cut
# values, which put via3 and via4 nine and sixty times below sign-off's.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}

# Extract and write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $spef]
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
    error "extract: $spef was not written"
}
puts "extract: wrote $spef after [expr {[clock seconds] - $started}] s"
