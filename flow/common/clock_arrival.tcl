set level $::env(FLOW_LEVEL)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
source [file join [file dirname [info script]] .. $level setup.tcl]
set handoff $::env(HANDOFF_DIR)/$level

read_libraries $corner
read_db $flow_build/$level/handoff/final.odb
read_spef $handoff/${level}_$corner.spef

# The constraints count each port budget from the register nearest the clock's mean arrival, as sign-off
# does once the tree is built. Each clock's register and its early and late arrival there go to a file, from
# which the hand-off constraints take their port delays.
set ::clock_tree_built 1
read_sdc $constraint_dir/${level}_$mode.sdc
set out [open $flow_build/$level/handoff/${mode}_$corner.arrival w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
        error "$clock has no register to count its port budgets from"
    }
    set pin [lindex $words 3]
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    puts $out "$clock [get_full_name $pin] $early $late"
}
close $out
