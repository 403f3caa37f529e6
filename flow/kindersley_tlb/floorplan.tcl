source [file join [file dirname [info script]] setup.tcl]

read_physical
read_libraries slow
read_verilog $netlist
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICES
# u_slice0 to u_slice3 form the south row (R0), u_slice4 to u_slice7 the north row (MX), west to east.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master && [regexp {(\d+)$} [$inst getName] -> index]} {
        lappend slices [list $index $inst]
    }
}
set slices [lmap item [lsort -integer -index 0 $slices] {lindex $item 1}]
if {[llength $slices] != 8} {
    error "floorplan: expected eight $slice_master, found [llength $slices]"
}
set slice_width [expr {[[$db findMaster $slice_master] getWidth] / double($dbu)}]
set slice_height [expr {[[$db findMaster $slice_master] getHeight] / double($dbu)}]
set slice_rows [expr {round($slice_height / $row_height)}]
if {$slice_rows % 2 || abs($slice_rows * $row_height - $slice_height) > 0.001} {
    error "floorplan: the slice is [format %.3f $slice_height] um high, not an even number of rows"
}

# DIE AND CORE
set die_rows [expr {$strip_rows + 2 * $slice_rows + $spine_rows + $north_rows}]
set die_height [expr {$die_rows * $row_height}]
set die_sites [expr {int(ceil((2 * $side_margin + 4 * $slice_width + 3 * $slice_channel) / $site_width))}]
set die_width [expr {$die_sites * $site_width}]
set core_x0 [expr {$core_margin_sites * $site_width}]
set core_y0 [expr {$core_margin_rows * $row_height}]
set core_x1 [expr {$die_width - $core_x0}]
set core_y1 [expr {$die_height - $core_y0}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, $die_rows rows"

# SLICE PLACEMENT
# Slices stand on a grid of whole sites and whole M5 tracks, so that their M5 pins fall on the top's tracks.
# The step between slices is rounded down to that grid, so no channel is wider than the 12 um allowed.
# The track pitch is in database units; m5_pitch, the grid's strap pitch in um, stays as the setup gives it.
set m5_track_dbu [[[ord::get_db_tech] findLayer M5] getPitch]
set site_dbu [expr {round($site_width * $dbu)}]
set grid_dbu $site_dbu
while {$grid_dbu % $m5_track_dbu} {
    incr grid_dbu $site_dbu
}
set grid [expr {$grid_dbu / double($dbu)}]
set channel [expr {floor(($slice_width + $slice_channel) / $grid + 1e-9) * $grid - $slice_width}]
set west_x [expr {round($side_margin / $grid) * $grid}]
set south_y [expr {$strip_rows * $row_height}]
set north_y [expr {($strip_rows + $slice_rows + $spine_rows) * $row_height}]
set halo [expr {round($slice_halo * $dbu)}]
foreach inst $slices index {0 1 2 3 4 5 6 7} {
    set column [expr {$index % 4}]
    set x [expr {$west_x + $column * ($slice_width + $channel)}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# TAPS
# The endcaps are tap cells too, so rows in the 12 um channels, shorter than the tap step, still get one at each end.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

source $flow_dir/$level/pins.tcl
source $flow_dir/$level/pdn.tcl

save_stage $level floorplan
write_stage_figures $level floorplan [list die_rows $die_rows core_rows [expr {$die_rows - 2 * $core_margin_rows}] \
    slice_rows $slice_rows spine_rows $spine_rows strip_rows $strip_rows slice_width_um $slice_width]
