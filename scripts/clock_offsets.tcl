set project_dir [file normalize [file join [file dirname [info script]] ..]]
set scope $::env(CLOCK_OFFSETS_SCOPE)
set corner $::env(CLOCK_OFFSETS_CORNER)
set mode $::env(CLOCK_OFFSETS_MODE)
set out $::env(CLOCK_OFFSETS_OUT)
set constraint_dir $project_dir/constraints
set clock core_clk
if {$mode eq "shift"} {
    set clock test_clk
}

# DESIGN
# The top alone sees each slice through the slice's timing view. The flat design links both netlists, with the
# slice's parasitics read once for each instance, as flat timing does.
if {$scope eq "top"} {
    source $project_dir/flow/common/settings.tcl
    source $project_dir/flow/common/clock_sinks.tcl
    foreach file [list $::env(CLOCK_OFFSETS_ODB) $::env(CLOCK_OFFSETS_SPEF) $::env(CLOCK_OFFSETS_VIEW) \
        $::env(CLOCK_OFFSETS_SINKS)] {
        if {![file readable $file]} {
            error "clock offsets: no file $file"
        }
    }
    set ::block_liberty($corner) $::env(CLOCK_OFFSETS_VIEW)
    read_libraries $corner
    read_db $::env(CLOCK_OFFSETS_ODB)
    read_spef $::env(CLOCK_OFFSETS_SPEF)
    set ::clock_tree_built 1
    read_sdc $constraint_dir/kindersley_tlb_$mode.sdc
    set_propagated_clock [all_clocks]
} else {
    source $project_dir/scripts/analysis_design.tcl
    source $project_dir/flow/common/clock_sinks.tcl
    foreach file [list $level_netlist(tlb_slice) $level_netlist(kindersley_tlb) $level_spef(tlb_slice,$corner) \
        $level_spef(kindersley_tlb,$corner)] {
        if {![file readable $file]} {
            error "clock offsets: no file $file"
        }
    }
    read_flat_design $corner $mode
}

proc arrivals {pin} {
    list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

set dump [open $out w]
puts $dump "# scope $scope corner $corner mode $mode clock $clock"

# BUDGET REFERENCE
# The register that the port budgets count from, with the mean over the registers that the timer sees.
set reference [at_mean_arrival $clock]
if {[llength $reference] != 4} {
    error "clock offsets: $clock has no register to count its port budgets from"
}
set reference_pin [lindex $reference 3]
puts $dump [join [list reference [get_full_name $reference_pin] {*}[arrivals $reference_pin] \
    [format %.3f [mean_clock_arrival $clock]]] \t]

# SLICE CLOCK PINS
set slice_pins [get_pins -hierarchical u_slice*/clk]
if {[llength $slice_pins] != 8} {
    error "clock offsets: [llength $slice_pins] slice clock pins, 8 expected"
}
foreach pin $slice_pins {
    set slew [get_property $pin slew_max_rise]
    puts $dump [join [list slice [get_full_name $pin] {*}[arrivals $pin] [format %.3f $slew]] \t]
}
if {$scope eq "top"} {
    set sinks [read_clock_sinks $::env(CLOCK_OFFSETS_SINKS)]
    puts $dump [join [list sinks [dict get $sinks registers] [dict get $sinks mean_arrival_ps] \
        [format %.3f [flat_mean_arrival $clock "" $slice_pins $sinks]]] \t]
}

# REGISTERS
# Every rising-edge register of the clock but macros and clock gates, as the port budgets' mean counts them.
set registers 0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} continue
    lassign [arrivals $pin] early late
    if {![string is double -strict $early] || abs($late) > 1e6} continue
    puts $dump [join [list register [get_full_name $pin] $early $late] \t]
    incr registers
}
if {!$registers} {
    error "clock offsets: $clock reaches no register"
}

# HOLD PATHS
# The worst hold path through each hold buffer: its start and end, its slack, the delay of the hold buffers on it
# (each buffer with the wire into it), and the clock pins that launch and capture it with their arrivals. A path
# from a port is launched at the reference register of its budget's clock, and a slice is named by its clock pin.
proc clock_pin_of {pin} {
    set cell [$pin instance]
    if {[get_property $cell ref_name] eq "tlb_slice"} {
        return [get_pins [get_full_name $cell]/clk]
    }
    get_pins -quiet [get_full_name $cell]/CLK
}

if {$scope eq "top"} {
    set block [ord::get_db_block]
    set buffers [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^hold[0-9]+$}]
    set timed 0
    foreach name $buffers {
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set ends [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            puts $dump [join [list hold $name none] \t]
            continue
        }
        set path_end [lindex $ends 0]
        set start [get_property $path_end startpoint]
        if {[string first / [get_full_name $start]] < 0} {
            set start_clock [get_name [get_property $path_end startpoint_clock]]
            if {![info exists port_reference($start_clock)]} {
                set port_reference($start_clock) [lindex [at_mean_arrival $start_clock] 3]
            }
            set launch_pin $port_reference($start_clock)
        } else {
            set launch_pin [clock_pin_of $start]
        }
        set capture_pin [get_property $path_end endpoint_clock_pin]
        if {$launch_pin eq "" || $capture_pin eq ""} {
            puts $dump [join [list hold $name none] \t]
            continue
        }
        set buffered 0.0
        set previous ""
        set before ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[regexp {^hold[0-9]+$} [get_full_name [$pin instance]]] && [get_property $pin direction] eq "output"} {
                set buffered [expr {$buffered + $arrival - $before}]
            }
            set before $previous
            set previous $arrival
        }
        puts $dump [join [list hold $name [get_full_name $start] [get_full_name [get_property $path_end endpoint]] \
            [format %.3f [get_property $path_end slack]] [format %.3f $buffered] \
            [get_full_name $launch_pin] {*}[arrivals $launch_pin] [get_full_name $capture_pin] {*}[arrivals $capture_pin]] \t]
        incr timed
    }
    puts $dump "# hold buffers [llength $buffers] timed $timed"
}
puts $dump "# registers $registers"
close $dump
puts "clock offsets: $scope at $corner in $mode, $registers registers"
