# CLOCKS
create_clock -name core_clk -period 909 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

source [file join [file dirname [info script]] common.sdc]

# PORT GROUPS
set lookup_inputs [get_ports {lk*_req_valid lk*_req_data* lk*_rsp_ready}]
set lookup_outputs [get_ports {lk*_req_ready lk*_rsp_valid lk*_rsp_data*}]
set walker_inputs [get_ports {miss_ready fill_valid fill_data* inv_valid inv_data*}]
set walker_outputs [get_ports {miss_valid miss_data* fill_ready inv_ready inv_done}]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set scan_outputs [get_ports scan_out*]

# LOADS
set_load 4 $lookup_outputs
set_load 10 $walker_outputs
set_load 4 $register_outputs
set_load 4 $scan_outputs

source /opt/signoff/sdc.tcl

# LOOKUP PORTS
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 360 $lookup_inputs
set_input_delay {*}$core_outside -min 0 $lookup_inputs
set_output_delay {*}$core_outside -max 360 $lookup_outputs
set_output_delay {*}$core_outside -min 0 $lookup_outputs

# MISS, FILL AND INVALIDATE PORTS
set_input_delay {*}$core_outside -max 450 $walker_inputs
set_input_delay {*}$core_outside -min 0 $walker_inputs
set_output_delay {*}$core_outside -max 450 $walker_outputs
set_output_delay {*}$core_outside -min 0 $walker_outputs

# REGISTER PORT
set register_outside [at_mean_arrival reg_clk]
set_input_delay {*}$register_outside -max 4000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# REGISTER PORT CROSSING
# The request and the acknowledge cross through two-flop synchronizers, and the command and the read
# data are held in registers that stay stable while the other side samples them. These paths need a
# bound and no clock relation: one core period keeps every bit settled before its synchronized control.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold has no meaning between the two unrelated clocks of the handshake.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# RESETS
# Both resets are asynchronous at the pins and enter two-flop synchronizers. The bound keeps the wire
# from each pin to its first stage short, and hold does not apply to an asynchronous input.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# SCAN OUTPUTS
# The chain ends carry nothing outside shift, where test_clk times them against 4 ns. The delay
# only marks them as outputs of this mode, and the false path then cuts them.
set_output_delay {*}$core_outside -max 450 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_false_path -to $scan_outputs
