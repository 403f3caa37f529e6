source [file join [file dirname [info script]] .. flow kindersley_tlb setup.tcl]

set database $::env(TOP_CELLS_ODB)
set parasitics $::env(TOP_CELLS_SPEF)
set out $::env(TOP_CELLS_OUT)
foreach file [list $database $parasitics $block_liberty(slow)] {
    if {![file readable $file]} {
        error "top cells: no file $file"
    }
}

read_libraries slow
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "top cells: $database holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

# CELLS
# One line a cell, with its master's class and its centre in um.
set placed 0
set cells [open $out.cells w]
puts $cells "# instance\tmaster\tmaster_type\tsequential\tstatus\tx_um\ty_um"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set status [$inst getPlacementStatus]
    if {$status ni {NONE UNPLACED}} {
        incr placed
    }
    set box [$inst getBBox]
    puts $cells [join [list [$inst getName] [$master getName] [$master getType] [$master isSequential] $status \
        [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
        [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]] \t]
}
puts $cells "# instances [llength [$block getInsts]] placed $placed"
close $cells

# CONNECTIONS
# One line a pin of a signal or clock net; ports stand under the instance name PORT.
set pins [open $out.pins w]
puts $pins "# net\tnet_type\tinstance\tpin\tdirection"
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    set name [$net getName]
    foreach iterm [$net getITerms] {
        set inst [[$iterm getInst] getName]
        puts $pins [join [list $name $type $inst [[$iterm getMTerm] getName] [$iterm getIoType]] \t]
    }
    foreach bterm [$net getBTerms] {
        puts $pins [join [list $name $type PORT [$bterm getName] [$bterm getIoType]] \t]
    }
}
close $pins

# CLOCK ARRIVALS
# Functional mode at the slow corner with the extracted parasitics. From each clock's source the walk follows
# every pin that the timer places on a clock network, so data pins of gates and flops end it.
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $constraint_dir/${level}_func.sdc
set_propagated_clock [all_clocks]

proc clock_names {pin} {
    join [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]] ,
}

set arrivals [open $out.clock w]
puts $arrivals "# instance\tpin\tdirection\tclocks\tlate_rise_ps\tearly_rise_ps"
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_full_name $source]
        puts $arrivals [join [list PORT $port INPUT [get_name $clock] \
            [get_property $source arrival_max_rise] [get_property $source arrival_min_rise]] \t]
        lappend pending [[$block findBTerm $port] getNet]
    }
}
array set seen {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set sta_pins {}
        foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
            dict set sta_pins [get_property $pin lib_pin_name] $pin
        }
        set pin_name [[$iterm getMTerm] getName]
        if {![dict exists $sta_pins $pin_name]} continue
        set pin [dict get $sta_pins $pin_name]
        set clocks [clock_names $pin]
        if {$clocks eq ""} continue
        puts $arrivals [join [list [$inst getName] $pin_name INPUT $clocks \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
        foreach output [$inst getITerms] {
            if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
            set output_name [[$output getMTerm] getName]
            if {![dict exists $sta_pins $output_name]} continue
            set pin [dict get $sta_pins $output_name]
            set clocks [clock_names $pin]
            if {$clocks eq ""} continue
            puts $arrivals [join [list [$inst getName] $output_name OUTPUT $clocks \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
            lappend pending [$output getNet]
        }
    }
}
close $arrivals
puts "top cells: $placed of [llength [$block getInsts]] instances placed, [array size seen] clock nets"
