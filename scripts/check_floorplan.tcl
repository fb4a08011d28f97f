# Yildun-BTT floorplan and scan check

set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/flow/settings.tcl
set flow_dir [file normalize [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "$flow_root/build/flow"}]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/5_place.odb"}]
set failures 0

# Report one item
proc judge {ok text} {
  global failures
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the placed design
puts "reading $database"
if {[catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
  puts "FAIL  cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set tolerance [expr {$row_height + 0.01}]

# Starting utilization and outline
set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property eq "NULL"} {
  judge 0 "starting utilization is recorded in the database"
} else {
  set start [$property getValue]
  set text [format "starting utilization %.2f%% is within %.1f of %.1f%%" $start $floorplan_utilization_band $floorplan_utilization]
  if {$start > $floorplan_utilization + $floorplan_utilization_band && $start <= $floorplan_utilization_waived} {
    puts [format "WAIVED starting utilization %.2f%% is not within %.1f of %.1f%%, a listed miss waived up to %.1f%% (flow settings)" \
      $start $floorplan_utilization_band $floorplan_utilization $floorplan_utilization_waived]
  } else {
    judge [expr {abs($start - $floorplan_utilization) <= $floorplan_utilization_band}] $text
  }
}
lassign $floorplan_die die_width die_height
judge [expr {abs([um [$die dx]] - $die_width) < 0.005 && abs([um [$die dy]] - $die_height) < 0.005}] \
  [format "die %.2f x %.2f um is the fixed outline %.2f x %.2f um" [um [$die dx]] [um [$die dy]] $die_width $die_height]
set aspect [expr {double([$core dx]) / [$core dy]}]
judge [expr {abs($aspect - $floorplan_aspect) <= 0.05}] [format "core aspect %.3f is about %.1f:1" $aspect $floorplan_aspect]

# Find each planned macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == [llength $macro_plan] / 3}] "[llength $macros] macros, [expr {[llength $macro_plan] / 3}] planned"
foreach {name master orient} $macro_plan {
  set found [lmap inst $macros {expr {$name in [split [string map {\\ ""} [$inst getName]] ./] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    judge 0 "$name found once ([llength $found] found)"
    puts "checks stop here: the macro plan can't be matched"
    exit 1
  }
  set macro($name) [lindex $found 0]
  set box($name) [$macro($name) getBBox]
  judge [expr {[[$macro($name) getMaster] getName] eq $master}] "$name is a $master"
  judge [expr {[$macro($name) getOrient] eq $orient}] "$name orientation [$macro($name) getOrient], planned $orient"
}

# Find which edge carries each macro's pins
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach {found x y} [list {*}[$iterm getAvgXY]] {}
    if {!$found} continue
    set sum [expr {$sum + $y}]
    incr count
  }
  set box [$inst getBBox]
  return [expr {$sum / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "down" : "up"}]
}
foreach {name facing} {u_ring1 down u_ring2 up u_ring3 down u_cand_hi down u_cand_lo up u_coef0 up u_coef1 up} {
  judge [expr {[pin_side $macro($name)] eq $facing}] "$name pins face $facing"
}

# Check the macro columns and rows
proc near {a b} {
  global tolerance
  return [expr {abs([um $a] - [um $b]) <= $tolerance}]
}
judge [expr {[near [$box(u_ring1) yMax] [$core yMax]] && [near [$box(u_ring1) xMin] [$core xMin]]}] "u_ring1 sits in the north-west corner"
foreach {upper lower} {u_ring1 u_ring2 u_cand_hi u_cand_lo} {
  set gap [um [expr {[$box($upper) yMin] - [$box($lower) yMax]}]]
  judge [expr {$gap >= $macro_channel_min}] [format "channel between %s and %s is %.1f um, at least %.0f" $upper $lower $gap $macro_channel_min]
}
judge [expr {[$box(u_ring3) yMax] < [$box(u_ring2) yMin] && [near [$box(u_ring3) xMin] [$core xMin]]}] "u_ring3 sits under u_ring2 in the west column"
judge [expr {[near [$box(u_cand_hi) yMax] [$core yMax]] && [near [$box(u_cand_hi) xMax] [$core xMax]]}] "u_cand_hi sits in the north-east corner"
judge [expr {[near [$box(u_cand_lo) xMax] [$core xMax]]}] "u_cand_lo sits in the east column"
foreach name {u_coef0 u_coef1} {
  judge [expr {[near [$box($name) yMin] [$core yMin]] && [$box($name) xMin] > [$box(u_ring3) xMax]}] "$name sits on the south edge, east of the ring column"
}
judge [expr {[$box(u_coef0) xMax] < [$box(u_coef1) xMin] && [near [$box(u_coef1) xMax] [$core xMax]]}] "u_coef0 lies west of u_coef1, which meets the east edge"

# Check grid, track and overlap of each macro
set grid [$tech getManufacturingGrid]
set metal2 [$tech findLayer Metal2]
set track_pitch [$metal2 getPitchX]
foreach inst $macros {
  set b [$inst getBBox]
  set inside [expr {[$b xMin] >= [$core xMin] && [$b yMin] >= [$core yMin] && [$b xMax] <= [$core xMax] && [$b yMax] <= [$core yMax]}]
  judge $inside "[$inst getName] lies inside the core"
  judge [expr {[$b xMin] % $grid == 0 && [$b yMin] % $grid == 0}] "[$inst getName] is on the manufacturing grid"
  judge [expr {([$b yMin] - [$core yMin]) % round($row_height * [$block getDbUnitsPerMicron]) == 0}] "[$inst getName] is on the row grid and the Metal1, Metal3 and Metal5 tracks"
  set track_x [expr {[$b xMin] % $track_pitch == 0}]
  judge $track_x "[$inst getName] has its origin on a Metal2 track"
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$b xMin] < [$o xMax] && [$o xMin] < [$b xMax] && [$b yMin] < [$o yMax] && [$o yMin] < [$b yMax]} {
      judge 0 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Check the halos
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach inst $macros {
  set h [$inst getHalo]
  judge [expr {$h ne "NULL" && [$h xMin] >= $halo && [$h yMin] >= $halo && [$h xMax] >= $halo && [$h yMax] >= $halo}] "[$inst getName] has a halo of at least $macro_halo um"
  set b [$inst getBBox]
  set x0 [expr {[$b xMin] - $halo}]
  set y0 [expr {[$b yMin] - $halo}]
  set x1 [expr {[$b xMax] + $halo}]
  set y1 [expr {[$b yMax] + $halo}]
  set rows 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} { incr rows }
  }
  judge [expr {$rows == 0}] "no row reaches into the halo of [$inst getName] ($rows found)"
  set cells 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set c [$cell getBBox]
    if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} { incr cells }
  }
  judge [expr {$cells == 0}] "no cell lies in the halo of [$inst getName] ($cells found)"
}

