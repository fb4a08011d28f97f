# Yildun-BTT clock tree

source [file join [file dirname [info script]] setup.tcl]

# Read the placement
read_db $flow_dir/5_place.odb
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Place every gate at its loads
# Each gate hangs directly on its clock port. A gate that clocks one SRAM port sits
# beside that clock pin, outside the halo, because a long wire from the gate gave
# the pin 0.8 ns of slew.
set gates {}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [[$first getMaster] isBlock]} {
    lassign [beside_macro_pin $gate [lindex $loads 0]] x y
  } else {
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
  }
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
  $gate setPlacementStatus PLACED
}
puts "[llength $gates] clock gates placed at their loads"
detailed_placement

# Build the tree
# The library's fanout limit of 8 binds the clock nets too, so leaves take at most
# eight loads, and the trunk from the clock pin is buffered at a fixed distance.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets
set ::clock_tree_built 1
read_constraints $func_sdc

# Pull the tree's roots to their gates
# The builder puts a root buffer at its subtree's middle, and the gate, a weak cell,
# then took 0.5 to 0.6 ns on the long wire to it.
set roots 0
foreach gate $gates {
  lassign [[$gate findITerm GCLK] getAvgXY] found x y
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $gate || ![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
    $load setLocation $x $y
    $load setPlacementStatus PLACED
    incr roots
  }
}
puts "$roots tree roots moved to their clock gates"

# Split the clock nets over the fanout limit
# The tree builder can drive sixteen branch buffers from the root of a compact
# subtree. Its loads are taken west to east, and each run of eight gets a buffer.
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $loads] <= $cts_cluster_size} continue
  set loads [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $x $y
  }]
  set loads [lsort -integer -index 1 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $cts_cluster_size} {
    set run [lrange $loads $first [expr {$first + $cts_cluster_size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $run {lindex $load 1}]] / [llength $run]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $run {lindex $load 2}]] / [llength $run]}]
    insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins [lmap load $run {lindex $load 0}] \
      -location [list [microns $x] [microns $y]] -buffer_name [$inst getName]_split \
      -net_name [[$output getNet] getName]_split
  }
  puts "[$inst getName] drove [llength $loads] loads, now split in runs of $cts_cluster_size"
}

# Pull each leaf buffer to its registers
# The tree of the ungated registers is an H-tree of sixteen leaves over the whole
# die, and r07 left leaf buffers up to 470 um from the middle of their registers,
# with 160 ps of slew at the far ones. A buffer that drives only registers moves
# to their centroid, with the tree's dummy loads beside it.
set leaves 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set sinks {}
  set dummies {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } elseif {[string match $flop_cell_pattern [[$load getMaster] getName]]} {
      lappend sinks $iterm
    } else {
      set sinks {}
      break
    }
  }
  if {![llength $sinks]} continue
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) < [dbu $cts_leaf_move_min]} continue
  foreach cell [list $inst {*}$dummies] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  incr leaves
}
puts "$leaves leaf buffers moved to their registers"

# Legalize the tree
estimate_parasitics -placement
detailed_placement

