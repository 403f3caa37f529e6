source [file join [file dirname [info script]] setup.tcl]

read_libraries slow
read_db $flow_build/$level/floorplan.odb
set_layer_settings $top_signal_layer

# SCAN FLOPS
swap_scan_flops
read_modes $level {func bist}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    error "place: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
}

# Puts a cell on the row nearest to (x, y), in the row's orientation, on the nearest site where it overlaps no
# cell already placed (taps and the cells fixed before it), and fixes it there.
proc place_beside {inst x y} {
    set block [ord::get_db_block]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set site [$row getSpacing]
    set width [[$inst getMaster] getWidth]
    set taken {}
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
            lappend taken [list [$other_box xMin] [$other_box xMax]]
        }
    }
    set start [expr {[$box xMin] + round(($x - [$box xMin]) / double($site)) * $site}]
    for {set step 0} {$step < 200} {incr step} {
        set candidate [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
        set free [expr {$candidate >= [$box xMin] && $candidate + $width <= [$box xMax]}]
        foreach span $taken {
            if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                set free 0
                break
            }
        }
        if {$free} break
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $candidate [$box yMin]
    $inst setPlacementStatus FIRM
}

# CLOCK SELECTS
# Each clock select stands at the west edge next to its clock pin, where the trunk starts.
foreach port {clk reg_clk} {
    set pin [$block findBTerm $port]
    set bbox [[lindex [$pin getBPins] 0] getBBox]
    foreach load [[$pin getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] eq "AO22x2_ASAP7_75t_L"} {
            place_beside [$load getInst] [[$block getCoreArea] xMin] [$bbox yMin]
        }
    }
}

# ROOT GATES
# Each slice's root gate stands in the spine beside the slice's clock pin, so the gated clock has no wire to
# speak of, and is fixed there before placement, so its enable logic gathers round it. The gate drives the
# slice's clock pin straight, at the size of a tree buffer.
set root_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gap [expr {round(($slice_halo + 1.0) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set pin [$inst findITerm clk]
    set gate [driver_of $pin]
    $gate swapMaster $root_gate_master
    lassign [$pin getAvgXY] found x y
    set height [[$gate getMaster] getHeight]
    if {[$inst getOrient] eq "R0"} {
        place_beside $gate $x [expr {[[$inst getBBox] yMax] + $gap}]
    } else {
        place_beside $gate $x [expr {[[$inst getBBox] yMin] - $gap - $height}]
    }
    puts "place: [$gate getName] placed beside [$inst getName]/clk"
}

# CHANNELS AND STRIP
# The south strip, the channels between the slices and the margins beside them carry the port buffers, wires
# and repair buffers, not logic. Left open, the placer legalized some of a port's registers into a margin or a
# channel next to their data pins, or into the strip, and copied their clock gates to them, so that an enable
# from a valid pin crossed the south row to its logic in the spine and came back down to a gate beside the
# pins (runs/top_006.rst). Soft blockages keep the placer out and let repair buffer there.
set slice [[ord::get_db] findMaster $slice_master]
set core [$block getCoreArea]
set south_y [expr {round($strip_rows * $row_height * $dbu)}]
set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $south_y]
$blockage setSoft
set blocked 1
foreach row_y [list $south_y [expr {round(($strip_rows + $spine_rows) * $row_height * $dbu) + [$slice getHeight]}]] {
    set edges [list [$core xMin]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $slice_master} continue
        set box [$inst getBBox]
        if {abs([$box yMin] - $row_y) > [$slice getHeight] / 2} continue
        lappend edges [$box xMin] [$box xMax]
    }
    lappend edges [$core xMax]
    set edges [lsort -integer $edges]
    foreach {left right} $edges {
        if {$right <= $left} continue
        set blockage [odb::dbBlockage_create $block $left $row_y $right [expr {$row_y + [$slice getHeight]}]]
        $blockage setSoft
        incr blocked
    }
}
puts "place: $blocked areas blocked for placement"

# FIRST PLACEMENT
set placement_density 0.6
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
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster $slice_master]
set slice_rows [expr {round([$slice getHeight] / ($dbu * $row_height))}]
write_stage_figures $level place [concat [timing_figures both] \
    [list slice_rows $slice_rows spine_rows $spine_rows slice_width_um [expr {[$slice getWidth] / double($dbu)}]]]
