source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/clock_sinks.tcl

# One corner a session: with several loaded, every view would get the slow clock-to-output.
set corner $::env(FLOW_CORNER)
read_libraries $corner
read_db $flow_build/$level/final.odb
set_layer_settings $top_signal_layer
# Sign-off's extraction, as the hand-off carries it and flat timing links it, in place of the router's own.
read_spef $::env(HANDOFF_DIR)/$level/${level}_$corner.spef

# The views' constraints leave the mode pins free and name no port drivers, so one view serves every mode of
# the top and no arc carries the clock port's driver. The clock is propagated, so the model carries the
# tree's latency that the top's tree must allow for.
read_sdc $constraint_dir/${level}_views.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner $flow_build/$level/${level}_$corner.lib

# CLOCK SINKS
# The top estimates flat timing's mean clock arrival from the slice's register count and mean arrival.
write_clock_sinks core_clk $flow_build/$level/${level}_$corner.clock

# The abstract blocks M1 to M6 over the whole block, so the top crosses it on M7 only.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $flow_build/$level/$level.lef
}
