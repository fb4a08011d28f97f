# Release 1.1 timing repair on the routed block

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco1_route.tcl]
set_thread_count $route_threads

# Read the changed block
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
read_db $flow_dir/$eco_input.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use [concat $dont_use_cells $eco_dont_use_cells]
set delay_cells [get_lib_cells */sg13g2_dlygate*]
set_dont_use $delay_cells
set block [ord::get_db_block]
set test_controls [get_ports {scan_en scan_mode}]

# Read the extraction of the round's start
foreach {corner factor} $extraction_scale {
  read_spef -corner $corner $flow_dir/${eco_output}_start_$corner.spef
}
puts "before the repair:"
report_corners

# Note the cells and pins as routed
set routed [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires
# The same repair as release 1.0's rounds, with the same margins and cells.
remove_fillers
global_route -start_incremental
set_max_transition $eco_max_slew [current_design]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations $eco_setup_iterations -verbose
if {[remove_buffer_chains]} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations $eco_setup_iterations -skip_buffering -verbose
}
upsize_violators slow 3
unset_dont_use $delay_cells
unset_case_analysis $test_controls
repair_timing -hold -hold_margin $eco_hold_margin -verbose
set_case_analysis 0 $test_controls

# Legalize the new and resized cells alone
set kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    dict set kept $name 1
  }
}
legalize_changed $kept

# Route the nets whose pins changed
strip_changed $routed $flow_dir/reports/${eco_output}_stripped.rpt
set violations [route_changed $eco_output]

# Save before extraction, which drops the router's patches
write_db $flow_dir/$eco_output.odb
write_def $flow_dir/$eco_output.def

# Report timing on the extracted wires
report_extracted $eco_output
puts "after the repair:"
report_corners
puts "routing violations: $violations"
