source [file join [file dirname [info script]] setup.tcl]

read_libraries slow
read_db $flow_build/$level/floorplan.odb
set_layer_settings $top_signal_layer

# SCAN FLOPS
swap_scan_flops
read_modes $level {func bist}

# FIRST PLACEMENT
set placement_density 0.65
global_placement -density $placement_density

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_band_height $synchronizer_first_stages $flow_build/$level/place.chains
buffer_fanout_tree scan_en $scan_enable_buffer $scan_enable_fanout scan_enable

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -skip_initial_place -density $placement_density

# SPARE CELLS
# Clusters go where the logic has settled, and stay fixed once legal, so repair, the tree, fill and the router
# work around them.
place_spare_cells $spare_recipe $spare_min_count $spare_reach
estimate_parasitics -placement
# Every port that switches meets a buffer of its own.
buffer_ports -inputs -outputs
repair_design
detailed_placement
fix_spare_cells $spare_recipe $spare_reach

# FIRST REPAIR
# Repair adds and moves logic, so the spares' reach is checked again on what the stage hands on.
repair_timing -setup
detailed_placement
recover_lvt $lvt_recovery_margin
fix_spare_cells $spare_recipe $spare_reach
check_placement

save_stage $level place
estimate_parasitics -placement
write_stage_figures $level place [timing_figures both]
