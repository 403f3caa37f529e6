# CLOCKS
create_clock -name core_clk -period 909 [get_ports clk]

source [file join [file dirname [info script]] common.sdc]

# SRAM VIEWS
# The SRAM views are typical only, so their delays carry a 10% derate each way on top of the design's.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# PORT GROUPS
set spine_inputs [get_ports {rst_n lane_valid lane_data rsp_ready fill_valid fill_data inv_valid inv_data err_inject
                             bist_start}]
set arbiter_inputs [get_ports miss_ready]
set arbiter_outputs [get_ports miss_valid]
set spine_outputs [get_ports {credit_return rsp_valid rsp_port rsp_data miss_data fill_credit inv_done busy init_done
                              parity_error fill_drop err_inject_used bist_done bist_fail scan_out}]

# LOADS
set_load 4 $arbiter_outputs
set_load 4 $spine_outputs

source /opt/signoff/sdc.tcl

# SPINE INPUTS
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 540 $spine_inputs
set_input_delay {*}$core_outside -min 0 $spine_inputs

# SPINE OUTPUTS
set_output_delay {*}$core_outside -max 699 $spine_outputs
set_output_delay {*}$core_outside -min 0 $spine_outputs

# MISS ARBITER LOOP
# The miss arbiter grants combinationally on the miss_valid of all slices and returns miss_ready in
# the same cycle, so both ends of that loop get less time than the other ports.
set_output_delay {*}$core_outside -max 739 $arbiter_outputs
set_output_delay {*}$core_outside -min 0 $arbiter_outputs
set_input_delay {*}$core_outside -max 640 $arbiter_inputs
set_input_delay {*}$core_outside -min 0 $arbiter_inputs
