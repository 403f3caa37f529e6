source [file join [file dirname [info script]] setup.tcl]

read_libraries slow
read_db $flow_build/$level/eco.odb
set_layer_settings $top_signal_layer

# FINAL DATABASE
save_stage $level final
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[matches_any [$master getName] $physical_cells]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $flow_build/$level/final.v

# PARASITICS
# One extraction serves every corner: the kit has one set of rules.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/$level/final.spef

# SUPPLY DROP
# The kit's setup gives M8 and M9 no resistance, which stops the drop analysis; they take the values of the
# extraction rules. The bumps feed each net through 16 um pads on its straps. The slices' own current is not
# in this analysis, which checks that every bump reaches the cells and shows the top's share of the drop.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set supply_voltage 0.63
set bumps [open $flow_build/$level/bumps.csv]
gets $bumps
set sources {}
while {[gets $bumps line] >= 0} {
    lassign [split $line ,] net x y
    dict lappend sources $net "$x,$y,16,[expr {$net eq "VDD" ? $supply_voltage : 0.0}]"
}
close $bumps
foreach net {VDD VSS} {
    set file $flow_build/$level/bumps_$net.vsrc
    set out [open $file w]
    puts $out [join [dict get $sources $net] \n]
    close $out
    analyze_power_grid -net $net -vsrc $file -voltage_file $flow_build/$level/final_$net.voltage.csv \
        -error_file $flow_build/$level/final_$net.grid.rpt
}
