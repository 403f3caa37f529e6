set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/settings.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/common/spares.tcl

set level tlb_slice
set top_signal_layer M6
set netlist $::env(SLICE_NETLIST)
set constraint_dir [file normalize $flow_dir/../constraints]

# OUTLINE
# The core is sized for the measured cell area at 53% utilization, keeping the planned 164 x 114 shape.
set target_util 0.53
set planned_width 164.0
set planned_height 114.0
set core_margin_sites 20
set core_margin_rows 8

# MACRO CHANNELS
set macro_halo 2.0
set hold_strip 4.0

# PINS
set pin_layer M5
set pin_min_pitch 0.192

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set macro_m5_pitch 2.7

# THRESHOLD VOLTAGE
# Setup slack in ps above which an SLVT cell goes back to LVT after repair.
set lvt_recovery_margin 40

# SCAN
set scan_chains 2
set scan_band_height 5.4
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_enable_fanout 24
# Synchronizer first stages, by instance name; no chain may end on one.
set synchronizer_first_stages {*sync*stage1*}

# TIMING AFTER PLACEMENT
# From the clock tree on, every mode is timed at the slow and the fast corner.
set timed_modes {func bist shift}
set setup_margin 5
set hold_margin 8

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
set spare_min_count 270
set spare_reach 40.0
