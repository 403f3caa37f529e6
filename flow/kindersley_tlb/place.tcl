source [file join [file dirname [info script]] setup.tcl]

read_libraries slow
read_db $flow_build/$level/floorplan.odb
set_layer_settings $top_signal_layer

# SCAN FLOPS
swap_scan_flops
read_modes $level {func bist}

# FIRST PLACEMENT
set placement_density 0.6
global_placement -density $placement_density

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_band_height $synchronizer_first_stages $flow_build/$level/place.chains
buffer_fanout_tree scan_en $scan_enable_buffer $scan_enable_fanout scan_enable

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -skip_initial_place -density $placement_density
estimate_parasitics -placement
repair_design
detailed_placement

# FIRST REPAIR
repair_timing -setup
detailed_placement
recover_lvt $lvt_recovery_margin
check_placement

save_stage $level place
estimate_parasitics -placement
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster $slice_master]
set slice_rows [expr {round([$slice getHeight] / ($dbu * $row_height))}]
write_stage_figures $level place [concat [timing_figures both] \
    [list slice_rows $slice_rows spine_rows $spine_rows slice_width_um [expr {[$slice getWidth] / double($dbu)}]]]
