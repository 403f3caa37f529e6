set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] .. $level setup.tcl]
set handoff $::env(HANDOFF_DIR)/$level

# The layout comes from the final DEF, or from the routed one for the ECO, and a library gives the session its
# units.
set stage final
if {[info exists ::env(FLOW_STAGE)]} {
    set stage $::env(FLOW_STAGE)
}
read_libraries slow
read_physical
read_def $flow_build/$level/$stage.def

# PARASITICS
# Sign-off extracts with the kit's rules and via resistances in this extractor, so the hand-off carries the
# parasitics that the block was signed off with. The router's own extraction reads the slice's nets 7% higher.
# The kit has one set of rules, so every corner gets the same extraction.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {$stage ne "final"} {
    write_spef $flow_build/$level/${stage}_signoff.spef
} else {
    foreach corner {slow typical fast} {
        write_spef $handoff/${level}_$corner.spef
    }

    # The database of this session, for the timer sessions of the hand-off constraints.
    file mkdir $flow_build/$level/handoff
    write_db $flow_build/$level/handoff/final.odb
}
