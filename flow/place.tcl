# Yildun-BTT placement

source [file join [file dirname [info script]] setup.tcl]

# Read the grid
read_db $flow_dir/4_pdn.odb
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Stop on anything unconstrained
check_constraints

# Free the test controls while repairing the design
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

# Put the broadcasting registers at their loads
# The window's stall copy, the ring heads and the matcher's arrival register
# each drive one unit far from where their data comes from, so the long wire is
# put before them, where the path holds no logic. The legalizer moves them to
# free sites nearby.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $flop_cell_pattern [[$inst getMaster] getName]]} continue
  if {![llength [lmap pattern $place_at_loads {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
  set x 0
  set y 0
  set loads 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] found load_x load_y
      incr x $load_x
      incr y $load_y
      incr loads
    }
  }
  if {$loads == 0} {
    error "[$inst getName] has no loads"
  }
  $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
  puts "$name placed at the centroid of its $loads loads"
}

# Pull the stall decision to its critical input
# The gate that drives the stall copies' next value also takes the output and
# table causes, which have slack to spare and come from the selector. In r09 they
# pulled it 190 um from the window's combination cause and from the copies, at
# 0.6 ns. The buffers that placement hung on its output go, and the gate moves to
# the driver of its input with the least slack.
estimate_parasitics -placement
foreach pattern $decision_sinks {
  set sinks [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
  if {[llength $sinks] == 0} {
    error "no register $pattern"
  }
  set net [[[$block findInst [lindex $sinks 0]] findITerm D] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "no driven net at $pattern/D"
  }

  # Walk back through the buffers that placement put in front of the copies
  # In r25 the copy's data came from a repair buffer, which then stood in for the gate.
  while {[string match sg13g2_buf_* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      error "no driven net behind the buffers at $pattern/D"
    }
  }
  set name [$net getName]
  set gate [[$net getFirstOutput] getInst]
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
      lappend buffers [$load getName]
      lappend nets [[$load findITerm X] getNet]
    }
  }
  if {[llength $buffers]} {
    remove_buffers {*}[lmap buffer $buffers {get_cells $buffer}]
  }
  set worst ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$gate getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [[$iterm getNet] getFirstOutput]]
    }
  }
  $gate setLocation {*}[[[lindex $worst 1] getInst] getLocation]
  puts "$name: [llength $buffers] buffers removed, [$gate getName] moved to [[[lindex $worst 1] getInst] getName]"
}

# Put the registers that load a far decision at its driver
# Their input comes from deep logic and their output has time to spare, so the
# long wire goes after them.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $flop_cell_pattern [[$inst getMaster] getName]]} continue
  if {![llength [lmap pattern $place_at_drivers {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
  set data [$inst findITerm D]
  set driver [expr {$data eq "NULL" || [$data getNet] eq "NULL" ? "NULL" : [[$data getNet] getFirstOutput]}]
  if {$driver eq "NULL"} {
    error "$name has no driver on its data input"
  }
  $inst setLocation {*}[[$driver getInst] getLocation]
  puts "$name placed at its driver [[$driver getInst] getName]"
}

# Put each register that an SRAM output drives at that pin
# The SRAMs' outputs are weak (64 fF at most), so the capture registers sit
# just outside the halo, level with their pins.
set captures 0
foreach inst [$block getInsts] {
  if {![string match $flop_cell_pattern [[$inst getMaster] getName]]} continue
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  set driver [[$data getNet] getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} continue
  $inst setLocation {*}[beside_macro_pin $inst $driver]
  incr captures
}
puts "$captures registers placed at their SRAM output pins"

# Stitch the scan chains by location
source $flow_scripts/scan_stitch.tcl

# Buffer the ports
# Each switching port gets a buffer beside its pin, so that the block's timing
# does not rest on the chip's wire to it. Clock ports are left to the tree.
buffer_ports -inputs -outputs

# Share the tie cells
# The floorplan gives every tie load a cell of its own, about 3,900 tie-high cells
# on the reset pins of flops without a reset. Loads are taken up and down columns
# in runs of at most eight within a short reach, since a tie cell drives a long
# wire too slowly for the SRAM pins. Each run moves to the tie cell of its middle load.
set column_width [dbu $tie_column_width]
set reach [dbu $tie_reach]
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        lassign [list [$box xMin] [$box yMin]] x y
      }
      set column [expr {$x / $column_width}]
      set height [expr {$column % 2 ? -$y : $y}]
      lappend loads [list $iterm $inst $column $height $x $y]
    }
  }
  set loads [lsort -integer -index 2 [lsort -integer -index 3 $loads]]
  set runs {}
  set run {}
  foreach load $loads {
    lassign [lrange [lindex $run 0] 4 5] first_x first_y
    lassign [lrange $load 4 5] x y
    if {[llength $run] == $tie_fanout || ([llength $run] && abs($x - $first_x) + abs($y - $first_y) > $reach)} {
      lappend runs $run
      set run {}
    }
    lappend run $load
  }
  lappend runs $run
  foreach run $runs {
    set keeper [lindex $run [expr {[llength $run] / 2}] 1]
    set tie_net [[$keeper findITerm $pin] getNet]
    foreach load $run {
      set iterm [lindex $load 0]
      if {[$iterm getNet] eq $tie_net} continue
      $iterm disconnect
      $iterm connect $tie_net
    }
  }
}

# Remove the tie cells left without loads
# The resizer deletes them, because cells destroyed through odb stay in its
# driver list from timing-driven placement and crash repair_design.
eliminate_dead_logic
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set ties 0
  set pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} continue
    incr ties
    incr pins [expr {[llength [[[$inst findITerm $pin] getNet] getITerms]] - 1}]
  }
  puts "$cell: $ties cells serve $pins pins"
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

# Repair setup in functional mode
# Both corners are loaded, and the slow one sets every setup slack here. With the
# test controls free, scan_en would count as a functional input to every flop.
set_case_analysis 0 $test_controls
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# Take out runs of buffers in series, and repair again without new buffers
if {[remove_buffer_chains]} {
  detailed_placement
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -repair_tns 100 -skip_buffering -verbose
}

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# Connect the new cells to the grid
connect_supplies

# Report timing in functional mode
estimate_parasitics -placement
set report $flow_dir/reports/5_place_timing.rpt
tee -file $report -quiet [list report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3]
tee -file $report -append [list report_corners]
tee -file $report -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -file $report -append [list report_design_area]

# Save
write_db $flow_dir/5_place.odb

# Draw the placed block
# Without a display the picture is drawn offscreen.
if {![info exists ::env(DISPLAY)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}
save_image -resolution 2 $flow_dir/5_place.png
