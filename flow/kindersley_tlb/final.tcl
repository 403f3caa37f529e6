source [file join [file dirname [info script]] setup.tcl]

read_libraries slow
read_db $flow_build/$level/eco.odb
set_layer_settings $top_signal_layer

# FINAL DATABASE
save_stage $level final
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[matches_any [$master getName] $physical_cells]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $flow_build/$level/final.v

# PARASITICS
# One extraction serves every corner: the kit has one set of rules.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/$level/final.spef

# SUPPLY DROP
# The kit's setup gives M8 and M9 no resistance, which stops the drop analysis; they take the values of the
# extraction rules. The bumps feed each net through 16 um pads on its straps. The slices' own current is not
# in this analysis, which checks that every bump reaches the cells and shows the top's share of the drop.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set supply_voltage 0.63
set bumps [open $flow_build/$level/bumps.csv]
gets $bumps
set sources {}
while {[gets $bumps line] >= 0} {
    lassign [split $line ,] net x y
    dict lappend sources $net "$x,$y,16,[expr {$net eq "VDD" ? $supply_voltage : 0.0}]"
}
close $bumps
foreach net {VDD VSS} {
    set file $flow_build/$level/bumps_$net.vsrc
    set out [open $file w]
    puts $out [join [dict get $sources $net] \n]
    close $out
    analyze_power_grid -net $net -vsrc $file -voltage_file $flow_build/$level/final_$net.voltage.csv \
        -error_file $flow_build/$level/final_$net.grid.rpt
}

# SOURCES FOR SIGN-OFF
# The same bumps in the form of sign-off's power sources. A pad joins every M9 strap of its net that it covers
# over the whole of that overlap, so each overlap gets a feed point every source_step um along the strap. One
# point a strap put 6 mV of the drop at the feed points themselves, where the current crowds into the thin M9.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set source_step 2.0
set out [open $flow_build/$level/power_sources.toml w]
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set points {}
    foreach source [dict get $sources $net] {
        lassign [split $source ,] x y
        set x0 [expr {round(($x - 8) * $dbu)}]
        set x1 [expr {round(($x + 8) * $dbu)}]
        set y0 [expr {round(($y - 8) * $dbu)}]
        set y1 [expr {round(($y + 8) * $dbu)}]
        foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            set ix0 [expr {max($x0, $sx0)}]
            set ix1 [expr {min($x1, $sx1)}]
            set iy0 [expr {max($y0, $sy0)}]
            set iy1 [expr {min($y1, $sy1)}]
            if {$ix0 < $ix1 && $iy0 < $iy1} {
                # Along the overlap's long side, with the points centred on the short side.
                set long_x [expr {($ix1 - $ix0) > ($iy1 - $iy0)}]
                set length [expr {$long_x ? $ix1 - $ix0 : $iy1 - $iy0}]
                set count [expr {max(1, int($length / double($source_step * $dbu)) + 1)}]
                for {set i 0} {$i < $count} {incr i} {
                    set along [expr {$count == 1 ? 0.5 : double($i) / ($count - 1)}]
                    if {$long_x} {
                        set px [expr {$ix0 + $along * ($ix1 - $ix0)}]
                        set py [expr {($iy0 + $iy1) / 2.0}]
                    } else {
                        set px [expr {($ix0 + $ix1) / 2.0}]
                        set py [expr {$iy0 + $along * ($iy1 - $iy0)}]
                    }
                    lappend points [format {["M9", %.3f, %.3f]} [expr {$px / $dbu}] [expr {$py / $dbu}]]
                }
            }
        }
    }
    puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out
