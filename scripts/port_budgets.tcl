set scope $::env(BUDGET_SCOPE)
set mode $::env(BUDGET_MODE)
set out $::env(BUDGET_OUT)
source [file join [file dirname [info script]] analysis_design.tcl]

# The flat block as flat timing reads it, the top on the slice's view as the model writer reads it, or the top's
# timing view alone in a shell of the top's ports, each with the hand-off constraints of the mode.
if {$scope eq "flat"} {
    read_flat_design slow $mode $::env(BUDGET_SDC)
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
} elseif {$scope eq "session"} {
    # What the model writer reads when it writes the top's slow view: the top's netlist and parasitics with
    # the slice's slow view, timed here under the mode's constraints as any top-level session would.
    set ::block_liberty(slow) $::env(BUDGET_SLICE_LIBERTY)
    read_libraries slow
    read_verilog $level_netlist(kindersley_tlb)
    link_design kindersley_tlb
    read_sdc $::env(BUDGET_SDC)
    set_propagated_clock [all_clocks]
    read_spef $level_spef(kindersley_tlb,slow)
} elseif {$scope eq "view"} {
    read_libraries slow
    read_liberty $::env(BUDGET_LIBERTY)
    read_verilog $::env(BUDGET_SHELL)
    link_design kindersley_tlb_shell
    # The view's checks carry the block's derates and its clock-to-output delays none, so the constraints'
    # derate applies to those delays as to any cell.
    read_sdc $::env(BUDGET_SDC)
} else {
    error "unknown scope $scope"
}

# PORT GROUPS
# The constraints' own groups; shift mode has one group of inputs and times every output.
if {$mode eq "shift"} {
    set groups [list shift_inputs $shift_inputs outputs [all_outputs]]
} else {
    set groups {}
    foreach name {lookup_inputs lookup_outputs walker_inputs walker_outputs register_inputs register_outputs} {
        lappend groups $name [set $name]
    }
}

set figures {}
foreach {name ports} $groups {
    set direction [expr {[string match *inputs $name] ? "-from" : "-to"}]
    foreach {side key} {max setup min hold} {
        set ends [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            error "no $key path $direction $name"
        }
        set end [lindex $ends 0]
        lappend figures ${name}_${key}_ps [format %.2f [get_property $end slack]]
        lappend figures ${name}_${key}_path "[get_full_name [get_property $end startpoint]]>[get_full_name [get_property $end endpoint]]"
    }
}
write_figures $out.figures $figures
