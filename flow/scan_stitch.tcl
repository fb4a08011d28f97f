# Yildun-BTT scan stitching
#
# Source it in flow/place.tcl after global_placement and before repair_design, so
# that the resizer buffers scan_en and the chain nets:
#
#   source $flow_scripts/scan_stitch.tcl
#
# It stitches the block that is loaded, writes $flow_dir/scan_chains.txt and
# leaves saving the database to the caller. Run alone, it reads SCAN_INPUT_DB
# (default $FLOW_DIR/5_place.odb) and writes SCAN_OUTPUT_DB (default
# $FLOW_DIR/5_scan.odb):
#
#   FLOW_DIR=build/scan openroad -no_init -exit -threads 4 flow/scan_stitch.tcl

# Load the flow settings when run alone
set scan_standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$scan_standalone} {
  source [file join [file dirname [file normalize [info script]]] setup.tcl]
  set scan_input [expr {[info exists ::env(SCAN_INPUT_DB)] ? $::env(SCAN_INPUT_DB) : "$flow_dir/5_place.odb"}]
  read_db $scan_input
}
set block [ord::get_db_block]

# Trace a clock pin back to its port
# Only buffers and clock gates may stand in a clock path. An inverter or any other
# cell is an error, because the chain order assumes rising-edge flops on one root.
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
    }
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set iterm [$inst findITerm CLK] }
      sg13g2_buf_* - sg13g2_dlygate* { set iterm [$inst findITerm A] }
      default { error "clock path of a flop passes [$inst getName] ($master)" }
    }
  }
  error "clock path deeper than 100 cells at [[$iterm getInst] getName]"
}

# Find the synchronizer first stages
proc scan_first_stage {inst} {
  set name [$inst getName]
  return [expr {[string match {*u_*sync*.stage1*} $name] || [string match {u_*_reset.stage1*} $name]}]
}

# Order flops in columns, up the first, down the next
# Columns hold equal numbers of flops rather than equal widths, so dense areas get
# narrow columns.
proc scan_serpentine {flops} {
  if {[llength $flops] < 2} { return $flops }
  set xs {}
  set ys {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]

  # Pick the column count that balances vertical runs with zigzag
  # An even count starts and ends the chain on the south side, where the scan pins are.
  set columns [expr {sqrt([llength $flops] * double($width) / (2.0 * $height))}]
  set columns [expr {max(2, 2 * round($columns / 2.0))}]
  set columns [expr {min($columns, [llength $flops])}]

  set points {}
  foreach inst $flops x $xs y $ys {
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set ordered {}
  set count [llength $points]
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set order [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -integer $order -index 2 [lrange $points $first $last]] {
      lappend ordered [lindex $point 0]
    }
  }
  return $ordered
}

# Refuse a block that is stitched already
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $flop_cell_pattern $master]} continue
  if {![string match $scan_cell_pattern $master]} {
    error "[$inst getName] is a $master, not a scan flop"
  }
  set scan_input [$inst findITerm SCD]
  if {[$scan_input getNet] ne "NULL"} {
    error "[$inst getName]/SCD is connected already: the block is stitched"
  }
  lappend flops $inst
}
puts "[llength $flops] scan flops"

# Sort the flops by clock root
set core_flops {}
set config_flops {}
foreach inst $flops {
  set root [scan_clock_root [$inst findITerm CLK]]
  switch -- $root {
    clk { lappend core_flops $inst }
    cfg_clk { lappend config_flops $inst }
    default { error "[$inst getName] is clocked from $root, not clk or cfg_clk" }
  }
}
puts "[llength $core_flops] flops on clk, [llength $config_flops] on cfg_clk"

# Split the core flops into strips of equal count, west to east
set core_chains [expr {$scan_chains - 1}]
set points {}
foreach inst $core_flops {
  set box [$inst getBBox]
  lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set points [lsort -integer -index 1 $points]
set count [llength $points]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set chain_flops($chain) [scan_serpentine [lmap point [lrange $points $first $last] {lindex $point 0}]]
  set chain_clock($chain) clk
}
set chain_flops($core_chains) [scan_serpentine $config_flops]
set chain_clock($core_chains) cfg_clk

