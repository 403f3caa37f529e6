# SPARE CELLS
# A recipe is a dict of kind {master count}. Cells are named spare_<cluster>_<kind><n>, and each cluster's tie
# cell spare_<cluster>_tie drives its tie net spare_<cluster>_low.

# Flops and logic cells, as the power report's cell kinds class them, by their centres in database units.
proc spare_targets {} {
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set name [$inst getName]
        set cell [$master getName]
        if {[string match spare_* $name] || ![string match *_ASAP7_75t_* $cell]} continue
        if {[regexp {^(ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} $cell]} continue
        if {[regexp {(^|\.)u_\w*clock_mux\.u_select$} $name]} continue
        if {[regexp {^(BUF|HB|INV|CKINV)} $cell] && ![regexp {^(_\d+_|[ug]_\S+)$} $name]} continue
        set box [$inst getBBox]
        lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name]
    }
    return $targets
}

proc manhattan {ax ay bx by} {
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Index of the nearest centre and its distance.
proc nearest_centre {x y centres} {
    set best -1
    set distance Inf
    set index 0
    foreach centre $centres {
        set d [manhattan $x $y {*}$centre]
        if {$d < $distance} {
            set distance $d
            set best $index
        }
        incr index
    }
    list $best $distance
}

# Clock gates whose gated clock reaches flops alone, so that a spare flop never joins a slice's or a macro's clock.
proc spare_clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set flops_only 1
        foreach load [$net getITerms] {
            if {$load eq $output} continue
            if {![regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
                set flops_only 0
                break
            }
        }
        if {$flops_only} {
            lassign [$inst getLocation] x y
            lappend gates [list $x $y $net]
        }
    }
    if {![llength $gates]} {
        error "spares: no clock gate that clocks flops alone"
    }
    return $gates
}