# Check every cell is placed
set unplaced [llength [lmap inst [$block getInsts] {expr {[$inst isPlaced] ? [continue] : $inst}}]]
judge [expr {$unplaced == 0}] "every instance is placed ($unplaced not)"

# Check pin sides and order
proc side {term} {
  set die [[ord::get_db_block] getDieArea]
  set pin [lindex [$term getBPins] 0]
  set b [$pin getBBox]
  if {[$b xMin] == [$die xMin]} { return west }
  if {[$b xMax] == [$die xMax]} { return east }
  if {[$b yMax] == [$die yMax]} { return north }
  if {[$b yMin] == [$die yMin]} { return south }
  return inside
}
set wrong {}
set pin_layers {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[llength [$term getBPins]] != 1 || [[lindex [$term getBPins] 0] getPlacementStatus] eq "NONE"} {
    judge 0 "$name has one placed pin"
    continue
  }
  switch -glob $name {
    st[123]_* { set expected west }
    cand_* { set expected north }
    match_* { set expected east }
    default { set expected south }
  }
  if {[side $term] ne $expected} { lappend wrong "$name [side $term]" }
  foreach pin_box [[lindex [$term getBPins] 0] getBoxes] {
    lappend pin_layers [[$pin_box getTechLayer] getName]
  }
  set pin_centre($name) [[lindex [$term getBPins] 0] getBBox]
}
judge [expr {![llength $wrong]}] "every signal pin is on its edge [lrange $wrong 0 4]"
set layers [lsort -unique $pin_layers]
judge [expr {![llength [lmap layer $layers {expr {$layer in {Metal2 Metal3 Metal4 Metal5} ? [continue] : $layer}}]]}] "signal pins use [join $layers {, }]"

