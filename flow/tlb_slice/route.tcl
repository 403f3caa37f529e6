source [file join [file dirname [info script]] setup.tcl]

read_libraries slow
read_libraries fast
read_db $flow_build/$level/cts.odb
set_layer_settings $top_signal_layer
set ::clock_tree_built 1
read_modes $level $timed_modes
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# A tenth of each layer's tracks is kept back for the detailed route; the kit's quarter overflowed at the
# SRAM pin edges.
set_global_routing_layer_adjustment $min_signal_layer-$top_signal_layer 0.10
global_route_overflow -congestion_report_file $flow_build/$level/route.congestion.rpt -allow_congestion
estimate_parasitics -global_routing
# The port budgets count from the mean register arrival on the global routes.
foreach mode $timed_modes {
    read_sdc -mode $mode $constraint_dir/${level}_$mode.sdc
}
set_propagated_clock [all_clocks]

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
recover_lvt $lvt_recovery_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

# Detailed routing starts only from a global route without overflow and with setup nearly met.
set overflow [global_route_overflow -congestion_report_file $flow_build/$level/route.congestion.rpt -allow_congestion]
# A few gcells over capacity after the repairs clear with more rounds of the router.
if {$overflow > 0} {
    set overflow [global_route_overflow -congestion_report_file $flow_build/$level/route.congestion.rpt -allow_congestion \
        -congestion_iterations 200]
}
# A gcell or two over by one track is left to the detailed route, which gets every
# track there: the global route is made once more with nothing kept back.
if {$overflow > 0 && $overflow < 10} {
    set_global_routing_layer_adjustment $min_signal_layer-$top_signal_layer 0.0
    set overflow [global_route_overflow -congestion_report_file $flow_build/$level/route.congestion.rpt -allow_congestion]
}
estimate_parasitics -global_routing
set worst_setup [tcl::mathfunc::min {*}[lmap {name value} [scene_figures] {
    if {![string match *_setup_ps $name]} continue
    set value
}]]
save_stage $level groute
write_stage_figures $level groute [concat [scene_figures] [list overflow $overflow hold_buffers [hold_buffer_count]]]
if {$overflow > 0} {
    error "route: the global route overflows by $overflow; detailed routing not started"
}
if {$worst_setup < -15} {
    error "route: setup misses by [expr {-$worst_setup}] ps at global route; detailed routing not started"
}

# FILL
# Fillers go in ahead of the detailed route, so the router sees their rails and nothing is placed under wires.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $flow_build/$level/route.drc.rpt -verbose 1
check_antennas -report_file $flow_build/$level/route.antenna.rpt

# The database is written ahead of the extraction, which drops the router's patches.
save_stage $level route
time_extracted $flow_build/$level/route.spef
write_stage_figures $level route [concat [scene_figures] [list overflow $overflow \
    drc [detailed_route_violations $flow_build/$level/route.drc.rpt] hold_buffers [hold_buffer_count]]]
