source [file join [file dirname [info script]] setup.tcl]

read_db $flow_build/$level/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc rect {box} {
    return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

# SIGNAL PINS
# Listed as they stand along the edges: the south edge from west to east, then the west edge from south to
# north, which is the interface's order. A pin anywhere else is a fault of the layout.
set south {}
set west {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [rect $box]]
            if {[$box yMin] == [$die yMin]} {
                lappend edges south [$box xMin]
            } elseif {[$box xMin] == [$die xMin]} {
                lappend edges west [$box yMin]
            } else {
                error "abstract: pin [$bterm getName] is on neither the south nor the west edge"
            }
        }
    }
    if {![llength $shapes]} {
        error "abstract: pin [$bterm getName] has no shape"
    }
    lassign $edges edge position
    lappend $edge [list $position [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes]
}

# SUPPLY
# The top's M9 straps are the pins of VDD and VSS, where the bumps land; its M8 straps stay as obstructions.
set supply_layer M9
set strap_layer M8
set supply {}
set straps {}
foreach {net use} {VDD POWER VSS GROUND} {
    set shapes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq $supply_layer} {
                lappend shapes [rect $box]
            } elseif {$layer eq $strap_layer} {
                lappend straps [rect $box]
            }
        }
    }
    if {![llength $shapes]} {
        error "abstract: $net has no strap on $supply_layer"
    }
    lappend supply $net $use $shapes
}

# OBSTRUCTIONS
# Every signal layer of the top, up to its highest, is closed over the whole block.
set closed {}
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
        lappend closed [$layer getName]
    }
}

# LEF
set out [open $::env(HANDOFF_DIR)/$level/$level.lef w]
puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $out "MACRO $level\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $level 0 0 ;"
puts $out "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
foreach pin [concat [lsort -integer -index 0 $south] [lsort -integer -index 0 $west]] {
    lassign $pin position name direction use shapes
    puts $out "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT"
    foreach shape $shapes {
        lassign $shape layer box
        puts $out "      LAYER $layer ;\n        $box"
    }
    puts $out "    END\n  END $name"
}
foreach {net use shapes} $supply {
    puts $out "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $supply_layer ;"
    foreach box $shapes {
        puts $out "        $box"
    }
    puts $out "    END\n  END $net"
}
puts $out "  OBS"
foreach layer $closed {
    puts $out "    LAYER $layer ;\n      RECT 0.000 0.000 [microns [$die dx]] [microns [$die dy]] ;"
}
puts $out "    LAYER $strap_layer ;"
foreach box $straps {
    puts $out "      $box"
}
puts $out "  END\nEND $level\n\nEND LIBRARY"
close $out
puts "abstract: [llength $south] pins south, [llength $west] west, [llength $closed] layers closed"
