# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 straps are the block's supply pins. VDD strap centres lie at the core's middle plus whole pitches and VSS
# centres half a pitch off, so the pattern is symmetric about the horizontal centre line and an MX copy in the
# north row offers the top the same straps as an R0 copy in the south row.
set core_height [expr {$core_y1 - $core_y0}]
set vdd_offset [expr {fmod($core_height / 2.0, $m6_pitch)}]
set vss_offset [expr {fmod($core_height / 2.0 + $m6_pitch / 2.0, $m6_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2.0 - $m5_width}] -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $vdd_offset -nets VDD
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $vss_offset -nets VSS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs take their supply on M4 rails across the whole macro; denser M5 straps over them carry it up to M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $bank_master $spill_master] -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing [expr {$macro_m5_pitch / 2.0 - $m5_width}] \
    -pitch $macro_m5_pitch -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# A supply net whose shapes do not all join stops the flow here.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
