# Release 1.1 netlist change on the routed release 1.0 block

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco1_route.tcl]
set_thread_count $route_threads

# Read the release 1.0 block and the gate list
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
source $::env(ECO_CELLS)
set block [ord::get_db_block]
set eco_output $::env(ECO_OUTPUT)

# Helpers for the netlist walk
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc master_of {inst} {
  return [[$inst getMaster] getName]
}
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [master_of $inst]]
}
proc is_register {inst} {
  return [regexp {^(sg13g2_s?dfr|sg13g2_dll|sg13g2_s?lgcp|RM_)} [master_of $inst]]
}

# Leaf loads of a net, through its buffer tree
proc leaf_loads {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *antenna* [master_of $inst]]} continue
    if {[is_buffer $inst]} {
      lappend leaves {*}[leaf_loads [output_net $inst]]
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

# Registers and clock gates reached from a cell through logic
proc reached_registers {start} {
  set seen [dict create]
  set found [dict create]
  set todo [list $start]
  while {[llength $todo]} {
    set todo [lassign $todo inst]
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set next [$iterm getInst]
      set name [$next getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[is_register $next]} {
        dict set found $name 1
      } elseif {![string match *antenna* [master_of $next]]} {
        lappend todo $next
      }
    }
  }
  return [dict keys $found]
}

# Split the leaf loads of a net by the registers that they reach
# A leaf that reaches a register matching the pattern is taken, one that
# reaches none is left. With only set, a taken leaf that reaches other
# registers as well would need its gate duplicated, and stops the change.
proc split_loads {net pattern only {skip ""}} {
  set taken {}
  set left 0
  foreach iterm [leaf_loads $net] {
    if {[[$iterm getInst] getName] eq $skip} continue
    set registers [reached_registers [$iterm getInst]]
    set matching [llength [lsearch -all $registers $pattern]]
    if {!$matching} {
      incr left
    } elseif {!$only || $matching == [llength $registers]} {
      lappend taken $iterm
    } else {
      error "eco1: [[$iterm getInst] getName] reaches $pattern and other registers"
    }
  }
  puts "[$net getName]: [llength $taken] loads reach $pattern, $left do not"
  return $taken
}

# Root of a buffered net
proc buffer_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [input_net [$driver getInst]]
  }
  return $net
}

# Output of a register
proc register_q {name} {
  set iterm [[find_inst $name] findITerm Q]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: $name has no connected Q"
  }
  return [$iterm getNet]
}

remove_fillers
global_route -start_incremental
set routed [net_pins]

# Find the admit signals of the two outer windows
# Each window's shift gate is enabled by exactly its admit signal. Its root
# drives the admit and an inverter whose input carries the complement, and the
# ring reads both polarities.
set admit [dict create]
foreach {station window} {1 0 3 1} {
  set gate [find_inst "u_window.gen_station\\\[$window\\\].u_cg_window.u_cell"]
  set root [buffer_root [[$gate findITerm GATE] getNet]]
  set driver [[$root getFirstOutput] getInst]
  if {![string match sg13g2_inv_* [master_of $driver]]} {
    error "eco1: the station $station admit is driven by [master_of $driver], not an inverter"
  }
  set complement [buffer_root [input_net $driver]]
  dict set admit $station [list $root $complement [$driver getName]]
  puts "station $station admit [$root getName], complement [$complement getName]"
}

# Map the gate list's inputs
set port_nets [dict create]
# The rules compare block numbers, time bits 15 to 12, which are hit bits 31 to 28.
foreach station {1 3} {
  for {set bit 0} {$bit < 4} {incr bit} {
    set data [expr {$bit + 28}]
    dict set port_nets "station${station}_newest\[$bit\]" [register_q "u_station$station.mem_write_data\\\[$data\\\]\$_DFF_P_"]
    dict set port_nets "station${station}_head\[$bit\]" [register_q "u_station$station.head_data\\\[$data\\\]\$_DFF_P_"]
  }
  dict set port_nets station${station}_head_valid [register_q "u_station$station.head_valid\$_DFF_PN0_"]
  dict set port_nets station${station}_admit [lindex [dict get $admit $station] 0]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set data [expr {$bit + 28}]
  dict set port_nets "seed_newest\[$bit\]" [register_q "u_station2.mem_write_data\\\[$data\\\]\$_DFF_P_"]
  dict set port_nets "seed_time\[$bit\]" [register_q "u_window.seed_data\\\[$data\\\]\$_DFF_P_"]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set port_nets "seed_held\[$bit\]" [register_q "u_station2.held\\\[$bit\\\]\$_DFFE_PN0P_"]
}
dict set port_nets seed_valid [register_q "u_window.seed_valid\$_DFFE_PN0P_"]
dict set port_nets hold [register_q "u_hold_window.hold\$_DFF_PN0_"]
dict set port_nets flush_active [register_q "u_cfg.flush_active\$_DFF_PN0_"]

