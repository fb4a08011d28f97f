# Clock insertion delay and skew

# Read the settings
# CLOCK_SPEF=none estimates the parasitics from placement, and CLOCK_IDEAL=1 keeps the clocks
# ideal, which measures nothing. The placed database without a tree is the bad input.
set flow_root [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/flow/6_final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "build/signoff/yildun_btt/parasitics/slow_1p08V_125C.spef"}]
set ideal [expr {[info exists ::env(CLOCK_IDEAL)] && $::env(CLOCK_IDEAL)}]
set limit_ns 2.7
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {text} {
  puts "clock: FAIL, $text"
  exit 1
}

# Read the slow corner
puts "clock: reading the slow corner and $database"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
if {![file exists $database] || [catch {read_db $database} message]} {
  fail "cannot read $database"
}

# Read the constraints and the parasitics
if {$ideal} {
  read_sdc $flow_root/sdc/yildun_btt_func.sdc
  puts "clock: IDEAL clocks, no insertion delay is measured"
} elseif {$spef eq "none"} {
  set ::clock_tree_built 1
  read_sdc $flow_root/sdc/yildun_btt_func.sdc
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "clock: ESTIMATE, propagated clocks over wires estimated from placement (no SPEF)"
} else {
  if {![file exists $spef]} {
    fail "missing $spef (set CLOCK_SPEF, or none to estimate from placement)"
  }
  set ::clock_tree_built 1
  read_sdc $flow_root/sdc/yildun_btt_func.sdc
  read_spef $spef
  puts "clock: propagated clocks over $spef"
}

# Collect the sinks of each clock
# Clock gates hold a latch but are not sinks, and the SRAMs' BIST clock pins are tied off.
set worst 0.0
foreach clock {clk cfg_clk} {
  set registers {}
  foreach pin [get_pins -quiet [all_registers -clock_pins -clock $clock]] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![string match sg13g2_slgcp* [get_name $cell]]} { lappend registers $pin }
  }
  set macros {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "is_memory" *] -filter "direction == input"] {
    if {[get_property $pin is_clock] && $clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      lappend macros $pin
    }
  }
  if {![llength $registers]} {
    fail "no register is clocked by $clock"
  }
  puts [format "clock %s: %d registers, %d SRAM clock pins" $clock [llength $registers] [llength $macros]]
  if {$ideal} continue

  # Measure the late rising arrival at every sink
  set latency {}
  foreach pin [concat $registers $macros] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    dict set latency [get_full_name $pin] $arrival
  }
  set register_values [lmap pin $registers {dict get $latency [get_full_name $pin]}]
  set all_values [dict values $latency]
  set low [tcl::mathfunc::min {*}$all_values]
  set high [tcl::mathfunc::max {*}$all_values]
  set mean [expr {[tcl::mathop::+ {*}$all_values] / [llength $all_values]}]
  set skew [expr {[tcl::mathfunc::max {*}$register_values] - [tcl::mathfunc::min {*}$register_values]}]
  set latest [lindex [lsort -stride 2 -index 1 -real -decreasing $latency] 0]
  puts [format "clock %s: insertion delay min %.3f, max %.3f, mean %.3f ns; skew at the registers %.3f ns" \
    $clock $low $high $mean $skew]
  puts "clock $clock: latest sink $latest"
  foreach pin $macros {
    puts [format "clock %s: SRAM pin %s %.3f ns" $clock [get_full_name $pin] [dict get $latency [get_full_name $pin]]]
  }
  set worst [expr {max($worst, $high)}]
}

# Judge the insertion delay
if {$ideal} {
  puts "clock: nothing judged with ideal clocks"
  exit 0
}
if {$worst > $limit_ns} {
  fail [format "insertion delay %.3f ns exceeds %.1f ns" $worst $limit_ns]
}
puts [format "clock: PASS, insertion delay %.3f ns is within %.1f ns" $worst $limit_ns]
exit 0
