set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
source [file join [file dirname [info script]] .. $level setup.tcl]

read_libraries slow
read_db $flow_build/$level/$stage.odb
set_layer_settings $top_signal_layer
read_sdc $constraint_dir/${level}_$mode.sdc
estimate_parasitics -placement

# PATHS
set out [open $flow_build/$level/$stage.$mode.paths w]
puts $out [format "%-9s %-6s %-16s %-16s %s -> %s" slack_ps depth start_um end_um startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set depth 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr depth
        }
    }
    set places {}
    foreach end {startpoint endpoint} {
        set pin [get_property $path_end $end]
        if {[get_property $pin is_port]} {
            lappend places port
        } else {
            lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
            lappend places [format "%.0f,%.0f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        }
    }
    puts $out [format "%-9.1f %-6d %-16s %-16s %s -> %s" [get_property $path_end slack] $depth {*}$places \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $out

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $flow_build/$level/$stage.$mode.timing
report_checks -path_delay min -group_path_count 5 -digits 1 >> $flow_build/$level/$stage.$mode.timing
# ROUTABILITY
# A global route of the placed cells shows where the channels and the spine run short of tracks.
if {$mode eq "func"} {
    global_route -allow_congestion -verbose
}

set out [open $flow_build/$level/$stage.$mode.figures w]
foreach {name value} [timing_figures $mode] {
    puts $out "$name $value"
}
close $out
