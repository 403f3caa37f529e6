source [file join [file dirname [info script]] .. flow kindersley_tlb setup.tcl]

set database $::env(PORT_GATES_ODB)
set parasitics $::env(PORT_GATES_SPEF)
set report $::env(PORT_GATES_REPORT)
foreach file [concat $database $parasitics $block_liberty(slow)] {
    if {![file readable $file]} {
        error "port gates: no file $file"
    }
}

read_libraries slow
read_db $database
set_layer_settings $top_signal_layer
set_wire_rc -clock -layer M5

# FUNC MODE AT THE SLOW CORNER
set ::clock_tree_built 1
set_mode func
define_scene func -mode func -liberty $::corner_libraries(slow)
read_sdc -mode func $constraint_dir/${level}_func.sdc
set_propagated_clock [all_clocks]

# A database before routing is timed on placement estimates, as the tree stage times it.
if {$parasitics eq ""} {
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}

# PATHS FROM THE PINS INTO CLOCK GATE ENABLES
set enables [get_pins -hierarchical */ENA]
if {[llength $enables] == 0} {
    error "port gates: $database has no clock gate enables"
}
set out [open $report w]
puts $out "# worst setup slack (ps), func, slow corner, from each pin into any clock gate enable"
foreach port {lk0_req_valid lk1_req_valid lk2_req_valid lk3_req_valid lk0_rsp_ready lk1_rsp_ready lk2_rsp_ready
        lk3_rsp_ready miss_ready fill_valid inv_valid} {
    set path [lindex [find_timing_paths -from [get_ports $port] -to $enables -path_delay max] 0]
    if {$path eq ""} {
        error "port gates: no path from $port into a clock gate enable"
    }
    puts $out [format "%-14s %8.1f  %s" $port [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $out
