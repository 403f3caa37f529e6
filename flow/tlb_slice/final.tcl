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
