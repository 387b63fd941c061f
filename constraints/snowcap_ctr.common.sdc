# uncertainty
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# register port crossings
# A held bus is launched no later than the request or acknowledge that announces it, and its
# receiver uses it only after the second synchronizer flop, at least one full cycle of the
# receiving clock after the launch. The shorter receiving clock is the core's, so each bound is
# one core period at the 150 MHz grade, in both modes.
set crossing_bound 6.667

# register port to core
# The request, write flag, address and write data cross from reg_clk into the core. The request
# passes a two-flop synchronizer, and the rest is held stable while the synchronized request is
# high.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold relation exists between the asynchronous clocks, the bound above covers the crossing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# core to register port
# The acknowledge and the core idle flag cross into reg_clk through two-flop synchronizers,
# and the read data is held in a core register while the acknowledge is high.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold relation exists between the asynchronous clocks, the bound above covers the crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
