source [file join [file dirname [info script]] setup.tcl]

read_libraries slow
read_db $flow_build/$level/route.odb
set_layer_settings $top_signal_layer
set cells_before [llength [[ord::get_db_block] getInsts]]
set hold_before [hold_buffer_count]

# SLEW AND LOAD
# The mode pins are held by case analysis in every mode, which hides the slew of the nets behind them from
# repair, but not from the Liberty limits. Slew and load are therefore repaired first at the slow corner under
# the functional constraints with the mode pins set free. Fillers make way for the new cells.
read_sdc $constraint_dir/${level}_func.sdc
unset_case_analysis [get_ports {test_mode scan_en mbist_mode scan_in*}]
set_propagated_clock [all_clocks]
time_extracted $flow_build/$level/eco_before.spef
remove_fillers
global_route -start_incremental
repair_design

# PORT BUFFERS
# Every input pin that switches must meet a buffer of its own. Setup repair may take out the buffer that the
# placement put there (it joined inv_valid straight to a gate once), so a pin whose net reaches any other cell
# gets a new buffer beside it, which the repairs below keep.
set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[regexp {^(test_mode|scan_en|scan_in|mbist_mode)} $name]} continue
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} continue
    set unbuffered 0
    foreach load [$net getITerms] {
        if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
            set unbuffered 1
        }
    }
    if {!$unbuffered} continue
    set buffer [insert_buffer -buffer_cell [$port_buffer_master getName] -net [$net getName] -buffer_name port_buffer \
        -net_name port_buffer_net]
    if {[catch {$buffer getName} buffer_name]} {
        set buffer_name [get_full_name $buffer]
    }
    set_dont_touch [get_cells $buffer_name]
    puts "port buffers: $name buffered again"
}

# TIMING
# Every mode is timed again at both corners, and what hold and setup lost to the extracted wires is mended.
# Hold is mended only to 2 ps, since the tree stage already carries the flow's margin.
read_libraries fast
set ::clock_tree_built 1
read_modes $level $timed_modes
set_propagated_clock [all_clocks]
# New cells keep no wires until the route; the rest keep the extraction from before the edits.
read_spef $flow_build/$level/eco_before.spef
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin 2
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
