# Yildun-BTT functional mode

# Core clock
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Config clock
create_clock -name cfg_clk -period 25.0 [get_ports cfg_clk]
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

# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
# A timing model is written without the clock driver, which it would count into
# every arc of the model.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk cfg_clk}]
}
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Station inputs
set stations [get_ports {st1_valid st1_data[*] st2_valid st2_data[*] st3_valid st3_data[*]}]
set_input_delay {*}$core -max 2.9 $stations
set_input_delay {*}$core -min 0.0 $stations
set_output_delay {*}$core -max 3.2 [get_ports {st1_ready st2_ready st3_ready}]
set_output_delay {*}$core -min 0.0 [get_ports {st1_ready st2_ready st3_ready}]

# Candidate input
set candidates [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$core -max 3.6 $candidates
set_input_delay {*}$core -min 0.0 $candidates
set_output_delay {*}$core -max 3.2 [get_ports cand_ready]
set_output_delay {*}$core -min 0.0 [get_ports cand_ready]

# Matched output
set matched [get_ports {match_valid match_data[*]}]
set_output_delay {*}$core -max 3.2 $matched
set_output_delay {*}$core -min 0.0 $matched
set_input_delay {*}$core -max 3.2 [get_ports match_ready]
set_input_delay {*}$core -min 0.0 [get_ports match_ready]

# Config port
set requests [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$config -max 10.0 $requests
set_input_delay {*}$config -min 0.0 $requests
set responses [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$config -max 10.0 $responses
set_output_delay {*}$config -min 0.0 $responses

# Resets and scan, core side
set core_controls [get_ports {rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 3.6 $core_controls
set_input_delay {*}$core -min 0.0 $core_controls
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 3.2 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# Resets and scan, config side (chain 7)
set config_controls [get_ports {cfg_rst_n scan_in[7]}]
set_input_delay {*}$config -max 3.6 $config_controls
set_input_delay {*}$config -min 0.0 $config_controls
set_output_delay {*}$config -max 3.2 [get_ports scan_out[7]]
set_output_delay {*}$config -min 0.0 [get_ports scan_out[7]]

# Both resets arrive without a relation to either clock and enter two-flop reset
# synchronizers, which take the metastability, so hold is not checked at their
# first flops. The reset still has to reach them within one core period.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Core to config crossings. Every one passes a two-flop synchronizer or is data held
# stable by the handshake until it is acknowledged, so only the skew between its bits
# matters. Bound it to one core period and drop the hold check between the unrelated clocks.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Config to core crossings, handshake as above. Register contents that the core reads
# are held while the core uses them, so one core period bounds their skew too.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
