# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1/M2 rails and M5/M6 straps feed the top's own cells in the strip, spine and channels. M7 straps run over
# the slices and land on their M6 supply pins. M8 and M9 carry power only, M9 at a pitch that puts two straps
# of each net under every bump.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2.0 - $m5_width}] -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2.0 - $m6_width}] -pitch $m6_pitch -offset 0.3
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing [expr {$upper_pitch / 2.0 - $upper_width}] \
    -pitch $upper_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing [expr {$m9_pitch / 2.0 - $upper_width}] \
    -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6, V7 and V8 arrays inside the kit's spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_master -halo $slice_halo
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen

# A supply net whose shapes do not all join stops the flow here. The top's grid has no pins: the bumps feed it.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals
}

# BUMPS
# VDD and VSS bumps alternate on a 50 um checkerboard over the whole block. Each bump's source points are
# the M9 straps of its net under a 16 um pad; the list is the input of the drop analysis.
file mkdir $flow_build/$level
set bump_file [open $flow_build/$level/bumps.csv w]
puts $bump_file "net,x_um,y_um"
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set x_start [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set y_start [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        puts $bump_file [format "%s,%.3f,%.3f" $net [expr {$x_start + $column * $bump_pitch}] [expr {$y_start + $row * $bump_pitch}]]
    }
}
close $bump_file
