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
# The router also refuses some pieces of its own earlier routing at pin access
# points as non-orthogonal (DRT-1010). Their nets are stripped, given guides
# again and the route is repeated.
proc route_changed {name} {
  global flow_dir fill_cells
  set block [ord::get_db_block]
  global_route -end_incremental -congestion_report_file $flow_dir/reports/${name}_congestion.rpt
  filler_placement $fill_cells
  set drc_report $flow_dir/reports/${name}_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    set attempt_log $flow_dir/reports/${name}_route_$attempt.log
    if {![catch {tee -file $attempt_log [list detailed_route -output_drc $drc_report -verbose 1]} message]} break
    set file [open $attempt_log]
    set refused [lsort -unique [lmap {line net_name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} [read $file]] {set net_name}]]
    close $file
    if {![llength $refused] || $attempt == 3} {
      error "detailed routing failed: $message"
    }
    puts "attempt $attempt: the router refused the wires of [llength $refused] nets, routing them again"
    remove_fillers
    global_route -start_incremental
    foreach net_name $refused {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    filler_placement $fill_cells
  }
  set violations [finish_routing $drc_report $flow_dir/reports/${name}_antennas.rpt]
  connect_supplies
  check_placement -verbose
  return $violations
}
