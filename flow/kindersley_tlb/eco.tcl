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
# The ECO times the routed layout on sign-off's extraction, so that its repairs see the clock and data wires
# as sign-off does. The router's own extraction read the top's core clock tree up to 14 ps early at the fast
# corner, and left a shift hold path into the register block 10 ps short in sign-off.
read_spef $flow_build/$level/route_signoff.spef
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
# Hold is mended only to 2 ps, since the tree stage already carries the flow's margin. Each mode is read once for
# each corner, as a mode of its own, so that the input budgets below can differ by corner.
read_libraries fast
set ::clock_tree_built 1
set eco_hold_margin 2
set corners {slow fast}
foreach mode $timed_modes {
    foreach corner $corners {
        set_mode ${mode}_$corner
        define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $corner_libraries($corner)
    }
}
# New cells keep no wires until the route; the rest keep the extraction from before the edits. The constraints
# follow, so that their port budgets count from the extracted tree.
read_spef $flow_build/$level/route_signoff.spef
foreach mode $timed_modes {
    foreach corner $corners {
        read_sdc -mode ${mode}_$corner $constraint_dir/${level}_$mode.sdc
    }
}
set_propagated_clock [all_clocks]

# HOLD AGAINST THE FLAT REFERENCE
# Flat timing counts the port budgets from the mean arrival over the slices' registers as well, and that mean
# can lie ahead of the top's own (runs/top_005.rst). Wherever it does, the constraints' reference is moved
# earlier during the repair, by a lead estimated from the arrival at each slice's clock pin and the slice's own
# register count and mean arrival. The tree stage never saw that lead, so these inputs are held to
# the flow's hold margin here, not to the ECO's. The constraints' budget of 0 is set back after the repair.
source $flow_dir/common/clock_sinks.tcl
set slice_clock_pins [lmap slice [get_cells -filter "ref_name == $slice_master"] {
    get_pins [get_full_name $slice]/$slice_clock_pin
}]
set core_inputs [concat $lookup_inputs $walker_inputs]
set flat_counted {}
foreach {mode clock ports} [list func core_clk $core_inputs bist core_clk $core_inputs shift test_clk $shift_inputs] {
    foreach corner $corners {
        set scene ${mode}_$corner
        set_mode $scene
        set reference [at_mean_arrival $clock]
        if {[llength $reference] != 4} {
            error "$clock has no register to count its port budgets from in $scene"
        }
        set sinks [read_clock_sinks $flow_build/$slice_master/${slice_master}_$corner.clock]
        set flat_mean [flat_mean_arrival $clock $scene $slice_clock_pins $sinks]
        set lead [expr {[mid_arrival [lindex $reference 3] $clock $scene] - $flat_mean}]
        if {$lead > 0} {
            set_input_delay {*}$reference -min [expr {-$lead - ($hold_margin - $eco_hold_margin)}] $ports
            lappend flat_counted $scene $reference $ports
            puts [format "flat reference: hold budgets of %s in %s counted %.1f ps earlier" $clock $scene $lead]
        }
    }
}

# HOLD BUFFERS NO LONGER NEEDED
# On sign-off's extraction, buffers put in at the tree stage whose paths keep the flow's margin without them in
# every scene come out; what that breaks is mended with the rest. A delay cell that hold repair puts on a port
# input can take the setup of its hash logic at the slow corner, where it is about three times slower than at
# the fast one (an HB3xp67 on lk1_req_data[31] took 63 ps there and left the path 5.4 ps in sign-off), so setup
# is repaired once more behind the hold repair.
remove_unneeded_hold_buffers $hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold $eco_hold_margin
repair_timing -setup -setup_margin $setup_margin
foreach {scene reference ports} $flat_counted {
    set_mode $scene
    set_input_delay {*}$reference -min 0 $ports
}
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
