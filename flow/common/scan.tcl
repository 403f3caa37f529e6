# SCAN TWINS
# SDFH has only QN, like DFFHQN, so a swapped flop keeps its polarity and every chain inverts at each stage.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# Replaces every plain flop by its scan twin under the same name and in the same fence, before any timing is read.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin eq ""} {
            if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && ![is_scan_flop $inst]} {
                lappend plain [$inst getName]
            }
            continue
        }
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set swap [odb::dbInst_create $block [$db findMaster $twin] $name]
        if {$group ne "NULL"} {
            $group addInst $swap
        }
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$swap findITerm $pin] connect $net
            }
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped, [llength $plain] sequential cells without a scan twin"
    foreach name [lrange $plain 0 19] {
        puts "scan:   not swapped $name"
    }
    return $swapped
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# CHAIN ORDER
# Flops are split west to east into equal chains; each chain runs in bands from north to south, turning at each
# band's end. A chain never ends on a synchronizer's first stage, whose output would then reach a port.
# The order goes to chain_file, one line per flop (chain, place in the chain, instance), for the shift test.
proc stitch_scan_chains {chains band_height first_stage_patterns chain_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round($band_height * $dbu)}]
    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            lassign [$inst getLocation] x y
            lappend flops [list $x $y $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    set top [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 1}]]
    set scan_enable [port_net $block scan_en]
    set listing [open $chain_file w]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set part [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set keyed [lmap flop $part {
            lassign $flop x y inst
            set row [expr {($top - $y) / $band}]
            list $row [expr {$row % 2 ? -$x : $x}] $inst
        }]
        set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

        set last [expr {[llength $order] - 1}]
        if {[matches_any [[lindex $order end] getName] $first_stage_patterns]} {
            for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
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
            [$inst findITerm SI] connect $previous
            [$inst findITerm SE] connect $scan_enable
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
                $output connect $previous
            }
        }
        connect_scan_out $block "scan_out\[$chain\]" $previous
        puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
    close $listing
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The RTL ties scan_out low; the tie cell goes once the port takes the chain's last flop.
proc connect_scan_out {block name net} {
    set port [$block findBTerm $name]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
        return
    }
    set ties {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            return
        }
    }
    foreach tie $ties {
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
}

# FANOUT TREE
# Buffers a net by location: loads are cut into columns and then into groups of at most max_fanout,
# each group gets a buffer at its centre, and the buffers are grouped again until the driver sees few enough.
proc buffer_fanout_tree {net_name buffer_master max_fanout prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set root [$block findNet $net_name]
    set loads [lmap iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    set stage 0
    set buffers 0
    while {[llength $loads] > $max_fanout} {
        set placed [lmap iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            list $x $y $iterm
        }]
        set groups [expr {([llength $placed] + $max_fanout - 1) / $max_fanout}]
        set columns [expr {int(ceil(sqrt($groups)))}]
        set placed [lsort -integer -index 0 $placed]
        set per_column [expr {int(ceil(double([llength $placed]) / $columns))}]
        set next {}
        for {set column 0} {$column < $columns} {incr column} {
            set strip [lsort -integer -index 1 [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
            for {set first 0} {$first < [llength $strip]} {incr first $max_fanout} {
                set group [lrange $strip $first [expr {$first + $max_fanout - 1}]]
                set name ${prefix}_${stage}_$buffers
                set buffer [odb::dbInst_create $block $master $name]
                set net [odb::dbNet_create $block ${name}_net]
                [$buffer findITerm Y] connect $net
                foreach item $group {
                    set iterm [lindex $item 2]
                    $iterm disconnect
                    $iterm connect $net
                }
                set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
                set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set input [$buffer findITerm A]
                $input connect $root
                lappend next $input
                incr buffers
            }
        }
        set loads $next
        incr stage
    }
    puts "fanout tree: $net_name got $buffers buffers in $stage stages"
}

# Takes out the buffers that repair put behind a port and builds the port's tree anew by place, for a net
# whose case analysis hides its slew from repair.
proc rebuild_fanout_tree {port buffer_master max_fanout prefix} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set buffers {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend buffers [$inst getName]
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $buffers]} {
        remove_buffers $buffers
    }
    buffer_fanout_tree [$root getName] $buffer_master $max_fanout $prefix
}