# Clock the stall register copies late, within the port budget
# Each copy loads the stall decision, the block's longest logic, and drives its
# unit with time to spare, so a later clock at a copy moves time from its output
# to its input. The copies are port registers, because match_ready reaches their
# next value, and sign-off holds every port register within 0.5 ns of the mean
# clock arrival, at every corner. The latest is the slow corner, where each copy
# is measured against the mean, round by round:
# - a copy within the budget gets one more buffer on its clock pin, beside it,
#   up to the stages allowed, until a buffer takes it over the budget;
# - a copy over the budget loses its last buffer, and keeps the rest.
# The tree's own leaves can bring a copy late already, so each chain follows
# its copy's measured arrival, not a fixed length. A copy that its leaf alone
# takes over the budget stops the stage.
proc stall_copies {} {
  global flop_cell_pattern useful_skew_cells
  set copies {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $flop_cell_pattern [[$inst getMaster] getName]] &&
        [llength [lmap pattern $useful_skew_cells {expr {[string match $pattern [$inst getName]] ? 1 : [continue]}}]]} {
      lappend copies $inst
    }
  }
  return $copies
}
proc net_driver {net} {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $drivers] != 1} {
    error "clock net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}
# A copy's chain, from the buffer that clocks the copy back to the tree
proc skew_chain {copy} {
  set chain {}
  set net [[$copy findITerm CLK] getNet]
  while {[string match skew_* [[set driver [net_driver $net]] getName]]} {
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}
proc copy_clock_after_mean {copy mean} {
  set arrival [get_property [get_pins [$copy getName]/CLK] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [$copy getName]/CLK"
  }
  return [expr {$arrival - $mean}]
}
set copies [stall_copies]
if {![llength $copies]} {
  error "no stall copies match $useful_skew_cells"
}
set settled {}
for {set round 0} {$round <= 2 * $useful_skew_stages + 1} {incr round} {
  # Measure every copy first, since the changes below leave the estimate stale
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set afters [lmap copy $copies {copy_clock_after_mean $copy $mean}]
  set longer {}
  set shorter {}
  foreach copy $copies after $afters {
    set name [$copy getName]
    if {$after > $useful_skew_budget} {
      if {![llength [skew_chain $copy]]} {
        error [format "%s stands %.3f ns after the mean clock arrival on its leaf alone, over the budget of %.3f ns" \
          $name $after $useful_skew_budget]
      }
      lappend shorter $copy
      dict set settled $name 1
      puts [format "round %d: %s %.3f ns after the mean with %d buffers, one to be taken off" \
        $round $name $after [llength [skew_chain $copy]]]
    } elseif {![dict exists $settled $name] && [llength [skew_chain $copy]] < $useful_skew_stages} {
      lappend longer $copy
    }
  }
  # Give each copy within the budget one more buffer, beside it
  foreach copy $longer {
    set name [$copy getName]
    lassign [$copy getLocation] x y
    set index [lsearch -exact $copies $copy]
    set stage [llength [skew_chain $copy]]
    insert_buffer -buffer_cell $useful_skew_cell -load_pins [get_pins $name/CLK] \
      -location [list [microns $x] [microns $y]] -buffer_name skew_${index}_$stage -net_name skew_net_${index}_$stage
    [[$copy findITerm CLK] getNet] setSigType CLOCK
  }
  # Take the last buffer off each copy over it, in the database, after the
  # insertions, which need the timing estimate whole
  foreach copy $shorter {
    set clock_pin [$copy findITerm CLK]
    set last [lindex [skew_chain $copy] 0]
    set output [$clock_pin getNet]
    set input [[$last findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $input
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
  }
  set changes [expr {[llength $longer] + [llength $shorter]}]
  puts "round $round: $changes stall copies changed"
  if {!$changes} break
  detailed_placement
}
if {$changes} {
  error "the stall copies' chains did not settle in $round rounds"
}
foreach copy $copies {
  puts [format "stall copy %s: %d buffers, clock %.3f ns after the mean of %.3f ns" \
    [$copy getName] [llength [skew_chain $copy]] [copy_clock_after_mean $copy $mean] $mean]
}

# Repair setup in functional mode
# The repair is bounded, because paths that the RTL leaves too long only cost time.
set test_controls [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -max_iterations 1000 -verbose

# Take out runs of buffers in series, and repair again without new buffers
if {[remove_buffer_chains]} {
  repair_design
  repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -max_iterations 1000 -skip_buffering -verbose
}

# Repair hold with the test controls free
# Shift paths from each flop to the next one's scan input then get repaired too.
unset_case_analysis $test_controls
repair_hold_apart $cts_hold_margin
set_case_analysis 0 $test_controls

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# Connect the new cells to the grid
connect_supplies

# Report the tree at the slow corner
estimate_parasitics -placement
set report $flow_dir/reports/6_1_cts_timing.rpt
tee -file $report -quiet [list report_clock_latency -scenes slow -digits 3]
tee -file $report -append [list report_clock_skew -scenes slow -digits 3]
tee -file $report -append [list report_corners]
tee -file $report -append -quiet [list report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3]
tee -file $report -append -quiet [list report_checks -scenes fast -path_delay min -group_path_count 5 -sort_by_slack -digits 3]
tee -file $report -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -file $report -append [list report_design_area]

# Save
write_db $flow_dir/6_1_cts.odb