proc place_spare_cells {recipe min_count reach_um} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # RECIPE
    set per_cluster 0
    dict for {kind entry} $recipe {
        lassign $entry master_name count
        if {[$db findMaster $master_name] eq "NULL"} {
            error "spares: no master $master_name for $kind"
        }
        incr per_cluster $count
    }

    # TARGETS IN BINS
    # Bins of 2 um keep the clustering fast; each carries its weight and mean position.
    set bin [expr {2 * $dbu}]
    set targets [spare_targets]
    if {![llength $targets]} {
        error "spares: no flops or logic cells to cover"
    }
    array set sum_x {}
    array set sum_y {}
    array set weight {}
    foreach target $targets {
        lassign $target x y
        set key [expr {$x / $bin}],[expr {$y / $bin}]
        if {![info exists weight($key)]} {
            set sum_x($key) 0
            set sum_y($key) 0
            set weight($key) 0
        }
        incr sum_x($key) $x
        incr sum_y($key) $y
        incr weight($key)
    }
    set points {}
    foreach key [lsort [array names weight]] {
        lappend points [list [expr {$sum_x($key) / $weight($key)}] [expr {$sum_y($key) / $weight($key)}] $weight($key)]
    }

    # FIRST CENTRES
    # The bin nearest the mean position starts; each next one is the bin farthest from those taken.
    set clusters [expr {($min_count + $per_cluster - 1) / $per_cluster}]
    set mean_x [expr {[tcl::mathop::+ {*}[lmap target $targets {lindex $target 0}]] / [llength $targets]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap target $targets {lindex $target 1}]] / [llength $targets]}]
    lassign [nearest_centre $mean_x $mean_y [lmap point $points {lrange $point 0 1}]] first
    set centres [list [lrange [lindex $points $first] 0 1]]
    while {[llength $centres] < $clusters} {
        set farthest {}
        set far -1
        foreach point $points {
            set distance [lindex [nearest_centre {*}[lrange $point 0 1] $centres] 1]
            if {$distance > $far} {
                set far $distance
                set farthest [lrange $point 0 1]
            }
        }
        lappend centres $farthest
    }

    # K-MEANS
    for {set pass 0} {$pass < 20} {incr pass} {
        set totals [lrepeat [llength $centres] {0 0 0}]
        foreach point $points {
            lassign $point x y w
            set index [lindex [nearest_centre $x $y $centres] 0]
            lassign [lindex $totals $index] tx ty tw
            lset totals $index [list [expr {$tx + $x * $w}] [expr {$ty + $y * $w}] [expr {$tw + $w}]]
        }
        set moved {}
        foreach total $totals centre $centres {
            lassign $total tx ty tw
            lappend moved [expr {$tw ? [list [expr {$tx / $tw}] [expr {$ty / $tw}]] : $centre}]
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    # A mean can fall between two groups, on a macro or in an empty channel: each centre moves onto its nearest bin.
    set positions [lmap point $points {lrange $point 0 1}]
    set centres [lmap centre $centres {lindex $positions [lindex [nearest_centre {*}$centre $positions] 0]}]
    set from_count [llength $centres]

    # COVERAGE
    # Centres are planned 5 um inside the reach, since legalisation spreads a cluster's cells by a few microns
    # and repair moves logic after the spares are fixed.
    set plan_reach [expr {($reach_um - 5.0) * $dbu}]
    while 1 {
        set far -1
        set farthest {}
        set uncovered {}
        foreach point $points {
            set distance [lindex [nearest_centre {*}[lrange $point 0 1] $centres] 1]
            if {$distance > $plan_reach} {
                lappend uncovered $point
                if {$distance > $far} {
                    set far $distance
                    set farthest [lrange $point 0 1]
                }
            }
        }
        if {![llength $uncovered]} break
        # The new centre goes to the middle of the uncovered bins near the farthest one, if that still reaches it.
        set tx 0
        set ty 0
        set tw 0
        foreach point $uncovered {
            lassign $point x y w
            if {[manhattan $x $y {*}$farthest] <= $plan_reach} {
                set tx [expr {$tx + $x * $w}]
                set ty [expr {$ty + $y * $w}]
                incr tw $w
            }
        }
        set centre [lindex $positions [lindex [nearest_centre [expr {$tx / $tw}] [expr {$ty / $tw}] $positions] 0]]
        if {[manhattan {*}$centre {*}$farthest] > $plan_reach} {
            set centre $farthest
        }
        lappend centres $centre
    }
    puts "spares: [llength $centres] clusters, $from_count for the count of $min_count and\
        [expr {[llength $centres] - $from_count}] more for the reach"

    # CELLS
    set gates [spare_clock_gates]
    set rows [spare_rows]
    set created 0
    set cluster 0
    foreach centre $centres {
        incr created [add_spare_cluster $recipe $cluster {*}$centre $gates $rows]
        incr cluster
    }
    puts "spares: $created cells and $cluster tie cells placed, [llength $gates] clock gates to choose from"
}

proc spare_rows {} {
    lsort -integer -index 0 [lmap row [[ord::get_db_block] getRows] {list [[$row getBBox] yMin] $row}]
}

# One cluster of the recipe with its tie cell, laid out at (x, y); returns the number of spares made.
proc add_spare_cluster {recipe cluster x y gates rows} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${cluster}_tie]
    set low [odb::dbNet_create $block spare_${cluster}_low]
    [$tie findITerm L] connect $low
    set clock [lindex [lindex $gates [lindex [nearest_centre $x $y [lmap gate $gates {lrange $gate 0 1}]] 0]] 2]
    set cells [list $tie]
    set created 0
    dict for {kind entry} $recipe {
        lassign $entry master_name count
        set master [$db findMaster $master_name]
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_$kind$n]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                set pin [$inst findITerm [$mterm getName]]
                if {[$master isSequential] && [$mterm getName] eq "CLK"} {
                    $pin connect $clock
                } else {
                    $pin connect $low
                }
            }
            # A dont_touch flop stops the tree builder, so only the gates are held.
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
            lappend cells $inst
            incr created
        }
    }
    $tie setDoNotTouch 1
    $low setDoNotTouch 1
    place_spare_cluster $cells $x $y $rows
    return $created
}

# Lays a cluster's cells side by side on the row at its centre and the rows above and below it, for the
# detailed placement to legalise.
proc place_spare_cluster {cells x y rows} {
    set index 0
    foreach row $rows {
        if {[lindex $row 0] >= $y} break
        incr index
    }
    set index [expr {max(1, min($index, [llength $rows] - 2))}]
    set lanes [lrange $rows [expr {$index - 1}] [expr {$index + 1}]]
    set widths {0 0 0}
    set lane_cells {{} {} {}}
    foreach inst $cells {
        set lane [lsearch -integer $widths [tcl::mathfunc::min {*}$widths]]
        lset lane_cells $lane [concat [lindex $lane_cells $lane] $inst]
        lset widths $lane [expr {[lindex $widths $lane] + [[$inst getMaster] getWidth]}]
    }
    foreach lane $lanes members $lane_cells width $widths {
        set row [lindex $lane 1]
        set left [expr {$x - $width / 2}]
        foreach inst $members {
            $inst setOrient [$row getOrient]
            $inst setLocation $left [lindex $lane 0]
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
        }
    }
}