# Clock, reset and load of the seed test registers
# They take the window's unit clock from the leaf that clocks the seed valid
# register, and the core reset. The seed register's gate is enabled by exactly
# the seed pop.
set seed_valid [find_inst "u_window.seed_valid\$_DFFE_PN0P_"]
dict set port_nets unit_clock [[$seed_valid findITerm CLK] getNet]
dict set port_nets reset_n [[$seed_valid findITerm RESET_B] getNet]
dict set port_nets seed_head_pop [buffer_root [[[find_inst u_window.u_cg_seed.u_cell] findITerm GATE] getNet]]

# Find the scan link that the seed test registers join
# The chain list of release 1.0 names the successor of the seed valid register,
# whose scan input moves behind the two registers. The registers share the seed
# valid register's clock leaf, so the chain keeps one clock.
set base_chains [file join [file dirname $::env(ECO_BASE)] scan_chains.txt]
set chain_lines [split [string trimright [read [set file [open $base_chains]]]] \n]
close $file
set link [lsearch -exact [lmap line $chain_lines {string trim $line}] [$seed_valid getName]]
if {$link < 0 || [string match chain* [string trim [lindex $chain_lines $link+1]]]} {
  error "eco1: $base_chains has no successor of [$seed_valid getName]"
}
set scan_iterm [[find_inst [string trim [lindex $chain_lines $link+1]]] findITerm SCD]
dict set port_nets scan_enable [[$seed_valid findITerm SCE] getNet]
dict set port_nets scan_previous [$scan_iterm getNet]
puts "scan link [$seed_valid getName] -> [[$scan_iterm getInst] getName] on [[$scan_iterm getNet] getName]"

# Pick the loads that move to the new signals
# The rings take the new pop in both polarities. The windows keep the admit,
# so that a retired hit never enters a window. The flush flag moves only where
# it completes a station, which is the window's only use of it.
set moves [dict create]
foreach station {1 3} {
  lassign [dict get $admit $station] root complement inverter
  dict set moves station${station}_pop [split_loads $root "u_station$station.*" 1]
  dict set moves station${station}_pop_n [split_loads $complement "u_station$station.*" 1 $inverter]
}
dict set moves flush_or_behind [split_loads [dict get $port_nets flush_active] "u_window.*" 0]
dict set moves scan_next [list $scan_iterm]
dict for {port iterms} $moves {
  if {![llength $iterms]} {
    error "eco1: no load moves to $port"
  }
}

# Create the new cells and their nets
foreach port $eco_ports {
  if {![dict exists $port_nets $port]} {
    dict set port_nets $port [odb::dbNet_create $block "eco1_$port"]
  }
}
set added {}
set new_cells [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin signal} $pins {
    if {![dict exists $port_nets $signal]} {
      dict set port_nets $signal [odb::dbNet_create $block "eco1_$signal"]
    }
    [$inst findITerm $pin] connect [dict get $port_nets $signal]
  }
  lappend added $inst
  dict set new_cells $name 1
}
puts "[llength $added] cells added"

# Move the loads
# Every change is written to a list with its reason.
set changes {}
set reasons [dict create \
  station1_pop "ring 1 reads the admit of window 1 as its pop, which now also retires" \
  station1_pop_n "ring 1 reads the complement of that pop" \
  station3_pop "ring 3 reads the admit of window 3 as its pop, which now also retires" \
  station3_pop_n "ring 3 reads the complement of that pop" \
  flush_or_behind "the window completes a station with an empty ring also under a seed far behind" \
  scan_next "scan chain 1 runs through the two seed test registers"]
