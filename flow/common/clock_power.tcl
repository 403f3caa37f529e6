# CLOCK BUFFER SIZES
# Only each buffer's master is swapped, so the placement, the tree's shape and its wires stay as built.

# Buffers of the tree under net root, reached through buffers only, each with its depth.
proc clock_tree_buffers {root} {
    set found {}
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net depth
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            set inst [$load getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            lappend found [list $depth $inst]
            lappend pending [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

# Worst slew in ps at the loads of an instance's output net, over the corners read.
proc load_slew_ps {inst} {
    set worst 0.0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# sizes: buffer masters from the weakest to the strongest. Returns the number of buffers made smaller.
proc downsize_clock_buffers {roots sizes slew_aim_ps} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set buffers {}
    foreach root $roots {
        lappend buffers {*}[clock_tree_buffers [$block findNet $root]]
    }
    set changed 0
    set counts [dict create]
    foreach item [lsort -integer -decreasing -index 0 $buffers] {
        set inst [lindex $item 1]
        set master [$inst getMaster]
        set index [lsearch -exact $sizes [$master getName]]
        if {$index <= 0} continue
        set before [load_slew_ps $inst]
        foreach smaller [lrange $sizes 0 [expr {$index - 1}]] {
            $inst swapMaster [$db findMaster $smaller]
            set slew [load_slew_ps $inst]
            if {$slew <= $slew_aim_ps} {
                incr changed
                dict incr counts "[$master getName] -> $smaller"
                break
            }
            $inst swapMaster $master
        }
    }
    puts "clock buffer sizes: [llength $buffers] buffers in the tree, $changed made smaller (aim $slew_aim_ps ps)"
    dict for {change count} $counts {
        puts "clock buffer sizes: $count $change"
    }
    return $changed
}
