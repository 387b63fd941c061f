# scan shift clocks, 25 MHz
# The tester drives both clocks from one edge, so in test reg_clk is in phase with clk.
create_clock -name clk -period 40.0 [get_ports clk]
create_generated_clock -name reg_clk -source [get_ports clk] -divide_by 1 [get_ports reg_clk]

# test pins
# scan_mode is static and high through test, bypassing the reset synchronizers and opening
# the clock gates
set_case_analysis 1 [get_ports scan_mode]

# spare flops
set spare_enables [get_pins -quiet spare_*_gate_*/GATE]
if {[llength $spare_enables]} {
  # scan_mode opens both spare gates of a cluster as it opens every gate, but the timer takes a
  # gate whose enable is tied low as closed, whatever its test enable. Each enable is given the
  # value that the test enable gives the gate's latch, so that every spare flop is clocked and
  # its link in the chain is timed.
  set_case_analysis 1 $spare_enables
}

source [file join [file dirname [info script]] snowcap_ctr.common.sdc]

# tester budget, 40% of the shift period on every port
set budget 16.0

# ports on clk
set core_inputs [get_ports {in_valid in_i[*] in_q[*] in_carrier[*] in_frame out_ready rst_n
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {in_ready out_valid out_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival clk] -max $budget $core_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $core_inputs
set_output_delay {*}[at_mean_arrival clk] -max $budget $core_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $core_outputs

# ports on reg_clk
set port_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n scan_in[7]}]
set port_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}[at_mean_arrival reg_clk] -max $budget $port_inputs
set_input_delay {*}[at_mean_arrival reg_clk] -min 0.0 $port_inputs
set_output_delay {*}[at_mean_arrival reg_clk] -max $budget $port_outputs
set_output_delay {*}[at_mean_arrival reg_clk] -min 0.0 $port_outputs

# scan enable
# The tester switches scan_en between shift and capture, so it is timed to every scan-enable
# pin, those on reg_clk included.
set_input_delay {*}[at_mean_arrival clk] -max $budget [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]

# register port crossings
# In function these paths cross between asynchronous clocks and are bounded in that mode. In
# test the reg_clk tree is about 1.5 ns shorter than the core's, so a capture pulse on both
# clocks at one tester edge would race on them. The chip's patterns capture the two clocks in
# separate cycles, as the integration notes require, so no hold relation applies.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
