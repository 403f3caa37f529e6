source [file join [file dirname [info script]] setup.tcl]

read_libraries slow
read_libraries fast
read_db $flow_build/$level/place.odb
set_layer_settings $top_signal_layer
# Clock wires are estimated on M5, where the tree is routed, not by the platform's signal average.
set_wire_rc -clock -layer M5
read_modes $level $timed_modes
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK GATES
# Each SRAM is clocked through a gate of its own. The tree builder would put the SRAMs and these gates on a
# macro tree of their own, clocked apart from the registers that feed them, so the gates' clock pins are
# taken off before the tree and hung on the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "SRAM [$inst getName] is clocked by [$gate getName], not by a clock gate"
        }
        lappend srams [list $inst $gate]
        [$gate findITerm CLK] disconnect
    }
}

# CLOCK TREE
# Copies of a clock gate stand next to their registers, so the gate's clock comes later and its enable,
# which the registers of the same cycle compute, gets more of the period. The slew aim keeps the clock pins
# under 60 ps at the typical corner.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -clone_clock_gates -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers -max_skew 15 \
    -sink_clustering_size 24 -max_slew 60
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK BUFFER SIZES
# The tree ahead of the clock gates switches whenever the slice's root gate is open, one lookup in flight or
# four, and its buffers came out mostly as BUFx12f and BUFx16f driving six to ten gates each at 20 to 30 ps.
# Smaller buffers there cut the power that does not follow the load.
source $flow_dir/common/clock_power.tcl
set clock_slew_aim 45
downsize_clock_buffers clk $clock_buffers $clock_slew_aim
estimate_parasitics -placement

# UNGATED TAPS
# Nets of the tree ahead of every clock gate, with the arrival at their driver. The SRAM gates hang on these,
# never behind another gate.
set taps {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set inst [$load getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        lappend taps [list $output $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
        lappend pending $output
    }
}

# SRAM CLOCK BRANCHES
# Each SRAM's gate stands beside its clock pin, fed from the ungated tap that brings the SRAM's edge closest
# to sram_clock_advance ahead of the mean edge at the registers that launch its inputs. The earlier edge
# widens hold at the 816 SRAM inputs and lengthens the read stage, at the cost of setup into the SRAM and
# its gate. The gate is sized up to drive the macro's clock pin.
set sram_clock_advance 30
set sram_gate_master [$db findMaster ICGx4_ASAP7_75t_L]
foreach pair $srams {
    lassign $pair sram gate
    set name [$sram getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set launch {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        set arrival [get_property $pin arrival_max_rise]
        if {[get_property $pin is_register_clock] && [string is double -strict $arrival] && $arrival > -1e6} {
            lappend launch $arrival
        }
    }
    set target [expr {[tcl::mathop::+ {*}$launch] / [llength $launch] - $sram_clock_advance}]

    $gate swapMaster $sram_gate_master
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
    set side [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
    set gate_width [[$gate getMaster] getWidth]
    set gate_x [expr {$pin_x + $side * round(($macro_halo + 1.0) * $dbu) - ($side < 0 ? $gate_width : 0)}]
    $gate setLocation $gate_x [expr {$pin_y - round(0.5 * $dbu)}]
    $gate setPlacementStatus PLACED
    set input [$gate findITerm CLK]

    # A tap is ranked by its driver's arrival, 30 ps for the gate and 0.6 ps a micron of wire to the gate;
    # the four best are tried and measured.
    lassign [$gate getLocation] gate_x gate_y
    set ranked [lsort -real -index 0 [lmap tap $taps {
        lassign $tap net driver arrival
        lassign [$driver getLocation] x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        list [expr {abs($arrival + 30.0 + 0.6 * $distance - $target)}] $net
    }]]
    set best ""
    foreach candidate [lrange $ranked 0 3] {
        set net [lindex $candidate 1]
        $input connect $net
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
            set best [list $arrival $net]
        }
        $input disconnect
    }
    $input connect [lindex $best 1]
    puts [format "sram clock: %s through %s on %s, edge %.1f ps, target %.1f ps (launch mean %.1f over %d registers)" \
        $name [$gate getName] [[lindex $best 1] getName] [lindex $best 0] $target [expr {$target + $sram_clock_advance}] \
        [llength $launch]]
}
detailed_placement
estimate_parasitics -placement

# TEST ENABLE
# The test enable reaches every clock gate and their copies. Held by case analysis in each mode it shows no
# slew to repair, so it gets a buffer tree by place, as scan_en does.
rebuild_fanout_tree test_mode $scan_enable_buffer $scan_enable_fanout test_enable
detailed_placement

# SCAN ORDER
# A shift step between flops of two clock leaves meets their skew as a hold miss, and took 927 hold buffers at
# the scan inputs in placement order (runs/cts_001.rst). Each chain now runs leaf by leaf, as in the top.
source $flow_dir/common/scan_order.tcl
restitch_scan_chains_by_clock $flow_build/$level/place.chains $synchronizer_first_stages $flow_build/$level/cts.chains
remove_dead_buffers

# SCAN OUTPUT BUFFERS
# A chain end that moved drives its scan output straight, so an output without a buffer gets one at its pin.
set scan_output_buffer BUFx4f_ASAP7_75t_L
set core_area [$block getCoreArea]
set inset [expr {2 * $dbu}]
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match scan_out* $name]} continue
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        }
    }
    if {[string match BUF* $driver]} continue
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_area xMin] + $inset), [$core_area xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_area yMin] + $inset), [$core_area yMax] - $inset)}]
    insert_buffer -buffer_cell $scan_output_buffer -load_pins [get_ports $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name output -net_name output
    puts "scan: $name buffered at its pin"
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which the constraints find once the tree is
# built; they are read again for that.
set ::clock_tree_built 1
foreach mode $timed_modes {
    read_sdc -mode $mode $constraint_dir/${level}_$mode.sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# REPAIR
set cells_before_repair [llength [$block getInsts]]
# Hold is left to the global route. Repaired here on estimated wires as well, it was padded twice, since the
# routed data wires add delay that the estimate leaves out.
repair_design
repair_timing -setup -setup_margin $setup_margin
recover_lvt $lvt_recovery_margin
detailed_placement
check_placement

save_stage $level cts
estimate_parasitics -placement
write_stage_figures $level cts [concat [scene_figures] [list \
    repair_cells [expr {[llength [$block getInsts]] - $cells_before_repair}] hold_buffers [hold_buffer_count]]]
