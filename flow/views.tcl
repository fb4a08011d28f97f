# Yildun-BTT hand-off views

set_thread_count 4

# Settings and folders
# A timing view is written in a session with its one corner loaded. With both
# loaded, the fast view would get the slow clock-to-output.
set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/flow/settings.tcl
source $flow_root/flow/spef.tcl
set flow_dir [file normalize [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "$flow_root/build/flow"}]]
set views_dir $flow_dir/views
file mkdir $views_dir
set corner $::env(VIEW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the corner's Liberty
switch $corner {
  slow {
    set cell_lib sg13g2_stdcell_slow_1p08V_125C
    set sram_lib slow_1p08V_125C
  }
  fast {
    set cell_lib sg13g2_stdcell_fast_1p32V_m40C
    set sram_lib fast_1p32V_m55C
  }
  default { error "VIEW_CORNER must be slow or fast, not $corner" }
}
define_corners $corner
read_liberty $platform_dir/lib/$cell_lib.lib
foreach master [lsort -unique [lmap {name master orient} $macro_plan {set master}]] {
  read_liberty $sram_dir/lib/${master}_$sram_lib.lib
}

# Read the final block
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
set ::timing_model 1
read_sdc $flow_root/sdc/yildun_btt_func.sdc
source $platform_dir/setRC.tcl

# Extract the parasitics and scale them to the corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/views_nominal_$corner.spef
scale_spef $flow_dir/views_nominal_$corner.spef $views_dir/yildun_btt_$corner.spef [dict get $extraction_scale $corner]
read_spef $views_dir/yildun_btt_$corner.spef

# Write the timing model
# The model holds the tree's latency, so the source latency is left out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name yildun_btt_$corner -cell_name yildun_btt $views_dir/yildun_btt_$corner.lib
puts "wrote the $corner views"

# Write the abstract, netlist and constraints once
# The constraints are the ones the block was closed with, one file a mode.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/yildun_btt.lef
  write_verilog -remove_cells $fill_cells $views_dir/yildun_btt.v
  foreach mode {func shift} {
    file copy -force $flow_root/sdc/yildun_btt_$mode.sdc $views_dir/yildun_btt_$mode.sdc
  }
  file copy -force $flow_dir/6_final.gds $views_dir/yildun_btt.gds
  puts "wrote the abstract, netlist, constraints and layout"
}
