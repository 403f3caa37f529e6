# CLOCKS
create_clock -name core_clk -period 909 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name test_clk -period 10000 [get_ports test_clk]

# ON-CHIP VARIATION
# The model writer derates the paths behind each port's setup and hold check but not the delays to the outputs,
# so the chip's own derate applies to those once. Without these lines the input checks read 19 to 41 ps better
# than flat timing (runs/handoff_001.rst).
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVERS AND MODES
# No port has a driver, because the model writer would add the clock port's driver into every arc. The mode
# pins and scan ports stay free, so that one view holds the arcs of every mode.

# LOADS
set_load 4 [get_ports {lk*_req_ready lk*_rsp_valid lk*_rsp_data* reg_ack reg_rdata* scan_out*}]
set_load 10 [get_ports {miss_valid miss_data* fill_ready inv_ready inv_done}]
