source [file join [file dirname [info script]] setup.tcl]

read_physical
read_libraries slow
read_verilog $netlist
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MEASURED AREA
# Flops are counted at the size of their scan twin, which replaces them before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_need [expr {($cell_area + $macro_area) / $target_util}]
set planned_core [expr {($planned_width - 2 * $core_margin_sites * $site_width) \
    * ($planned_height - 2 * $core_margin_rows * $row_height)}]
set scale [expr {sqrt($core_need / $planned_core)}]
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, outline scale [format %.3f $scale]"

# DIE AND CORE
# Both heights are even row counts, so an MX copy puts the same supply on its boundary rails.
set die_rows [expr {2 * round($planned_height * $scale / $row_height / 2.0)}]
set die_sites [expr {round($planned_width * $scale / $site_width)}]
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {$die_rows * $row_height}]
set core_x0 [expr {$core_margin_sites * $site_width}]
set core_y0 [expr {$core_margin_rows * $row_height}]
set core_x1 [expr {$die_width - $core_x0}]
set core_y1 [expr {$die_height - $core_y0}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# All five stand on the south edge, away from the pins. Each bank pair faces its pin edges (west in R0)
# across one channel, and the spill array sits between the pairs with its pins towards bank 1.
set banks {}
set spill ""
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $bank_master} {
        lappend banks [list [$inst getName] $inst]
    } elseif {$name eq $spill_master} {
        set spill $inst
    }
}
set banks [lmap item [lsort -dictionary -index 0 $banks] {lindex $item 1}]
if {[llength $banks] != 4 || $spill eq ""} {
    error "floorplan: expected four $bank_master and one $spill_master, found [llength $banks] and [llength $spill]"
}
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set spill_width [expr {[[$spill getMaster] getWidth] / double($dbu)}]
set channel [expr {floor(($core_x1 - $core_x0 - 4 * $bank_width - $spill_width) / 3.0 / $site_width) * $site_width}]

set x $core_x0
set order [list [lindex $banks 0] MY $channel [lindex $banks 1] R0 $channel $spill R0 0 \
    [lindex $banks 2] MY $channel [lindex $banks 3] R0 0]
set pin_edges {}
foreach {inst orient gap} $order {
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    if {$orient eq "R0"} {
        lappend pin_edges [list $x [expr {$core_y0 + $height}] -1]
    } else {
        lappend pin_edges [list [expr {$x + $width}] [expr {$core_y0 + $height}] 1]
    }
    set x [expr {$x + $width + $gap}]
}

# HOLD BUFFER ROOM
# A strip along each SRAM pin edge is kept free in placement, for the hold buffers that the SRAM inputs need.
foreach item $pin_edges {
    lassign $item edge top side
    set near [expr {$edge + $side * $macro_halo}]
    set far [expr {$near + $side * $hold_strip}]
    create_blockage -region [list [expr {min($near, $far)}] $core_y0 [expr {max($near, $far)}] $top] -soft
}

# TAPS
# Rows are cut at the halos, and pieces under 14 um, which would get no tap, are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

source $flow_dir/$level/pins.tcl
source $flow_dir/$level/pdn.tcl

save_stage $level floorplan
write_stage_figures $level floorplan [list die_rows $die_rows core_rows [expr {$die_rows - 2 * $core_margin_rows}]]
