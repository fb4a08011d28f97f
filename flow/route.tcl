# Yildun-BTT detailed routing

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $route_threads

# Read the global routes
read_db $flow_dir/6_2_grt.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set block [ord::get_db_block]

# Route in detail
set drc_report $flow_dir/reports/6_3_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Repair antennas left after routing
# The fill is taken out to make room for diodes, put back, and the changed nets
# routed again.
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas $antenna_cell
  filler_placement $fill_cells
  detailed_route -output_drc $drc_report -verbose 1
}
check_antennas -report_file $flow_dir/reports/6_3_antennas.rpt

# Count the router's violations
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "detailed routing left $violations violations"

# Connect every cell to the grid
connect_supplies
check_placement -verbose

# Save before extraction, which drops the router's patches
write_db $flow_dir/6_3_route.odb

# Report timing on extracted wires
# Extraction annotates no corner by itself, so its SPEF is read back into each.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_3_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/6_3_route.spef
}
set report $flow_dir/reports/6_3_route_timing.rpt
tee -file $report -quiet [list report_corners]
tee -file $report -append [list report_clock_latency -scenes slow -digits 3]
tee -file $report -append -quiet [list report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3]
tee -file $report -append -quiet [list report_checks -scenes fast -path_delay min -group_path_count 5 -sort_by_slack -digits 3]
tee -file $report -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -file $report -append [list report_design_area]
report_corners
puts "routing violations: $violations"
