# MODE
# Scan shift: test_clk reaches every flop through the clock selects and the gates' test enables,
# and the reset synchronizers pass the pins straight through.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

# CLOCKS
create_clock -name test_clk -period 10000 [get_ports test_clk]

source [file join [file dirname [info script]] common.sdc]

# LOADS
set_load 4 [get_ports {lk*_req_ready lk*_rsp_valid lk*_rsp_data* reg_ack reg_rdata* scan_out*}]
set_load 10 [get_ports {miss_valid miss_data* fill_ready inv_ready inv_done}]

source /opt/signoff/sdc.tcl

# PORTS
# clk and reg_clk reach only the unselected leg of their clock selects, so they get no delay here.
set test_outside [at_mean_arrival test_clk]
set shift_inputs [get_ports {lk*_req_valid lk*_req_data* lk*_rsp_ready miss_ready fill_valid fill_data* inv_valid inv_data*
                             rst_n reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in*}]
set_input_delay {*}$test_outside -max 4000 $shift_inputs
set_input_delay {*}$test_outside -min 0 $shift_inputs
set_output_delay {*}$test_outside -max 4000 [all_outputs]
set_output_delay {*}$test_outside -min 0 [all_outputs]
