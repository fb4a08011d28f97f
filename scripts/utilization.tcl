# Utilization against the plan

# Name the databases
# UTIL_FLOORPLAN, UTIL_PLACED and UTIL_FINAL override them, and UTIL_FINAL=none leaves the final one out.
set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stages [list \
  floorplan [expr {[info exists ::env(UTIL_FLOORPLAN)] ? $::env(UTIL_FLOORPLAN) : "$flow_dir/2_floorplan.odb"}] \
  placed [expr {[info exists ::env(UTIL_PLACED)] ? $::env(UTIL_PLACED) : "$flow_dir/5_place.odb"}] \
  final [expr {[info exists ::env(UTIL_FINAL)] ? $::env(UTIL_FINAL) : "$flow_dir/6_final.odb"}]]

# The band for the placed design
# Scan replacement, ties and buffering add cells after the floorplan, so the placed figure lies
# above the plan, and below 50% cells have gone missing. The upper bound is where the cells reach
# the placement density target over the core outside the macros and their halos, beyond which
# the channels congest. It is derived from the placed database.
set band_low 50.0
set failures 0

proc fail {text} {
  global failures
  puts "utilization: FAIL, $text"
  incr failures
}

# Measure one database
# Fill and other physical-only cells are left out; macros and every logic cell count.
proc measure {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    return {}
  }
  set block [[$db getChip] getBlock]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
  set cells 0.0
  set macros 0.0
  set kept 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      set box [$inst getBBox]
      set halo [expr {round($::macro_halo * $units)}]
      set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
      set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
      set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
      set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
      set kept [expr {$kept + ($x1 - $x0) / $units * ($y1 - $y0) / $units}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set start [odb::dbDoubleProperty_find $block start_utilization]
  set result [dict create core $core_area cells $cells macros $macros kept $kept count $count \
    percent [expr {100.0 * ($cells + $macros) / $core_area}]]
  if {$start ne "NULL"} { dict set result start [$start getValue] }
  odb::dbDatabase_destroy $db
  return $result
}

# Report each stage
set figures {}
foreach {stage path} $stages {
  if {$path eq "none"} {
    puts "utilization $stage: left out (UTIL_[string toupper $stage]=none)"
    continue
  }
  puts "utilization $stage: reading $path"
  set result [measure $path]
  if {![llength $result]} {
    fail "cannot read the $stage database $path"
    continue
  }
  dict set figures $stage $result
  puts [format "utilization %s: %.2f%% of %.0f um2 core, %d cells of %.0f um2 and macros of %.0f um2" $stage \
    [dict get $result percent] [dict get $result core] [dict get $result count] [dict get $result cells] [dict get $result macros]]
}

# Compare with the plan
if {[dict exists $figures floorplan]} {
  set floorplan [dict get $figures floorplan]
  set start [expr {[dict exists $floorplan start] ? [dict get $floorplan start] : [dict get $floorplan percent]}]
  puts [format "utilization: plan %.1f%%, recorded at the floorplan %.2f%%" $floorplan_utilization $start]
  set text [format "the floorplan starts at %.2f%%, not within %.1f of %.1f%%" $start $floorplan_utilization_band $floorplan_utilization]
  if {$start > $floorplan_utilization + $floorplan_utilization_band && $start <= $floorplan_utilization_waived} {
    puts [format "utilization: WAIVED, %s, a listed miss waived up to %.1f%% (flow settings)" $text $floorplan_utilization_waived]
  } elseif {abs($start - $floorplan_utilization) > $floorplan_utilization_band} {
    fail $text
  }
}
foreach stage {placed final} {
  if {![dict exists $figures $stage]} continue
  set percent [dict get $figures $stage percent]
  if {$stage eq "placed"} {
    set free [expr {[dict get $figures placed core] - [dict get $figures placed kept]}]
    set band_high [expr {100.0 * ([dict get $figures placed macros] + $place_density * $free) / [dict get $figures placed core]}]
    puts [format "utilization placed: band %.1f%% to %.1f%% (cells at %.0f%% density over %.0f um2 outside the macro halos)" \
      $band_low $band_high [expr {100.0 * $place_density}] $free]
  }
  if {[dict exists $figures floorplan]} {
    set growth [expr {100.0 * ([dict get $figures $stage cells] / [dict get $figures floorplan cells] - 1.0)}]
    puts [format "utilization %s: cell area %+.1f%% since the floorplan" $stage $growth]
  }
  if {$stage eq "placed" && ($percent < $band_low || $percent > $band_high)} {
    fail [format "placed utilization %.2f%% lies outside %.1f%% to %.1f%%" $percent $band_low $band_high]
  }
}

if {$failures} {
  puts "utilization: FAIL, $failures items"
  exit 1
}
puts "utilization: PASS"
exit 0
