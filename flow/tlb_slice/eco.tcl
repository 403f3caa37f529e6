source [file join [file dirname [info script]] setup.tcl]

read_libraries slow
read_db $flow_build/$level/route.odb
set_layer_settings $top_signal_layer
set cells_before [llength [[ord::get_db_block] getInsts]]
set hold_before [hold_buffer_count]

# SLEW AND LOAD
# The mode pins are held by case analysis in every mode, which hides the slew of the nets behind them from
# repair, but not from the Liberty limits. Slew and load are therefore repaired first at the slow corner under
# the views' constraints, which leave the mode pins free. Fillers make way for the new cells.
read_sdc $constraint_dir/${level}_views.sdc
set_propagated_clock [all_clocks]
# The ECO times the routed layout on sign-off's extraction, so that its repairs see the clock and data wires
# as sign-off does. The router's own extraction read the top's core clock tree up to 14 ps early at the fast
# corner, and left a shift hold path into the register block 10 ps short in sign-off.
read_spef $flow_build/$level/route_signoff.spef
remove_fillers
global_route -start_incremental
repair_design

# TIMING
# Every mode is timed again at both corners, and what hold and setup lost to the extracted wires is mended.
# Hold is mended only to 2 ps, since the route already carries the flow's margin.
read_libraries fast
set ::clock_tree_built 1
# New cells keep no wires until the route; the rest keep the extraction from before the edits.
read_modes $level $timed_modes $flow_build/$level/route_signoff.spef
set_propagated_clock [all_clocks]

# SHIFT INPUT HOLD
# Sign-off's extraction read hold from the shift inputs up to 6 ps below the flow's after this stage (scan_in[1]
# into a lane register: +3.0 ps here, -2.9 ps at SS in sign-off, runs/power_004.rst), so those inputs are held to
# the flow's hold margin during the repair, and the constraints' budget of 0 is set back after it.
set_mode shift
set shift_reference [at_mean_arrival test_clk]
set shift_ports [get_ports {rst_n scan_in lane_valid lane_data rsp_ready miss_ready fill_valid fill_data inv_valid inv_data
                            err_inject bist_start}]
set_input_delay {*}$shift_reference -min [expr {-($hold_margin - 2)}] $shift_ports

# HOLD BUFFERS NO LONGER NEEDED
# On the extracted wires, buffers put in at global route whose paths keep the flow's margin without them in
# every scene come out; what that breaks is mended with the rest.
remove_unneeded_hold_buffers $hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold 2
set_mode shift
set_input_delay {*}$shift_reference -min 0 $shift_ports
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement

# ROUTE
detailed_route -output_drc $flow_build/$level/eco.drc.rpt -verbose 1
check_antennas -report_file $flow_build/$level/eco.antenna.rpt

save_stage $level eco
time_extracted $flow_build/$level/eco.spef
write_stage_figures $level eco [concat [scene_figures] [list drc [detailed_route_violations $flow_build/$level/eco.drc.rpt] \
    eco_cells [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] \
    eco_hold_buffers [expr {[hold_buffer_count] - $hold_before}] hold_buffers [hold_buffer_count]]]
