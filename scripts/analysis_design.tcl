set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/common/settings.tcl
source $::env(ANALYSIS_INPUTS)
set constraint_dir $project_dir/constraints

# The whole block: both netlists linked under the top, the top's constraints, and the slice's parasitics read
# once for each instance. Clocks are propagated only when both levels have their trees, since an ideal top
# in front of built slice trees would time the slices' latency against nothing. Other constraints of the top
# can stand in for the mode's.
proc read_flat_design {corner mode {sdc ""}} {
    global level_netlist level_spef level_tree slice_instances constraint_dir
    read_libraries $corner
    read_verilog $level_netlist(tlb_slice)
    read_verilog $level_netlist(kindersley_tlb)
    link_design kindersley_tlb

    # The parasitics come first, so that the port budgets count from a register chosen on the extracted tree,
    # as in sign-off.
    read_spef $level_spef(kindersley_tlb,$corner)
    foreach instance $slice_instances {
        read_spef -path $instance $level_spef(tlb_slice,$corner)
    }

    set ::clock_tree_built $level_tree(kindersley_tlb)
    read_sdc [expr {$sdc ne "" ? $sdc : "$constraint_dir/kindersley_tlb_$mode.sdc"}]
    if {$level_tree(kindersley_tlb) && $level_tree(tlb_slice)} {
        set_propagated_clock [all_clocks]
    }
}

# One level alone, with its own constraints; the top sees the slices through the slice's timing views.
proc read_level_design {level corner mode} {
    global level_netlist level_spef level_tree constraint_dir flow_build
    if {$level eq "kindersley_tlb"} {
        set ::block_liberty($corner) $flow_build/tlb_slice/tlb_slice_$corner.lib
    }
    read_libraries $corner
    read_verilog $level_netlist($level)
    link_design $level

    read_spef $level_spef($level,$corner)
    set ::clock_tree_built $level_tree($level)
    read_sdc $constraint_dir/${level}_$mode.sdc
    if {$level_tree($level)} {
        set_propagated_clock [all_clocks]
    }
}

proc write_figures {path figures} {
    set out [open $path w]
    foreach {name value} $figures {
        puts $out "$name $value"
    }
    close $out
}
