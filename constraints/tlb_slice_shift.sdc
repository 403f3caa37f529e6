# MODE
# Scan shift: test_clk comes in on clk through the top's clock select and root gate, and every
# gate inside is open through its test enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

# CLOCKS
create_clock -name test_clk -period 10000 [get_ports clk]

source [file join [file dirname [info script]] common.sdc]

# SRAM VIEWS
# The SRAM views are typical only, so their delays carry a 10% derate each way on top of the design's.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# LOADS
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# The top's 4 ns at its pins plus up to 1 ns of its own wiring gives 5 ns on each side of the slice.
set test_outside [at_mean_arrival test_clk]
set shift_inputs [get_ports {rst_n scan_in lane_valid lane_data rsp_ready miss_ready fill_valid fill_data inv_valid inv_data
                             err_inject bist_start}]
set_input_delay {*}$test_outside -max 5000 $shift_inputs
set_input_delay {*}$test_outside -min 0 $shift_inputs
set_output_delay {*}$test_outside -max 5000 [all_outputs]
set_output_delay {*}$test_outside -min 0 [all_outputs]
