# core clock, 150 MHz
create_clock -name clk -period 6.667 [get_ports clk]

# register-port clock
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

# test pins
# scan_mode is static and low in functional operation
set_case_analysis 0 [get_ports scan_mode]
# scan_en selects the scan path only while shifting
set_case_analysis 0 [get_ports scan_en]

# spare flops
set spare_outputs [get_pins -quiet spare_*_flop_*/Q]
if {[llength $spare_outputs]} {
  # Each spare flop sits behind one of its cluster's two gates, and both gates have their
  # enable tied low and their test enable on scan_mode, so in functional operation the spare
  # flops are not clocked and hold the value that the core reset gave them. Their outputs, which
  # feed only the next flop's scan input, are held at it.
  set_case_analysis 0 $spare_outputs
}

source [file join [file dirname [info script]] snowcap_ctr.common.sdc]

# register port crossings
# A held bus is launched no later than the request or acknowledge that announces it, and its
# receiver uses it only after the second synchronizer flop, at least one full cycle of the
# receiving clock after the launch. The shorter receiving clock is the core's, so each bound is
# one core period at the 150 MHz grade.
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

# channelizer, on clk
set channelizer_inputs [get_ports {in_valid in_i[*] in_q[*] in_carrier[*] in_frame}]
set_input_delay {*}[at_mean_arrival clk] -max 3.0 $channelizer_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $channelizer_inputs
set_output_delay {*}[at_mean_arrival clk] -max 3.0 [get_ports in_ready]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports in_ready]

# decoder, on clk
set_input_delay {*}[at_mean_arrival clk] -max 3.4 [get_ports out_ready]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports out_ready]
set decoder_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}[at_mean_arrival clk] -max 3.4 $decoder_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $decoder_outputs

# register port, on reg_clk
set host_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}[at_mean_arrival reg_clk] -max 11.0 $host_inputs
set_input_delay {*}[at_mean_arrival reg_clk] -min 0.0 $host_inputs
set host_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}[at_mean_arrival reg_clk] -max 11.0 $host_outputs
set_output_delay {*}[at_mean_arrival reg_clk] -min 0.0 $host_outputs

# resets
# The raw resets are asynchronous and enter only the reset synchronizers. Each is launched
# from its own clock so that the path is timed, and the bound of one core period below
# replaces that clock's setup relation.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
# one core period from the pin to the first synchronizer stage
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# the synchronizers resolve the release, so no hold relation applies
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# scan chains
# The chains are idle in functional operation, with scan_en low. Their ports are launched and
# captured on their chain's clock so that the paths are timed, and the bounds below stand in
# for budgets, which only the shift mode gives.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk 0.0 $core_scan_in
set_output_delay -clock clk 0.0 $core_scan_out
set_input_delay -clock reg_clk 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock reg_clk 0.0 [get_ports {scan_out[7]}]
# one core period into the first flop of each chain
set_max_delay $crossing_bound -from [get_ports {scan_in[*]}]
# one core period from the last flop of each chain
set_max_delay $crossing_bound -to [get_ports {scan_out[*]}]
