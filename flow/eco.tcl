# Yildun-BTT timing repair after routing

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $route_threads

# Read the routed block
# Each round repairs on a fresh extraction of the last one's routes.
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
read_db $flow_dir/$eco_input.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# The ECO's new nets have no wire estimate, so the resizer took one-drive
# buffers for nets of 500 um in r09, and delay cells in r11. Repair here uses
# stronger buffers, and the delay cells are freed again for hold.
set_dont_use [concat $dont_use_cells $eco_dont_use_cells]
set delay_cells [get_lib_cells */sg13g2_dlygate*]
set_dont_use $delay_cells
set block [ord::get_db_block]
set test_controls [get_ports {scan_en scan_mode}]

# Extract the routed wires
define_process_corner -ext_model_index 0 nominal
report_extracted ${eco_output}_start
puts "before the repair:"
report_corners

# Note every net's pins as routed
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
    }]
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set routed [net_pins]

# Repair on the extracted wires
# Fill goes first, to make room for new buffers. The slew limit is tightened
# below the library's, so that nets that detour around an SRAM get buffers.
# Hold is repaired with the test controls free, so that the shift paths between
# flops are held too.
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
repair_hold_apart $eco_hold_margin $eco_hold_buffers
set_case_analysis 0 $test_controls
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed
# A net keeps its wires when a cell on it is resized, moved, or removed with its
# nets merged, and the router then stopped on the stale pieces (DRT-1010). Such
# nets are stripped and routed again from new guides. The rest keep their wires.
set repaired [net_pins]
set touched 0
dict for {name terms} $repaired {
  if {[dict exists $routed $name] && [dict get $routed $name] eq $terms} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "$touched nets to route again"
# The first round of release 2.0 reroutes about 7,400 nets, and the incremental
# global route stopped on congestion in r28 and r29 (GRT-0232) where the main
# global route had no overflow. The overflow is reported and left to the
# detailed router, whose violations the stage counts at the end.
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/${eco_output}_congestion.rpt

# Route the changed nets
# The router also refuses some pieces of its own earlier routing at pin access
# points as non-orthogonal (DRT-1010), without a pattern to strip them by ahead.
# Their nets are stripped, given guides again and the route is repeated.
filler_placement $fill_cells
set drc_report $flow_dir/reports/${eco_output}_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  set attempt_log $flow_dir/reports/${eco_output}_route_$attempt.log
  if {![catch {tee -file $attempt_log [list detailed_route -output_drc $drc_report -verbose 1]} message]} break
  set file [open $attempt_log]
  set refused [lsort -unique [lmap {line name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} [read $file]] {set name}]]
  close $file
  if {![llength $refused] || $attempt == 3} {
    error "detailed routing failed: $message"
  }
  puts "attempt $attempt: the router refused the wires of [llength $refused] nets, routing them again"
  remove_fillers
  global_route -start_incremental
  foreach name $refused {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  filler_placement $fill_cells
}

# Repair antennas on the new wires
set violations [finish_routing $drc_report $flow_dir/reports/${eco_output}_antennas.rpt]

# Connect every cell to the grid
connect_supplies
check_placement -verbose

# Save before extraction, which drops the router's patches
write_db $flow_dir/$eco_output.odb
write_def $flow_dir/$eco_output.def

# Report timing on the extracted wires
report_extracted $eco_output
puts "after the repair:"
report_corners
puts "routing violations: $violations"
