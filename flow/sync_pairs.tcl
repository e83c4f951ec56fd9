# Synchronizer stages after global placement

# Place each synchronizer's second stage beside its first. The placer pulls the
# two apart toward their own logic, and a long wire between them cuts the
# settling time, so any buffer that placement put in between is taken out.
proc sync_second_stage {first buffers_name} {
    upvar $buffers_name buffers
    set net [[$first findITerm Q] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set next $iterm }
        }
        if {$next eq "" || [llength [$net getITerms]] != 2} { return "" }
        set inst [$next getInst]
        if {[[$next getMTerm] getName] eq "D"} { return $inst }
        if {![string match {*__buf_*} [[$inst getMaster] getName]]} { return "" }
        lappend buffers [$inst getName]
        set net [[$inst findITerm X] getNet]
    }
}

set block [ord::get_db_block]
set pairs {}
set buffers {}
foreach inst [$block getInsts] {
    # Skip the tie cells that take their name from a first stage
    if {![string match {*.stage1$*} [$inst getName]] || [$inst findITerm Q] eq "NULL"} continue
    set second [sync_second_stage $inst buffers]
    if {$second eq ""} { error "sync: [$inst getName] drives no second stage alone" }
    lappend pairs $inst $second
}
if {[llength $buffers]} {
    remove_buffers {*}$buffers
}
foreach {first second} $pairs {
    lassign [$first getLocation] x y
    $second setLocation $x [expr {$y + [[$first getMaster] getHeight]}]
}
puts "Sync: [expr {[llength $pairs] / 2}] second stages placed beside their first, [llength $buffers] buffers removed"

source $::env(BODKIN_ROOT)/flow/connect_supplies.tcl
