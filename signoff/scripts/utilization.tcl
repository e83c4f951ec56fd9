# Core utilization

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set database [setting UTILIZATION_ODB ""]
if {$database eq "" || ![file readable $database]} {
    puts "FAIL database missing: '$database'"
    puts "utilization: FAIL"
    exit 1
}
set target [setting UTILIZATION_TARGET ""]
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum the cells and macros over the core
# Filler cells are left out, as report_design_area leaves them out, so that a
# routed database with its gaps filled reads as placed.
set cells 0.0
set macros 0.0
set fill 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set fill [expr {$fill + $area}]
    } else {
        set cells [expr {$cells + $area}]
    }
}
if {$fill > 0} {
    puts [format "Filler cells %.0f um2, not counted" $fill]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
puts [format "Standard cells %.0f um2, macros %.0f um2, core %.0f um2" $cells $macros $core_area]
puts [format "Utilization %.2f%%" $utilization]

# Compare with the tool's own report, which rounds to a whole percent
with_output_to_variable report { report_design_area }
if {![regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $report -> tool_area tool_percent]} {
    puts "FAIL report_design_area gave no figure: [string range $report end-300 end]"
    puts "utilization: FAIL"
    exit 1
}
puts "report_design_area: Design area $tool_area um^2 $tool_percent% utilization"
set failed 0
set agrees [expr {abs($tool_area - ($cells + $macros)) <= 1.0 && abs($tool_percent - $utilization) < 0.5 + 1e-6}]
if {$agrees} {
    puts "PASS count agrees with report_design_area"
} else {
    puts [format "FAIL count %.0f um2 %.2f%% disagrees with report_design_area" [expr {$cells + $macros}] $utilization]
    incr failed
}

# Starting target, as the tool rounds it
if {$target ne ""} {
    set ok [expr {abs($utilization - $target) < 0.5}]
    puts [format "%s utilization %.2f%% against the starting target of %s%%" [expr {$ok ? "PASS" : "FAIL"}] \
        $utilization $target]
    if {!$ok} { incr failed }
}

if {$failed} {
    puts "utilization: FAIL"
    exit 1
}
puts "utilization: PASS"
