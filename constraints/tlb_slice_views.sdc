# The slice's timing views for the top are written from this file. It leaves the mode pins and scan
# ports free, so that a view keeps the arcs of every mode, and it has no port drivers, because the
# model writer would add the clock port's driver into every arc.

# CLOCKS
create_clock -name core_clk -period 909 [get_ports clk]

# LOADS
set_load 4 [all_outputs]
