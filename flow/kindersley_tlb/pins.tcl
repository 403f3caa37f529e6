# SOUTH EDGE
# Every wide port, west to east in the order of the L2 crossbar: lookup ports 0 to 3 (request, then
# response), then miss, fill and invalidate.
set south_groups {}
foreach port {0 1 2 3} {
    lappend south_groups [list lk${port}_req_valid lk${port}_req_ready lk${port}_req_data \
        lk${port}_rsp_valid lk${port}_rsp_ready lk${port}_rsp_data]
}
lappend south_groups {miss_valid miss_ready miss_data}
lappend south_groups {fill_valid fill_ready fill_data}
lappend south_groups {inv_valid inv_ready inv_data inv_done}

# WEST EDGE
# Clock, resets, register port and test pins, from the spine northwards, with the clock at the spine.
set west_groups {
    {clk rst_n reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}
    {test_clk test_mode scan_en mbist_mode scan_in scan_out}
}

set block [ord::get_db_block]
set south_ports [concat {*}[lmap group $south_groups {group_ports $block $group}]]
set west_ports [concat {*}[lmap group $west_groups {group_ports $block $group}]]
set placed_count [expr {[llength $south_ports] + [llength $west_ports]}]
if {$placed_count != [llength [$block getBTerms]]} {
    error "pins: $placed_count ports in the order, [llength [$block getBTerms]] in the design"
}

proc track_pitch {layer} {
    expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set track [track_pitch $south_pin_layer]
set south_pitch [expr {floor(($die_width - 2 * $pin_corner) / [llength $south_ports] / $track) * $track}]
place_pin_row $south_ports $south_pin_layer $pin_corner 0 $south_pitch 0

set track [track_pitch $west_pin_layer]
set west_pitch [expr {21 * $track}]
set spine_middle [expr {$south_y + ($slice_rows + $spine_rows / 2) * $row_height}]
place_pin_row $west_ports $west_pin_layer 0 $spine_middle 0 $west_pitch
puts "pins: [llength $south_ports] south at $south_pitch um, [llength $west_ports] west at $west_pitch um"
