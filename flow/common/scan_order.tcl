# CHAIN ORDER BY CLOCK BRANCH
# Flops on one leaf net of the tree are chained next to each other, because a shift step that launches and
# captures on the same edge needs no hold buffer.
proc restitch_scan_chains_by_clock {placed_chain_file first_stage_patterns chain_file} {
    set block [ord::get_db_block]
    set chains {}
    set input [open $placed_chain_file]
    while {[gets $input line] >= 0} {
        lassign $line chain position name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan: $name of $placed_chain_file is not in the design"
        }
        dict lappend chains $chain $inst
    }
    close $input

    set scan_enable [port_net $block scan_en]
    set listing [open $chain_file w]
    set hops_before 0
    set hops_after 0
    set length_before 0
    set length_after 0
    dict for {chain flops} $chains {
        set branches {}
        set branch_of {}
        foreach inst $flops {
            set clock_net [[$inst findITerm CLK] getNet]
            set key [expr {$clock_net eq "NULL" ? "none" : [$clock_net getName]}]
            dict lappend branches $key $inst
            lappend branch_of $key
        }
        for {set index 1} {$index < [llength $branch_of]} {incr index} {
            if {[lindex $branch_of $index] ne [lindex $branch_of [expr {$index - 1}]]} {
                incr hops_before
            }
        }
        set order [order_by_branch $branches [lindex $flops 0]]
        set hops_after [expr {$hops_after + [dict size $branches] - 1}]
        set length_before [expr {$length_before + [chain_length $flops]}]
        set length_after [expr {$length_after + [chain_length $order]}]

        if {[matches_any [[lindex $order end] getName] $first_stage_patterns]} {
            for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
                if {![matches_any [[lindex $order $index] getName] $first_stage_patterns]} break
            }
            set moved [lindex $order $index]
            lset order $index [lindex $order end]
            lset order end $moved
        }

        set previous [port_net $block "scan_in\[$chain\]"]
        set position 0
        foreach inst $order {
            puts $listing "$chain [incr position] [$inst getName]"
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
                $output connect $previous
            }
        }
        connect_scan_out $block "scan_out\[$chain\]" $previous
        puts "scan: chain $chain takes [llength $order] flops in [dict size $branches] clock branches"
    }
    close $listing
    puts "scan: shift steps between clock branches, $hops_before before and $hops_after after"
    set dbu [$block getDbUnitsPerMicron]
    puts [format "scan: chain wire between flop origins %.0f um before and %.0f um after" \
        [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}]]
}

# Branches and the flops in each are taken nearest first: the chain starts at the first placed flop, runs
# through its branch from flop to nearest flop, and goes on to the branch whose nearest flop is closest to the
# one it ended on. Long shift wires would load the flops' outputs, which the functional paths share.
proc order_by_branch {branches first} {
    set left {}
    dict for {key flops} $branches {
        dict set left $key [lmap inst $flops {list {*}[$inst getLocation] $inst}]
    }
    lassign [$first getLocation] x y
    dict for {key flops} $branches {
        if {$first in $flops} break
    }
    set order {}
    while {[dict size $left]} {
        set members [dict get $left $key]
        dict unset left $key
        while {[llength $members]} {
            set best 0
            set distance Inf
            set index 0
            foreach member $members {
                set d [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
                if {$d < $distance} {
                    set distance $d
                    set best $index
                }
                incr index
            }
            lassign [lindex $members $best] x y inst
            lappend order $inst
            set members [lreplace $members $best $best]
        }
        set distance Inf
        dict for {other members} $left {
            foreach member $members {
                set d [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
                if {$d < $distance} {
                    set distance $d
                    set key $other
                }
            }
        }
    }
    return $order
}

proc chain_length {flops} {
    set length 0
    set previous ""
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {$previous ne ""} {
            set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
    }
    return $length
}

# A new order leaves buffers driving nothing. Each goes with its output net, until none is left; spare cells,
# whose outputs stay open, are kept.
proc remove_dead_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set dead {}
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            if {[string match spare_* [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
                    lappend dead [list $inst $net]
                }
            }
        }
        if {[llength $dead] == 0} break
        foreach item $dead {
            lassign $item inst net
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    puts "scan: $removed buffers without a load removed"
}