dict for {port iterms} $moves {
  set net [dict get $port_nets $port]
  foreach iterm $iterms {
    set old [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
    lappend changes "moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $old to [$net getName]: [dict get $reasons $port]"
  }
  puts "$port: [llength $iterms] loads moved"
}

# Remove buffers left without loads
# Their antenna diodes go with them. The router names a new diode after the
# count of those already placed, and stopped on a name that it found taken
# (signal 11 in repair_antennas), so the highest-numbered diodes then take the
# freed names.
set removed 0
set removed_diodes 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set loads [lmap iterm $loads {expr {[string match *antenna* [master_of [$iterm getInst]]] ? [continue] : $iterm}}]
    if {![llength $loads]} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} break
  foreach inst $idle {
    set net [output_net $inst]
    puts "removing [$inst getName] ([master_of $inst]), whose net [$net getName] has no load left"
    lappend changes "removed [$inst getName] ([master_of $inst]): its net [$net getName] has no load left after the move"
    foreach iterm [$net getITerms] {
      if {[string match *antenna* [master_of [$iterm getInst]]]} {
        puts "removing [[$iterm getInst] getName] with it"
        lappend changes "removed [[$iterm getInst] getName]: antenna diode on [$net getName], which goes with its buffer"
        odb::dbInst_destroy [$iterm getInst]
        incr removed_diodes
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
set numbers [lsort -integer [lmap inst [$block getInsts] {expr {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number] ? $number : [continue]}}]]
set free {}
for {set number 1} {$number <= [llength $numbers]} {incr number} {
  if {[lsearch -exact -integer -sorted $numbers $number] < 0} {
    lappend free $number
  }
}
foreach number $free highest [lrange [lreverse $numbers] 0 [expr {[llength $free] - 1}]] {
  puts "renaming ANTENNA_$highest to ANTENNA_$number"
  lappend changes "renamed ANTENNA_$highest to ANTENNA_$number: the router names new diodes by count"
  [$block findInst ANTENNA_$highest] rename ANTENNA_$number
}
puts "$removed buffers and $removed_diodes antenna diodes removed"

# Group the new cells by the outputs that they reach
# Each group is placed as one cluster, so that its inner wires stay short.
set output_ports {station1_pop station1_pop_n station3_pop station3_pop_n flush_or_behind}
set driven [dict create]
foreach inst $added {
  dict set driven [[output_net $inst] getName] $inst
}
proc reached_outputs {inst} {
  global output_ports block
  set found {}
  set todo [list $inst]
  set seen [dict create]
  while {[llength $todo]} {
    set todo [lassign $todo cell]
    set net [output_net $cell]
    if {[string range [$net getName] 5 end] in $output_ports} {
      lappend found [string range [$net getName] 5 end]
    }
    foreach iterm [$net getITerms] {
      set next [$iterm getInst]
      if {[$iterm isOutputSignal] || ![dict exists $::new_cells [$next getName]] || [dict exists $seen [$next getName]]} continue
      dict set seen [$next getName] 1
      lappend todo $next
    }
  }
  return [lsort -unique $found]
}
set groups [dict create]
foreach inst $added {
  if {[string range [[output_net $inst] getName] 5 end] in $output_ports} {
    dict lappend groups "last [[output_net $inst] getName]" $inst
  } else {
    dict lappend groups [reached_outputs $inst] $inst
  }
}

# Place each group at the middle of the old cells that it connects
# An output's last gate sits among the loads that it takes over, and beside the
# admit driver for a pop, since the admit arrives late.
dict for {group members} $groups {
  set xs {}
  set ys {}
  set counted [dict create]
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} continue
      if {[lindex $group 0] eq "last" && ![$iterm isOutputSignal] && ![string match sg13g2_*or2_2 [master_of $inst]]} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {[dict exists $new_cells [$peer getName]] || [string match *antenna* [master_of $peer]]} continue
        if {[lindex $group 0] eq "last" && [$iterm isInputSignal] && ![$other isOutputSignal]} continue
        if {[dict exists $counted [$peer getName]]} continue
        dict set counted [$peer getName] 1
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    error "eco1: the group $group connects no old cell"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

  # Put one station's retire logic beside its admit driver
  # The stall copy's hold arrives late and passes through this logic into the
  # ring's pop, so its wires must be short there rather than at the registers.
  foreach station {1 3} {
    if {[lsort $group] eq [list station${station}_pop station${station}_pop_n]} {
      lassign [[[[lindex [dict get $admit $station] 0] getFirstOutput] getInst] getLocation] x y
    }
  }
  puts "[llength $members] cells of group {$group} at ([microns $x], [microns $y]) um, from [llength $xs] cells"
  foreach inst $members {
    lappend changes "added [$inst getName] ([master_of $inst]): gate of eco/eco1_logic.v for {$group}"
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Place the registers at the clock leaf that they join
foreach inst $added {
  if {![is_register $inst]} continue
  set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  lassign [$leaf getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "[$inst getName] at the clock leaf [$leaf getName]"
}

# Legalize the new cells alone
set kept [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    dict set kept [$inst getName] 1
  }
}
legalize_changed $kept

# Route the nets whose pins changed
strip_changed $routed $flow_dir/reports/${eco_output}_stripped.rpt
set violations [route_changed $eco_output]

# Write the chain list with the two registers after the seed valid register
set chain_start [lsearch -regexp -all [lrange $chain_lines 0 $link] {^chain }]
set header [lindex $chain_lines [lindex $chain_start end]]
lset chain_lines [lindex $chain_start end] [lreplace $header 3 3 [expr {[lindex $header 3] + 2}]]
set inserted [lmap name {u_window.seed_far$_DFF_PN0_ u_window.seed_loaded$_DFF_PN0_} {string cat "  " $name}]
set chain_lines [linsert $chain_lines $link+1 {*}$inserted]
set file [open $flow_dir/scan_chains.txt w]
puts $file [join $chain_lines \n]
close $file
puts "chain list with the seed test registers in $flow_dir/scan_chains.txt"

# Save the changed block and the list of changes
write_db $flow_dir/$eco_output.odb
set file [open $flow_dir/reports/${eco_output}_changes.rpt w]
puts $file [join $changes \n]
close $file
puts "[llength $added] cells added, $removed buffers and $removed_diodes antenna diodes removed"
puts "routing violations: $violations"
if {$violations} {
  error "eco1: detailed routing left $violations violations"
}
