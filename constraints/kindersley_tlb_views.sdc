# The top's timing views for chip integration are written from this file. As for the slice's views, the mode
# pins and scan ports stay free, so that one view holds the arcs of every mode, and no port has a driver,
# because the model writer would add the clock port's driver into every arc.
# The derates stay, unlike in the slice's views. The model writer builds each port's setup and hold check from
# the derated data and clock paths inside the block, as flat timing counts them, but writes the delays to the
# outputs without derate, so that the chip's own derate applies to them as to any cell. Without the derates
# here the input checks read 19 to 41 ps better than flat timing.

# CLOCKS
create_clock -name core_clk -period 909 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name test_clk -period 10000 [get_ports test_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# LOADS
set_load 4 [get_ports {lk*_req_ready lk*_rsp_valid lk*_rsp_data* reg_ack reg_rdata* scan_out*}]
set_load 10 [get_ports {miss_valid miss_data* fill_ready inv_ready inv_done}]
