# Standard-cell power of one activity window

set database $::env(POWER_DB)
set spef $::env(POWER_SPEF)
set activity $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set report $::env(POWER_REPORT)
set run $::env(POWER_RUN)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the slow corner
puts "power $run: reading the slow corner"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Read the layout and its parasitics
puts "power $run: reading $database"
read_db $database
if {$spef ne ""} {
  set ::clock_tree_built 1
  read_sdc sdc/yildun_btt_func.sdc
  puts "power $run: reading $spef"
  read_spef $spef
} else {
  # Estimate the wires from placement, as no layout has been extracted yet
  read_sdc sdc/yildun_btt_func.sdc
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "power $run: ESTIMATE, no SPEF, wire parasitics estimated from placement and ideal clocks"
}

# Read the activity of the window
puts "power $run: reading $activity under $scope"
read_vcd -scope $scope $activity
tee -file $report.annotation {report_activity_annotation}

# Report power and keep the standard cells
tee -quiet -file $report {report_power -digits 4}
set groups {}
set channel [open $report]
foreach line [split [read $channel] \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group $total
  }
}
close $channel
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    puts "power $run: FAIL, report_power gave no $group row"
    exit 1
  }
}
set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
puts [format "power %s: total %.4f mW, SRAM macros %.4f mW, standard cells %.4f mW" $run \
  [expr {[dict get $groups Total] * 1e3}] [expr {[dict get $groups Macro] * 1e3}] [expr {$cells * 1e3}]]
puts [format "power %s: clock tree %.4f mW, %.1f%% of the standard cells" $run \
  [expr {[dict get $groups Clock] * 1e3}] [expr {100.0 * [dict get $groups Clock] / $cells}]]
puts [format "standard_cell_mw %s %.6f" $run [expr {$cells * 1e3}]]
