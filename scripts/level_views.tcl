set level $::env(ANALYSIS_LEVEL)
set stage $::env(ANALYSIS_STAGE)
set out $::env(ANALYSIS_VIEWS)
set wanted $::env(ANALYSIS_WRITE)
source [file join [file dirname [info script]] .. flow $level setup.tcl]

read_libraries typical
read_db $::env(ANALYSIS_ODB)
set_layer_settings $top_signal_layer
if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
}
file mkdir $out

# NETLIST
# Cells without signal pins (taps, fillers, decaps) carry no logic and stay out, as in the sign-off netlist.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals 0
    foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
if {"netlist" in $wanted} {
    write_verilog -remove_cells $physical $out/netlist.v
}

# PARASITICS
# Placed stages get the estimate of the flow's own wire values, from the global routes once there are any;
# routed ones are extracted with the kit's rules.
if {"parasitics" in $wanted} {
    if {$stage in {place cts}} {
        estimate_parasitics -placement -spef_file $out/parasitics.spef
    } elseif {$stage eq "groute"} {
        estimate_parasitics -global_routing -spef_file $out/parasitics.spef
    } else {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $out/parasitics.spef
    }
}
