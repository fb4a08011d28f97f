# Yildun-BTT flow session

set_thread_count 4

# Settings and folders
set flow_scripts [file dirname [file normalize [info script]]]
set flow_root [file dirname $flow_scripts]
source $flow_scripts/settings.tcl
source $flow_scripts/spef.tcl
set flow_dir [file normalize [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "$flow_root/build/flow"}]]
file mkdir $flow_dir/reports
set func_sdc $flow_root/sdc/yildun_btt_func.sdc

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters [lsort -unique [lmap {name master orient} $macro_plan {set master}]]

# Corners, with the SRAMs in both
# The SRAMs' only fast view is characterised at -55 C.
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Report worst and total slack at each corner
proc report_corners {} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {side name} {max setup min hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "%-4s %-5s WNS %8.3f ns  TNS %10.3f ns" $corner $name $worst $total]
    }
  }
}

# Read SDC, warnings fail
# A name that matches nothing is only a warning in OpenSTA, so stop on any.
proc read_constraints {sdc} {
  tee -variable log [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
  }
}

# Stop on anything unconstrained
# Scan inputs of flops stay floating until the chains are stitched, and only those
# are let through.
proc check_constraints {} {
  tee -variable log -quiet [list check_setup -verbose]
  set floating 0
  set problems {}
  foreach line [split $log \n] {
    set item [string trim $line]
    if {$item eq "" || [string match Warning:* $item]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $item]]
    if {[llength $pin] == 1 && [file tail $item] in {SCD SCE} && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      incr floating
      continue
    }
    lappend problems $item
  }
  if {$floating} {
    puts "check_setup: $floating scan inputs float until the chains are stitched"
  }
  if {[llength $problems]} {
    puts [join $problems \n]
    error "check_setup found [llength $problems] unconstrained or unclocked items"
  }
  puts "check_setup clean"
}

# Check that the macros are legal
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  puts "[llength $macros] macros inside the core, on grid, apart"
}

# Repair antennas after detailed routing and count what the router left
# The fill is taken out to make room for diodes, put back, and the changed nets
# routed again.
proc finish_routing {drc_report antenna_report} {
  global antenna_rounds antenna_cell fill_cells
  for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas $antenna_cell
    filler_placement $fill_cells
    detailed_route -output_drc $drc_report -verbose 1
  }
  check_antennas -report_file $antenna_report
  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "detailed routing left $violations violations"
  return $violations
}

# Extract the routed wires and report timing on them
# Extraction annotates no corner by itself, so its SPEF is scaled to each corner
# and read back into it.
proc report_extracted {name} {
  global flow_dir platform_dir extraction_scale
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/$name.spef
  foreach {corner factor} $extraction_scale {
    scale_spef $flow_dir/$name.spef $flow_dir/${name}_$corner.spef $factor
    read_spef -corner $corner $flow_dir/${name}_$corner.spef
  }
  set report $flow_dir/reports/${name}_timing.rpt
  tee -file $report -quiet [list report_corners]
  tee -file $report -append [list report_clock_latency -scenes slow -digits 3]
  tee -file $report -append -quiet [list report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3]
  tee -file $report -append -quiet [list report_checks -scenes fast -path_delay min -group_path_count 5 -sort_by_slack -digits 3]
  tee -file $report -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
  tee -file $report -append [list report_design_area]
}

# Find a place level with a macro pin, just outside the macro's halo
proc beside_macro_pin {inst iterm} {
  global macro_halo
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - [dbu $macro_halo] - [[$inst getMaster] getHeight]}]
  } else {
    set y [expr {[$box yMax] + [dbu $macro_halo]}]
  }
  return [list $x $y]
}

# Convert microns
# Join new cells to the grid and check both supplies
proc connect_supplies {} {
  global_connect
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Take out runs of repair buffers in series
# repair_timing can leave runs of rebuffer cells each driving only the next one,
# about 0.11 ns apiece at the slow corner: r07 had 25 in a row on the window's
# compare path. Every rebuffer cell whose one load is another rebuffer cell, and
# that one, is removed; a guard keeps remove_buffers from an empty list, on
# which it would strip every buffer, the clock tree's too.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set chained [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]]} continue
    set next [[lindex $loads 0] getInst]
    if {![string match rebuffer* [$next getName]]} continue
    dict set chained [$inst getName] 1
    dict set chained [$next getName] 1
  }
  set names [dict keys $chained]
  puts "[llength $names] repair buffers stand in series"
  if {[llength $names]} {
    remove_buffers {*}[lmap name $names {get_cells $name}]
  }
  return [llength $names]
}

