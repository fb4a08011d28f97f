# Release 1.1 placement and routing of changed cells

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

# Legalize only the cells that are not in the routed block
# Every other cell is locked for the legalizer and given its status back after,
# so that no routed cell moves.
proc legalize_changed {kept} {
  set block [ord::get_db_block]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $kept [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set statuses [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  puts "legalizing with [dict size $statuses] cells locked"
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
}

# Take the wires off every net whose pins changed
proc strip_changed {routed report} {
  set block [ord::get_db_block]
  set file [open $report w]
  set touched 0
  dict for {name terms} [net_pins] {
    if {[dict exists $routed $name] && [dict get $routed $name] eq $terms} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $file $name
    incr touched
  }
  close $file
  puts "$touched nets to route"
  return $touched
}

# Route the changed nets
# Release 1.0's rounds strip and route again the nets that the router refuses
# as non-orthogonal (DRT-1010), joints that extraction in the saving session
# draws. The stages here extract apart and met none in r18 and r19, so a
# refusal stops the stage.
proc route_changed {name} {
  global flow_dir fill_cells
  global_route -end_incremental -congestion_report_file $flow_dir/reports/${name}_congestion.rpt
  filler_placement $fill_cells
  set drc_report $flow_dir/reports/${name}_drc.rpt
  tee -file $flow_dir/reports/${name}_route.log [list detailed_route -output_drc $drc_report -verbose 1]
  set violations [finish_routing $drc_report $flow_dir/reports/${name}_antennas.rpt]
  connect_supplies
  check_placement -verbose
  return $violations
}
