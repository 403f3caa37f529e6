# PORT GROUPS
# Expands a group into port names: a plain name gives the port or all its bits, name[a:b] a range of bits.
proc group_ports {block group} {
    set names {}
    foreach item $group {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> base first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend names "$base\[$bit\]"
            }
        } elseif {[$block findBTerm $item] ne "NULL"} {
            lappend names $item
        } else {
            set bits {}
            set prefix "$item\["
            foreach port [$block getBTerms] {
                set name [$port getName]
                if {[string first $prefix $name] == 0} {
                    lappend bits [string trimright [string range $name [string length $prefix] end] "\]"]
                }
            }
            if {![llength $bits]} {
                error "pins: no port $item"
            }
            foreach bit [lsort -integer $bits] {
                lappend names "$item\[$bit\]"
            }
        }
    }
    return $names
}


# Places ports one after another from a start point, stepping in x along a north or south edge and in y along a
# west or east edge; each pin goes onto the nearest free track at the die edge.
proc place_pin_row {ports layer x y step_x step_y} {
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $step_x}]
        set y [expr {$y + $step_y}]
    }
}
