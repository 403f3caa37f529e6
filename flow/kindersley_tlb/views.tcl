source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with several loaded, every view would get the slow clock-to-output.
set corner $::env(FLOW_CORNER)
set handoff $::env(HANDOFF_DIR)/$level
read_libraries $corner
read_db $flow_build/$level/final.odb
set_layer_settings $top_signal_layer
read_spef $handoff/${level}_$corner.spef

# The clocks are propagated, so the model carries the tree's latency, against which chip integration
# balances its own tree.
read_sdc $constraint_dir/${level}_views.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner $handoff/${level}_$corner.lib
