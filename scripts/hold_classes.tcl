set project_dir [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(HOLD_CLASSES_MODE)
set corner $::env(HOLD_CLASSES_CORNER)
set out $::env(HOLD_CLASSES_OUT)
set clock core_clk
if {$mode eq "shift"} {
    set clock test_clk
}

# DESIGN
# The slice alone on its final database, with its own constraints of the mode and sign-off's parasitics.
source $project_dir/flow/common/settings.tcl
foreach file [list $::env(HOLD_CLASSES_ODB) $::env(HOLD_CLASSES_SPEF) $::env(HOLD_CLASSES_CHAINS)] {
    if {![file readable $file]} {
        error "hold classes: no file $file"
    }
}
read_libraries $corner
read_db $::env(HOLD_CLASSES_ODB)
# The parasitics go in ahead of the constraints, as in sign-off, so that the port budgets count from a register
# chosen on extracted arrivals. Read after them, the func budget at the fast corner counted from a register whose
# early arrival is 5.6 ps below sign-off's reference.
read_spef $::env(HOLD_CLASSES_SPEF)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/tlb_slice_$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc mid_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Names as the timer prints them, without the database's escapes.
proc plain {name} {
    string map {\\ ""} $name
}

# The leaf net at a register's clock pin, and the clock gate nearest above it (the clock port where none is).
proc leaf_net {iterm} {
    plain [[$iterm getNet] getName]
}

proc clock_gate {iterm} {
    set net [$iterm getNet]
    set seen {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists ::gate_of_net($name)]} {
            set gate $::gate_of_net($name)
            break
        }
        lappend seen $name
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set gate port
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate [plain [$inst getName]]
            break
        }
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
        if {$net eq "NULL"} {
            set gate [plain [$inst getName]]
        }
    }
    foreach name $seen {
        set ::gate_of_net($name) $gate
    }
    return $gate
}

# Clock pin, arrival, leaf net and gate of a register or an SRAM.
proc clock_terms {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst ne "NULL"} {
        foreach port {CLK clk} {
            set iterm [$inst findITerm $port]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set pin [get_pins $inst_name/$port]
                return [list [get_full_name $pin] [format %.3f [mid_arrival $pin]] [leaf_net $iterm] [clock_gate $iterm]]
            }
        }
    }
    list - - - -
}

set dump [open $out w]
puts $dump "# mode $mode corner $corner clock $clock"

# BUDGET REFERENCE
set reference [at_mean_arrival $clock]
if {[llength $reference] != 4} {
    error "hold classes: $clock has no register to count its port budgets from"
}
set reference_inst [get_full_name [[lindex $reference 3] instance]]
set reference_terms [clock_terms $reference_inst]
puts $dump [join [list reference {*}$reference_terms] \t]

# HOLD PATHS
# The worst hold path through each hold buffer: its ends, the kind of its end pin, its slack, the hold buffers on it
# with the delay of each and of the wire into it, and the clock terms of both registers. A path from a port
# launches at its budget's reference register.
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
    set end [get_property $path_end endpoint]
    set end_name [get_full_name $end]
    if {[string first / [get_full_name $start]] < 0} {
        set start_kind port
        set launch $reference_terms
    } else {
        set start_kind register
        set launch [clock_terms [get_full_name [$start instance]]]
    }
    if {[string first / $end_name] < 0} {
        set end_kind port
        set capture [list - - - -]
    } else {
        set end_cell [$end instance]
        set end_master [get_property $end_cell ref_name]
        set end_pin [get_property $end lib_pin_name]
        if {[[[$block findInst [get_full_name $end_cell]] getMaster] isBlock]} {
            set end_kind macro
        } elseif {[string match SDFH* $end_master] && $end_pin eq "SI"} {
            set end_kind scan
        } elseif {[string match *DFF* $end_master] || [string match SDF* $end_master]} {
            set end_kind data
        } else {
            set end_kind other
        }
        set capture [clock_terms [get_full_name $end_cell]]
    }

    set delays {}
    set previous ""
    set before ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set owner [get_full_name [$pin instance]]
        if {[regexp {^hold[0-9]+$} $owner] && [get_property $pin direction] eq "output"} {
            lappend delays $owner:[format %.3f [expr {$arrival - $before}]]
        }
        set before $previous
        set previous $arrival
    }
    puts $dump [join [list hold $name [get_full_name $start] $end_name $start_kind $end_kind \
        [format %.3f [get_property $path_end slack]] [join $delays ,] {*}$launch {*}$capture] \t]
    incr timed
}

# SCAN CHAIN ORDER
# Each consecutive pair of the chains file, scan_in first, with both clock pins' terms and the hold buffers on the
# wire between them, counted back from the capturing flop's SI through buffers and inverters alone.
set chains [open $::env(HOLD_CLASSES_CHAINS)]
set pairs 0
set last_chain ""
while {[gets $chains line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3} {
        error "hold classes: unparsed chains line '$line'"
    }
    lassign $line chain position escaped
    set inst_name [string map {\\ ""} $escaped]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "hold classes: chain $chain position $position names no instance ($inst_name)"
    }
    if {$chain ne $last_chain} {
        set launch_name scan_in\[$chain\]
        set launch $reference_terms
        set last_chain $chain
    }
    set capture [clock_terms $inst_name]

    set hold_buffers 0
    set net [[$inst findITerm SI] getNet]
    set driver_name -
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set driver_name [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
            break
        }
        set driver_inst [$driver getInst]
        set driver_name [plain [$driver_inst getName]]
        set master [[$driver_inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} break
        if {[regexp {^hold[0-9]+$} $driver_name]} {
            incr hold_buffers
        }
        set net [[$driver_inst findITerm A] getNet]
    }
    puts $dump [join [list pair $chain $position $launch_name $inst_name $driver_name $hold_buffers {*}$launch \
        {*}$capture] \t]
    incr pairs
    set launch_name $inst_name
    set launch $capture
}
close $chains

puts $dump "# hold buffers [llength $buffers] timed $timed pairs $pairs"
close $dump
puts "hold classes: $mode at $corner, [llength $buffers] hold buffers, $timed timed, $pairs chain pairs"
