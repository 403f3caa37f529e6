set scope $::env(TIMING_SCOPE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
source [file join [file dirname [info script]] analysis_design.tcl]

if {$scope eq "flat"} {
    read_flat_design $corner $mode
    # The slice's constraints derate its typical-only SRAM views by 10%; the top's have no SRAM of their own.
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
} else {
    read_level_design $scope $corner $mode
}

# SLACK
set figures {}
foreach {side key} {max setup min hold} {
    lappend figures ${key}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    lappend figures ${key}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
# Port budgets count from the mean clock arrival at the registers, which the flat run takes over the slices' too.
foreach clock [all_clocks] {
    lappend figures mean_arrival_[get_name $clock]_ps [format %.1f [mean_clock_arrival [get_name $clock]]]
}
write_figures $out.figures $figures

# PATHS
# The worst endpoints of each side, one path each, with the instance path of both ends for the report to sort.
set paths [open $out.paths w]
foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        puts $paths [format "%s %.1f %s %s" $side [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
}
close $paths