# Put each synchronizer's second stage right behind its first
# The first stage then drives nothing but the second, and no chain ends on it.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order $chain_flops($chain)
  foreach inst $order {
    if {![scan_first_stage $inst]} continue
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match $scan_cell_pattern [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} continue
    set second [lindex $loads 0]
    set index [lsearch -exact $order $second]
    if {$index < 0} continue
    set order [lreplace $order $index $index]
    set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
  }

  # Move a first stage back from the end if its second stage sits elsewhere
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [scan_first_stage [lindex $order $last]]} {
    set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
    incr last -1
  }
  if {[scan_first_stage [lindex $order end]]} {
    error "chain $chain can only end on [[lindex $order end] getName], a synchronizer's first stage"
  }
  set chain_flops($chain) $order
}

# Remove the tie-low driver of a scan output
# Synthesis leaves one per port, after the floorplan's tie repair and buffer removal.
# A buffer from a shared tie is taken out as well.
proc scan_free_output {block term} {
  set net [$term getNet]
  if {$net eq "NULL"} { return }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "[$term getName] drives [[$iterm getInst] getName] inside the block"
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} {
        set loads [lmap other [$input getITerms] {expr {[$other isOutputSignal] ? [continue] : $other}}]
        if {![llength $loads]} {
          foreach other [$input getITerms] { odb::dbInst_destroy [$other getInst] }
          odb::dbNet_destroy $input
        }
      }
    } elseif {[string match sg13g2_tie* $master]} {
      odb::dbInst_destroy $inst
    } else {
      error "[$term getName] is driven by [$inst getName] ($master), not a tie"
    }
  }
  $term disconnect
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# Find the Q net of a flop, making one if Q is unused
proc scan_output_net {block inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[llength [$block getNets]]"]
    $output connect $net
  }
  return $net
}

# Stitch each chain from its input port to its output port
set scan_enable [[$block findBTerm scan_en] getNet]
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set wire_length 0
  set input_term [$block findBTerm "scan_in\[$chain\]"]
  set output_term [$block findBTerm "scan_out\[$chain\]"]
  set net [$input_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_term connect $net
  }
  set box [[lindex [$input_term getBPins] 0] getBBox]
  set previous_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set previous_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst $chain_flops($chain) {
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr wire_length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    lassign [list $x $y] previous_x previous_y
    set net [scan_output_net $block $inst]
    incr stitched
  }
  scan_free_output $block $output_term
  $output_term connect $net
  set box [[lindex [$output_term getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr wire_length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
  set chain_wire($chain) [microns $wire_length]
}

# Report the chains
set length_list {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [llength $chain_flops($chain)]
  lappend length_list $length
  puts [format "chain %d on %-7s %5d flops, %6.0f um from pin to pin, %s to %s" $chain $chain_clock($chain) $length \
    $chain_wire($chain) [[lindex $chain_flops($chain) 0] getName] [[lindex $chain_flops($chain) end] getName]]
}

# Fail on a flop left out or an unbalanced core chain
set core_lengths [lrange $length_list 0 end-1]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  error "core chains differ by more than one flop: $core_lengths"
}
set unstitched [lmap inst $flops {expr {[[$inst findITerm SCD] getNet] eq "NULL" ? [$inst getName] : [continue]}}]
if {[llength $unstitched] || $stitched != [llength $flops]} {
  error "[llength $unstitched] flops are left unstitched ([lrange $unstitched 0 4]), $stitched of [llength $flops] stitched"
}
puts "every one of [llength $flops] scan flops is on a chain"

# Write the chain list
# Flop names survive buffering of the chain nets, so the list stays valid after repair.
set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file "# chain index, clock, length, then its flops from scan_in to scan_out"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $chain_file "chain $chain $chain_clock($chain) [llength $chain_flops($chain)]"
  foreach inst $chain_flops($chain) {
    puts $chain_file "  [$inst getName]"
  }
}
close $chain_file
puts "chain list in $flow_dir/scan_chains.txt"

# Save when run alone
if {$scan_standalone} {
  set scan_output [expr {[info exists ::env(SCAN_OUTPUT_DB)] ? $::env(SCAN_OUTPUT_DB) : "$flow_dir/5_scan.odb"}]
  write_db $scan_output
  puts "stitched block in $scan_output"
}
