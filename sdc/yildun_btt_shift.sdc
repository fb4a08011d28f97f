# Yildun-BTT scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Config clock at the shift rate
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.2 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode holds every flop on its scan input, every clock gate open and the
# reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Core side ports and chains 0 to 6
set core_inputs [get_ports {rst_n st1_valid st1_data[*] st2_valid st2_data[*] st3_valid st3_data[*]
  cand_valid cand_data[*] match_ready scan_en scan_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {st1_ready st2_ready st3_ready cand_ready match_valid match_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Config side ports and chain 7
set config_inputs [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[7]}]
set_input_delay {*}$config -max 10.0 $config_inputs
set_input_delay {*}$config -min 0.0 $config_inputs
set config_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]
set_output_delay {*}$config -max 10.0 $config_outputs
set_output_delay {*}$config -min 0.0 $config_outputs

# The tester holds both resets inactive while it shifts, and the bypass takes each
# reset straight to its domain, so removal is not checked. Assertion still has to
# reach every flop within one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# The tester runs the two shift clocks without a fixed phase, and no chain mixes them.
# What still crosses are the functional handshake paths, which shift does not use:
# bound them to one shift period and drop the hold check between the unrelated clocks.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
