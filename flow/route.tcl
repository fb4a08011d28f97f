# Yildun-BTT detailed routing

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $route_threads

# Read the global routes
read_db $flow_dir/6_2_grt.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Route in detail
set drc_report $flow_dir/reports/6_3_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Repair antennas left after routing
set violations [finish_routing $drc_report $flow_dir/reports/6_3_antennas.rpt]

# Connect every cell to the grid
connect_supplies
check_placement -verbose

# Save before extraction, which drops the router's patches
write_db $flow_dir/6_3_route.odb

# Report timing on the extracted wires
define_process_corner -ext_model_index 0 nominal
report_extracted 6_3_route
report_corners
puts "routing violations: $violations"
