# PIN ORDER
# Every pin is on the north edge, which faces the spine in both rows. The clock sits at the middle.
# West of it: test and register-block signals, which come from the west end, then the four lanes in
# port order. East of it: busy and credit for the spine, then response, miss, fill and invalidate.
set west_groups {
    {test_mode scan_en scan_in scan_out mbist_mode rst_n bist_start bist_done bist_fail
     err_inject err_inject_used init_done parity_error fill_drop}
    {lane_valid[0] lane_data[0:59]}
    {lane_valid[1] lane_data[60:119]}
    {lane_valid[2] lane_data[120:179]}
    {lane_valid[3] lane_data[180:239]}
}
set east_groups {
    {busy credit_return}
    {rsp_valid rsp_port rsp_data rsp_ready}
    {miss_valid miss_data miss_ready}
    {fill_valid fill_data fill_credit}
    {inv_valid inv_data inv_done}
}
set clock_port clk

set block [ord::get_db_block]
set west_ports [concat {*}[lmap group $west_groups {group_ports $block $group}]]
set east_ports [concat {*}[lmap group $east_groups {group_ports $block $group}]]
set placed_count [expr {[llength $west_ports] + [llength $east_ports] + 1}]
if {$placed_count != [llength [$block getBTerms]]} {
    error "pins: $placed_count ports in the order, [llength [$block getBTerms]] in the design"
}

# PITCH
# Pins spread over most of each half edge, on whole tracks of the pin layer.
set track [[[ord::get_db_tech] findLayer $pin_layer] getPitch]
set track [expr {$track / double([$block getDbUnitsPerMicron])}]
set middle [expr {round($die_width / 2.0 / $track) * $track}]
set half_span [expr {0.9 * ($middle - $core_x0)}]
set most [expr {max([llength $west_ports], [llength $east_ports])}]
set pitch [expr {max($pin_min_pitch, floor($half_span / $most / $track) * $track)}]
set pin_y $die_height

place_pin -pin_name $clock_port -layer $pin_layer -location [list $middle $pin_y] -force_to_die_boundary
place_pin_row $west_ports $pin_layer [expr {$middle - $pitch * [llength $west_ports]}] $pin_y $pitch 0
place_pin_row $east_ports $pin_layer [expr {$middle + $pitch}] $pin_y $pitch 0
puts "pins: [llength $west_ports] west and [llength $east_ports] east of the clock, pitch $pitch um"
