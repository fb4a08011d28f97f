# Yildun-BTT placement

source [file join [file dirname [info script]] setup.tcl]

# Read the grid
read_db $flow_dir/4_pdn.odb
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set block [ord::get_db_block]

# Stop on anything unconstrained
check_constraints

# Free the test controls while repairing
# The resizer leaves nets under case analysis alone, and scan_en drives every clock
# gate and, once stitched, every scan flop. Its slew was 4 ns at the gates.
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls

# Place globally
if {$place_timing_driven} {
  global_placement -density $place_density -timing_driven
} else {
  global_placement -density $place_density
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Drop the channel blockages before legalizing
# The detailed placer takes a partial blockage for a full one and fails on every
# cell that global placement left in the channels (DPL-0036).
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# Connect the new cells to the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report timing at the slow corner in functional mode
set_case_analysis 0 $test_controls
estimate_parasitics -placement
set report $flow_dir/reports/5_place_timing.rpt
tee -file $report -quiet [list report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3]
tee -file $report -append [list report_worst_slack -max -digits 3]
tee -file $report -append [list report_tns -max -digits 3]
tee -file $report -append [list report_worst_slack -min -digits 3]
tee -file $report -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]

# Save
write_db $flow_dir/5_place.odb

# Draw the placed block
# Without a display the picture is drawn offscreen.
if {![info exists ::env(DISPLAY)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}
save_image -resolution 2 $flow_dir/5_place.png