proc span {pattern axis} {
  global pin_centre
  set values {}
  foreach name [array names pin_centre $pattern] {
    set b $pin_centre($name)
    lappend values [expr {$axis eq "x" ? ([$b xMin] + [$b xMax]) / 2 : ([$b yMin] + [$b yMax]) / 2}]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
lassign [span st1_* y] st1_low st1_high
lassign [span st2_* y] st2_low st2_high
lassign [span st3_* y] st3_low st3_high
judge [expr {$st1_low > $st2_high && $st2_low > $st3_high}] "station pins run 1, 2, 3 from north to south"
judge [expr {$st1_low > [$box(u_ring2) yMax] && $st1_high < [$box(u_ring1) yMin] && $st2_low > [$box(u_ring2) yMax]}] "station 1 and 2 pins face the channel between u_ring1 and u_ring2"
judge [expr {$st3_high < [$box(u_ring3) yMin]}] "station 3 pins lie under u_ring3"
lassign [span cand_* x] cand_low cand_high
judge [expr {$cand_high < [$box(u_cand_hi) xMin]}] "candidate pins lie just west of the candidate column"
lassign [span match_* y] match_low match_high
judge [expr {$match_low > [$box(u_coef1) yMax] && $match_high < [$box(u_cand_lo) yMin]}] "matched output pins lie between u_coef1 and u_cand_lo"
lassign [span *clk x] clock_low clock_high
judge [expr {$clock_low > [$box(u_ring3) xMax] && $clock_high < [$box(u_coef0) xMin]}] "clock pins lie in the middle of the south edge"

# Check routing layers
set top [$tech findLayer $signal_top_layer]
judge [expr {$signal_top_layer eq "Metal5" && [lindex $signal_layers end] eq "Metal5"}] "signals are routed on [join $signal_layers { to }]"
set high 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  foreach shape [odb::getWireShapes $wire] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel]} { incr high }
  }
}
if {$routed} {
  judge [expr {$high == 0}] "$routed routed signal nets stay at or below $signal_top_layer ($high shapes above)"
} else {
  puts "note  no signal net is routed yet"
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set top_metal2 0
  foreach swire [$supply getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
  judge [expr {$top_metal2 == 0}] "$net has nothing on TopMetal2"
  set pin_layers {}
  foreach term [$supply getBTerms] {
    foreach pin [$term getBPins] {
      foreach pin_box [$pin getBoxes] { lappend pin_layers [[$pin_box getTechLayer] getName] }
    }
  }
  judge [expr {[lsort -unique $pin_layers] eq $supply_pin_layer}] "$net pins are on [join [lsort -unique $pin_layers] {, }]"
}

# Check scan replacement
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $flop_cell_pattern $master]} continue
  lappend flops $inst
  if {![string match $scan_cell_pattern $master]} { lappend plain [$inst getName] }
}
judge [expr {[llength $flops] > 0 && ![llength $plain]}] "every one of [llength $flops] flops is a scan flop ([llength $plain] not: [lrange $plain 0 2])"

# Trace the clock of a pin back to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return none }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return [$inst getName] }
  }
  return none
}

# Follow a scan net to the next scan input or port
proc next_scan {net} {
  set queue [list $net]
  set port ""
  for {set visited 0} {$visited < 256 && [llength $queue]} {incr visited} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} { set port [$term getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *buf* $master] || [string match *dly* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  if {$port ne ""} { return [list port $port] }
  return [list end ""]
}

# Check the chains once they are stitched
set stitched 0
foreach inst $flops {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} { incr stitched }
}
if {!$stitched} {
  puts "note  scan chains are not yet stitched: no scan input of the [llength $flops] flops is connected"
} else {
  set on_chain 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    set clocks {}
    set length 0
    lassign [next_scan [$term getNet]] kind item
    while {$kind eq "flop" && $length <= [llength $flops]} {
      incr length
      lappend clocks [clock_root [$item findITerm CLK]]
      set output [$item findITerm Q]
      lassign [next_scan [$output getNet]] kind item
    }
    set expected [expr {$chain == $scan_chains - 1 ? "cfg_clk" : "clk"}]
    judge [expr {$kind eq "port" && $item eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] through $length flops to [expr {$kind eq "port" ? $item : "nothing"}]"
    judge [expr {[lsort -unique $clocks] eq $expected}] "chain $chain is clocked by $expected only ([lsort -unique $clocks])"
    incr on_chain $length
  }
  judge [expr {$on_chain == [llength $flops]}] "$on_chain of [llength $flops] scan flops are on a chain"
}

# Verdict
if {$failures} {
  puts "floorplan check FAILED: $failures items"
  exit 1
}
puts "floorplan check passed"
exit 0
