source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with several loaded, every view would get the slow clock-to-output.
set corner $::env(FLOW_CORNER)
read_libraries $corner
read_db $flow_build/$level/place.odb
set_layer_settings $top_signal_layer

# The views' constraints leave the mode pins free and name no port drivers, so one view serves every mode of
# the top and no arc carries the clock port's driver.
read_sdc $constraint_dir/${level}_views.sdc
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $flow_build/$level/${level}_$corner.lib

# The abstract blocks M1 to M6 over the whole block, so the top crosses it on M7 only.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $flow_build/$level/$level.lef
}
