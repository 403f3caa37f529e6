# The model writer's own session on the top, as flow/kindersley_tlb/views.tcl opens it at the slow corner,
# with the derates set to 1 so that the session's arrivals and the written arcs are both underated. For each
# chosen output, the latest and earliest arrival at each external load of VIEW_OFFSETS_LOADS; then the session
# writes its model, which scripts/view_writer_offsets.py reads against these arrivals.
source [file join [file dirname [info script]] .. flow kindersley_tlb setup.tcl]
set out $::env(VIEW_OFFSETS_OUT)
read_libraries slow
read_db $flow_build/$level/final.odb
set_layer_settings $top_signal_layer
read_spef $::env(HANDOFF_DIR)/$level/${level}_slow.spef
read_sdc $constraint_dir/${level}_views.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set listing [open $out/arrivals.txt w]
foreach name $::env(VIEW_OFFSETS_PORTS) {
    set port [get_ports $name]
    if {[llength $port] != 1} {
        error "view offsets: no output $name"
    }
    foreach load $::env(VIEW_OFFSETS_LOADS) {
        set_load $load $port
        foreach side {max min} {
            set path [lindex [find_timing_paths -to $port -path_delay $side -unconstrained] 0]
            if {$path eq ""} {
                error "view offsets: no $side path to $name"
            }
            puts $listing "$name $load $side [get_property $path arrival]"
        }
    }
}
close $listing
# The views' own loads again, so the model is written as the hand-off's is.
read_sdc $constraint_dir/${level}_views.sdc
set_timing_derate -early 1.0
set_timing_derate -late 1.0
write_timing_model -library_name ${level}_slow $out/${level}_slow.lib