# Measures on the legal positions how far each flop and logic cell is from a cluster with each kind; returns the
# spare and flop counts, the clusters, the kinds, the farthest cell with its distance, and the cells out of reach.
proc spare_reach {reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # CLUSTERS
    set cells 0
    set flops 0
    array set members {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_([a-z]+)(\d+)?$} [$inst getName] -> cluster kind n]} continue
        if {$kind eq "tie"} continue
        set box [$inst getBBox]
        lappend members($cluster) [list $kind [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        incr cells
        incr flops [[$inst getMaster] isSequential]
    }
    if {![array size members]} {
        error "spares: no spare cells in the design"
    }
    set kinds [lsort -unique [concat {*}[lmap cluster [array names members] {lmap member $members($cluster) {lindex $member 0}}]]]
    set boxes {}
    array set by_kind {}
    foreach cluster [lsort -integer [array names members]] {
        foreach kind $kinds {
            set by_kind($cluster,$kind) {}
        }
        foreach member $members($cluster) {
            lappend by_kind($cluster,[lindex $member 0]) {*}[lrange $member 1 2]
        }
        set xs [lmap member $members($cluster) {lindex $member 1}]
        set ys [lmap member $members($cluster) {lindex $member 2}]
        lappend boxes [list $cluster [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
            [tcl::mathfunc::max {*}$ys]]
    }

    # REACH
    # A cluster's distance to a cell is that of its farthest kind, each kind by its nearest cell. Clusters are
    # tried nearest box first, and the search stops at a box farther than the best cluster found.
    set reach [expr {$reach_um * $dbu}]
    set worst 0
    set worst_name ""
    set missed {}
    foreach target [spare_targets] {
        lassign $target x y name
        set order [lsort -integer -index 0 [lmap box $boxes {
            lassign $box cluster x0 y0 x1 y1
            list [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}] $cluster
        }]]
        set best Inf
        foreach item $order {
            lassign $item near cluster
            if {$near >= $best} break
            set distance 0
            foreach kind $kinds {
                set nearest Inf
                foreach {px py} $by_kind($cluster,$kind) {
                    set nearest [expr {min($nearest, abs($x - $px) + abs($y - $py))}]
                }
                set distance [expr {max($distance, $nearest)}]
            }
            set best [expr {min($best, $distance)}]
        }
        if {$best > $worst} {
            set worst $best
            set worst_name $name
        }
        if {$best > $reach} {
            lappend missed [list $best $x $y $name]
        }
    }
    list $cells $flops [array size members] $kinds [expr {$worst / double($dbu)}] $worst_name $missed
}

# Checks on the legal positions that every flop and logic cell has a cluster with each kind within reach, and
# fixes the spares in place. Where legalisation or repair left a cell out of reach, a cluster is added at the
# farthest such cell and the placement legalised again, up to three times.
proc fix_spare_cells {recipe reach_um} {
    set block [ord::get_db_block]
    for {set round 0} {1} {incr round} {
        lassign [spare_reach $reach_um] cells flops clusters kinds worst worst_name missed
        puts [format "spares: %d cells (%d flops) in %d clusters of kinds %s" $cells $flops $clusters $kinds]
        puts [format "spares: %d flops and logic cells, the farthest %.1f um from a whole cluster (%s)" \
            [llength [spare_targets]] $worst $worst_name]
        if {![llength $missed]} break
        if {$round == 3} {
            error "spares: [llength $missed] flops and logic cells lie farther than $reach_um um from a whole cluster"
        }
        set gates [spare_clock_gates]
        set rows [spare_rows]
        set ids [lmap inst [$block getInsts] {
            if {![regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster]} continue
            set cluster
        }]
        set next [expr {[tcl::mathfunc::max -1 {*}$ids] + 1}]
        set dbu [$block getDbUnitsPerMicron]
        set near [expr {($reach_um - 5.0) * $dbu}]
        set missed [lsort -real -decreasing -index 0 $missed]
        while {[llength $missed]} {
            lassign [lindex $missed 0] distance x y name
            puts [format "spares: %s lies %.1f um from a whole cluster; cluster %d added there" $name \
                [expr {$distance / double($dbu)}] $next]
            add_spare_cluster $recipe $next $x $y $gates $rows
            incr next
            set missed [lmap item $missed {
                if {[manhattan $x $y {*}[lrange $item 1 2]] <= $near} continue
                set item
            }]
        }
        detailed_placement
    }

    # FIX
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}
