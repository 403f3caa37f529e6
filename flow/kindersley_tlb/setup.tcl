set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/settings.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/common/spares.tcl

set level kindersley_tlb
set top_signal_layer M7
set netlist $::env(TOP_NETLIST)
set constraint_dir [file normalize $flow_dir/../constraints]

# SLICE VIEWS
set slice_master tlb_slice
set block_lef $flow_build/$slice_master/$slice_master.lef
set block_liberty(slow) $flow_build/$slice_master/${slice_master}_slow.lib
set block_liberty(typical) $flow_build/$slice_master/${slice_master}_typical.lib
set block_liberty(fast) $flow_build/$slice_master/${slice_master}_fast.lib
set slice_clock_pin clk

# OUTLINE
# From south to north: the port strip, the south row, the spine, the north row and a margin.
# Every band is an even number of rows, so both rows of slices sit on the same rail parity.
set strip_rows 74
set spine_rows 134
set north_rows 16
set side_margin 6.0
set slice_channel 12.0
set slice_halo 0.54
set core_margin_rows 4
set core_margin_sites 20

# LAYERS
# The trunk runs along the spine on M6, which has the least resistance of the horizontal layers, and leaves
# M4 to the lanes.
set min_clock_layer M5

# PINS
set south_pin_layer M5
set west_pin_layer M4
set pin_corner 10.0

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set upper_width 2.0
set upper_pitch 10.0
# M9 straps 8 um apart put two straps of each net under every 16 um bump pad; at 12.5 um a VSS pad covered one,
# and VSS dropped 1.91% against 1.54% for VDD (runs/signoff_002.rst).
set m9_pitch 8.0
set bump_pitch 50.0

# CLOCK GATES
# The DC clock gates need about 30 ps more enable setup than the plain ones up to ICGx5 at the slow corner, and
# the gates whose enables come from the pins have the least time to spare.
lappend dont_use_cells ICGx*DC_ASAP7_75t_*

# THRESHOLD VOLTAGE
# Setup slack in ps above which an SLVT cell goes back to LVT after repair.
set lvt_recovery_margin 40

# SCAN
set scan_chains 2
set scan_band_height 5.4
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_enable_fanout 24
set scan_input_buffer BUFx4f_ASAP7_75t_L
set scan_output_buffer BUFx6f_ASAP7_75t_L
set port_input_buffer BUFx4f_ASAP7_75t_L
set synchronizer_first_stages {*sync*stage1*}

# TIMING AFTER PLACEMENT
# From the clock tree on, every mode is timed at the slow and the fast corner.
set timed_modes {func bist shift}
# Flat timing read the top's input port paths 8 ps worse than the top alone (lk3_rsp_ready into
# u_port_output3, -2.0 against +6.2 ps, runs/power_001.rst), so setup is repaired to 15 ps.
set setup_margin 15
set hold_margin 4

# SPARE CELLS
# One cluster for metal-only changes; at least 1% of the level's cells, each flop and logic cell within reach
# of every kind.
set spare_recipe {
    flop {SDFHx1_ASAP7_75t_L 2}
    nand {NAND2x1_ASAP7_75t_L 2}
    nor {NOR2x1_ASAP7_75t_L 2}
    xor {XOR2x1_ASAP7_75t_L 1}
    inv {INVx2_ASAP7_75t_L 2}
    buf {BUFx2_ASAP7_75t_L 1}
    ao {AO21x1_ASAP7_75t_L 1}
    oa {OA21x2_ASAP7_75t_L 1}
}
set spare_min_count 290
set spare_reach 40.0
