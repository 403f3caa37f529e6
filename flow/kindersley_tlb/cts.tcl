source [file join [file dirname [info script]] setup.tcl]

# SLICE LATENCY
# The tree builder balances the top's flops against each slice's clock pin plus the clock tree latency of the
# slice's view, which is that of the slice's latest register. It reads copies of the views that give the slice's
# mean register arrival instead, so that the top's flops line up with the slices' registers. Only the clock
# tree arcs differ, and no timing check reads them.
set block_liberty(slow) $flow_build/$level/tlb_slice_slow_tree.lib
set block_liberty(fast) $flow_build/$level/tlb_slice_fast_tree.lib
read_libraries slow
read_libraries fast
read_db $flow_build/$level/place.odb
set_layer_settings $top_signal_layer
# Clock wires are estimated on M5, where the trunk is routed, not by the platform's signal average.
set_wire_rc -clock -layer M5
read_modes $level $timed_modes
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TREE
# The slices' clock pins are sinks whose latency the slice views give, so the trunk puts them ahead of the
# top's own registers by the slices' inner tree. Copies of a clock gate stand next to their registers, as in
# the slice, so that enables from the ports reach a gate whose clock is not far ahead of the registers.
# The buffers keep the sizes that the tree was balanced with. Bringing each one down to the smallest that met a
# 55 ps slew moved the branches apart: the top's flops spread over 43 ps in place of 9 ps at placement and over
# 68 ps after the route (runs/top_004.rst).
# The tree is built without looking at the data paths. Timing-driven on the slices' mean latency, it delayed the
# whole tree by about 140 ps, and the derates on the longer branches cost hold buffers (runs/top_007.rst).
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -clone_clock_gates -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers -max_skew 15 \
    -sink_clustering_size 24 -max_slew 60 -no_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TEST ENABLE
# The test enable reaches every clock gate and their copies. Held by case analysis in each mode it shows no
# slew to repair, so it gets a buffer tree by place, as scan_en does.
rebuild_fanout_tree test_mode $scan_enable_buffer $scan_enable_fanout test_enable
detailed_placement

# SCAN ORDER
# Shift steps between flops of different clock branches took most of the scan inputs' hold buffers
# (runs/top_003.rst); each chain now runs branch by branch.
source $flow_dir/common/scan_order.tcl
restitch_scan_chains_by_clock $flow_build/$level/place.chains $synchronizer_first_stages $flow_build/$level/cts.chains

# DEAD BUFFERS
# The new order leaves the repair buffers of old shift steps, and the port buffer of a chain end that moved,
# driving nothing. A dead port buffer keeps its net under the port's name, which a netlist written from the
# layout then joins to the port as a second driver.
remove_dead_buffers

# SCAN INPUT BUFFERS
# Port buffering leaves the scan inputs to the slices alone, and the chain order takes each chain head from the
# port itself, so each scan input gets a buffer at its pin here. The timing view then sees a pin load in place
# of the lumped wire to the first buffer, which read the shift inputs 5 ps slow against the routed net
# (runs/top_005.rst). The net from the pin stays untouched by repair, so hold buffers go behind the buffer.
set core_area [$block getCoreArea]
foreach port [$block getBTerms] {
    if {![string match scan_in* [$port getName]]} continue
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$core_area xMin] + 2 * $dbu) / double($dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set net [$port getNet]
    insert_buffer -buffer_cell $scan_input_buffer -net [$net getName] -location [list $x $y] \
        -buffer_name scan_input -net_name scan_input
    set_dont_touch [get_nets [$net getName]]
}

# PORT BUFFERS AT THE PINS
# The model writer lumps a port's net into the pin's capacitance or into the output table, whose few load points
# bend between them for a weak driver. Repair had taken the buffers off most data inputs, and the chain order
# drives each scan output from the chain's last step, often a small hold buffer. The view then read
# lk3_req_data[39] (10.7 fF of wire from its pin) 2.1 ps and scan_out[1] 1.9 ps slow against flat timing. Every
# data input and scan output gets a buffer at its pin, which repair keeps at its size, so that the view's pins see
# a short net (runs/top_007.rst). The clocks, test_mode and scan_en keep their own trees, and the scan inputs
# have theirs.
set inset [expr {2 * $dbu}]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers {}
foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || $name in $clock_ports} continue
    if {[$port getIoType] eq "INPUT"} {
        if {[string match scan_in* $name] || $name in {test_mode scan_en}} continue
        set prefix input
    } elseif {[string match scan_out* $name]} {
        set prefix output
    } else {
        continue
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_area xMin] + $inset), [$core_area xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_area yMin] + $inset), [$core_area yMax] - $inset)}]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$prefix eq "input"} {
        set buffer [insert_buffer -buffer_cell $port_input_buffer -net [$net getName] -location $location \
            -buffer_name $prefix -net_name $prefix]
    } else {
        set buffer [insert_buffer -buffer_cell $scan_output_buffer -load_pins [get_ports $name] -location $location \
            -buffer_name $prefix -net_name $prefix]
    }
    lappend port_buffers $buffer
    set_dont_touch [get_nets [[$port getNet] getName]]
}

# The slices' scan outputs drive the long shift wires of the top. The slice's view reads its table between
# load points of 5.76 and 23.04 fF, and u_slice7's scan_out[0] saw 9.0 fF, so every slice scan output gets a
# buffer at its pin too.
foreach slice [get_cells -filter "ref_name == $slice_master"] {
    foreach pin [get_pins [get_full_name $slice]/scan_out*] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set box [$iterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        lappend port_buffers [insert_buffer -buffer_cell $scan_output_buffer -net [$net getName] -location $location \
            -buffer_name port_buffer -net_name port_buffer]
        set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
}
set_dont_touch $port_buffers
puts "port buffers at the pins: [llength $port_buffers]"
detailed_placement

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
foreach mode $timed_modes {
    read_sdc -mode $mode $constraint_dir/${level}_$mode.sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1

# REPAIR
set cells_before_repair [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
recover_lvt $lvt_recovery_margin
detailed_placement
check_placement

save_stage $level cts
estimate_parasitics -placement
write_stage_figures $level cts [concat [scene_figures] [list \
    repair_cells [expr {[llength [$block getInsts]] - $cells_before_repair}] hold_buffers [hold_buffer_count]]]
