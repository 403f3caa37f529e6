# REGISTER ARRIVALS
# The rising arrival of a clock at a pin, midway between early and late, or "" where the clock does not reach it.
proc mid_arrival {pin clock {scene ""}} {
    set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
    sta::redirect_string_begin
    report_arrival {*}$options -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Mid arrivals of the registers that the clock reaches, as {pin arrival ...}. Macros, hardened blocks and clock
# gates are left out, as the port budgets' mean arrival leaves them out.
proc register_arrivals {clock {scene ""}} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
        set arrival [mid_arrival $pin $clock $scene]
        if {$arrival ne ""} {
            lappend arrivals $pin $arrival
        }
    }
    return $arrivals
}

# A hardened block's register count and mean mid arrival from its clock pin, one "name value" line each, for
# the level above.
proc write_clock_sinks {clock path} {
    set arrivals [dict values [register_arrivals $clock]]
    if {![llength $arrivals]} {
        error "$clock reaches no register"
    }
    set out [open $path w]
    puts $out "registers [llength $arrivals]"
    puts $out "mean_arrival_ps [format %.2f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]"
    close $out
}

proc read_clock_sinks {path} {
    set in [open $path]
    set figures [dict create {*}[read $in]]
    close $in
    foreach name {registers mean_arrival_ps} {
        if {![dict exists $figures $name]} {
            error "$path has no $name"
        }
    }
    return $figures
}

# FLAT REFERENCE
# Flat timing counts a port budget from the register nearest the mean arrival over every register of the block,
# the blocks' own included. That mean is estimated here from the level's registers and, for each block clock pin
# that the clock reaches, the block's register count at the pin's arrival plus the block's own mean arrival
# (sinks holds those two figures for the scene's corner).
proc flat_mean_arrival {clock scene block_pins sinks} {
    set own [dict values [register_arrivals $clock $scene]]
    if {![llength $own]} {
        error "$clock reaches no register at $scene"
    }
    set count [llength $own]
    set total [tcl::mathop::+ {*}$own]
    set registers [dict get $sinks registers]
    foreach pin $block_pins {
        set arrival [mid_arrival $pin $clock $scene]
        if {$arrival eq ""} continue
        incr count $registers
        set total [expr {$total + $registers * ($arrival + [dict get $sinks mean_arrival_ps])}]
    }
    if {$count == [llength $own]} {
        error "$clock reaches no block clock pin at $scene"
    }
    puts [format "flat reference: %s at %s, own mean %.1f ps, flat mean %.1f ps" $clock $scene \
        [expr {[tcl::mathop::+ {*}$own] / [llength $own]}] [expr {$total / $count}]]
    expr {$total / $count}
}
