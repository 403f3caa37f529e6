# CLOCKS
create_clock -name core_clk -period 909 [get_ports clk]

# ON-CHIP VARIATION
# The model writer builds each input's setup and hold check from the derated paths inside the slice, as flat
# timing counts them, and writes the clock-to-output delays without derate, so that the top's own derate
# applies to them once. Without these lines the input checks read 8 to 14 ps kinder than flat timing.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays carry a 10% derate each way on top of the design's.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# PORT DRIVERS AND MODES
# No port has a driver, because the model writer would add the clock port's driver into every arc. The mode
# pins and scan ports stay free, so that a view keeps the arcs of every mode.

# LOADS
set_load 4 [all_outputs]