# Size up the drivers of slew and capacitance violators
# With extracted wires the resizer could not buffer some long nets (RSZ-0075), and
# r07 left SRAM data inputs at 1.0 ns of slew behind one-drive buffers. Each
# violator's driver takes the next drive strength of its kind, a few rounds. A
# delay cell or a buffer at its largest drive becomes an eight-drive buffer.
proc upsize_violators {scene rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers [dict create]
    foreach kind {max_slew max_capacitance} {
      tee -variable log -quiet [list report_check_types -$kind -violators -scenes $scene]
      foreach line [split $log \n] {
        if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
          if {[llength [get_ports -quiet $name]]} continue
          error "violator $name is neither a pin nor a port"
        }
        if {[get_property $pin direction] ne "output"} {
          set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        }
        foreach driver $pin {
          set cell [get_cells -of_objects $driver]
          dict set drivers [get_full_name $cell] $cell
        }
      }
    }
    set sized 0
    foreach cell [dict values $drivers] {
      set master [get_property $cell ref_name]
      if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> kind drive]} continue
      set replacement ""
      foreach bigger {2 4 8 16} {
        if {$bigger <= $drive} continue
        set lib_cell [get_lib_cells -quiet */${kind}_$bigger]
        if {[llength $lib_cell]} {
          set replacement [lindex $lib_cell 0]
          break
        }
      }
      if {$replacement eq "" && ([string match sg13g2_dlygate* $master] || ($kind eq "sg13g2_buf" && $drive < 8))} {
        set replacement [lindex [get_lib_cells */sg13g2_buf_8] 0]
      }
      if {$replacement ne ""} {
        replace_cell $cell $replacement
        incr sized
      }
    }
    puts "round $round: [dict size $drivers] violators' drivers, $sized sized up"
    if {!$sized} break
  }
}

# Take functional loads off the hold cells of scan links
# Hold repair fixes a scan link, a flop's output to the next flop's scan input,
# with a delay cell at the driver, which then delays the flop's functional loads
# too (r27: 0.65 ns on the seed completion). Those loads move back to the delay
# cell's input; repair_hold_apart then repairs any of them that needs the delay.
proc split_scan_holds {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set in_net NULL
    set out_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set in_net [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set out_net [$iterm getNet]
      }
    }
    if {$in_net eq "NULL" || $out_net eq "NULL"} continue
    set scan 0
    set others {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD" || [string match hold* [[$iterm getInst] getName]]} {
        incr scan
      } else {
        lappend others $iterm
      }
    }
    if {$scan == 0 || [llength $others] == 0} continue
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $in_net
      incr moved
    }
  }
  puts "scan holds: $moved functional loads moved ahead of their hold cells"
  return $moved
}

# Repair hold, at most a number of buffers
# The repair can stand on one endpoint and add a buffer at every iteration
# without gain: on r38's global routes it stood from its 90th iteration on
# u_candidates.prefetch_data[74] at -0.037 ns, whose setup had 5.3 ns to spare,
# and only a bound on the buffers ends it (RSZ-0060). A bound of 0 is none.
# Returns 1 where the bound ended the repair.
proc repair_hold_bounded {margin max_buffers} {
  set options [list -hold -hold_margin $margin -verbose]
  if {$max_buffers > 0} {
    set cells [llength [[ord::get_db_block] getInsts]]
    lappend options -max_buffer_percent [expr {100.0 * $max_buffers / $cells}]
  }
  if {[catch {repair_timing {*}$options} message options_caught]} {
    if {![string match *RSZ-0060* $message]} {
      return -options $options_caught $message
    }
    puts "hold repair ended at its bound of $max_buffers buffers"
    return 1
  }
  return 0
}

# Repair hold, keeping functional loads off the scan links' delay cells
# A load that split_scan_holds moves may need a delay of its own: in r28 the
# move left ring 3's SRAM address 0.125 ns short of hold at global route. Hold
# is repaired again after each split, which gives such a load a delay cell that
# drives no scan input. Where a repair reaches its bound, the loads are split
# once more and the hold left is for the next repair to take.
proc repair_hold_apart {margin {max_buffers 0}} {
  if {[repair_hold_bounded $margin $max_buffers]} {
    split_scan_holds
    return
  }
  for {set round 1} {$round <= 3} {incr round} {
    if {![split_scan_holds]} {
      return
    }
    if {[repair_hold_bounded $margin $max_buffers]} {
      split_scan_holds
      return
    }
  }
  puts "scan holds: loads moved in each of 3 rounds, the last repair's delay cells kept as they are"
}
