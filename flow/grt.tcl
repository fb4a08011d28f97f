# Yildun-BTT global routing

source [file join [file dirname [info script]] setup.tcl]

# Read the clock tree
read_db $flow_dir/6_1_cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set test_controls [get_ports {scan_en scan_mode}]

# Protect the block's inputs
# The block's abstract carries no antenna figures, so a chip-level wire into one of
# its inputs can't be judged at the top. A diode beside each input pin covers it.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set core [$block getCoreArea]
set diodes 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} continue
  set net [$term getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set diode [odb::dbInst_create $block $diode_master "input_diode_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "$diodes input diodes"
detailed_placement
global_connect

# Route globally
# Metal2 is kept the loosest, because crowding it slows detailed routing most.
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $flow_dir/reports/6_2_congestion.rpt -verbose

# Judge timing on the global routes
estimate_parasitics -global_routing
report_corners

# Repair on the global routes
# Setup reads worse here than once extracted, so only slew, capacitance and hold
# are repaired. Hold is repaired with at most grt_hold_buffers buffers; the
# repair rounds after routing take what is left.
global_route -start_incremental
repair_design
unset_case_analysis $test_controls
repair_hold_apart $cts_hold_margin $grt_hold_buffers
set_case_analysis 0 $test_controls
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/6_2_congestion_repair.rpt

# Repair antennas
estimate_parasitics -global_routing
repair_antennas $antenna_cell -iterations 5
check_antennas -report_file $flow_dir/reports/6_2_antennas.rpt
check_placement -verbose

# Fill the rows before detailed routing
# Decap cells break Metal1 spacing (M1.b) on this kit, so only plain fill is used.
filler_placement $fill_cells
check_placement -verbose
connect_supplies

# Report timing on the global routes
estimate_parasitics -global_routing
set report $flow_dir/reports/6_2_grt_timing.rpt
tee -file $report -quiet [list report_corners]
tee -file $report -append -quiet [list report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3]
tee -file $report -append -quiet [list report_checks -scenes fast -path_delay min -group_path_count 5 -sort_by_slack -digits 3]
tee -file $report -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -file $report -append [list report_design_area]
report_corners

# Save
write_db $flow_dir/6_2_grt.odb
