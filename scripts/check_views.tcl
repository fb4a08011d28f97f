# Hand-off views read back

set flow_root [file dirname [file dirname [file normalize [info script]]]]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$flow_root/build/flow/views"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set failures 0

proc judge {ok text} {
  global failures
  if {$ok} {
    puts "views: ok, $text"
  } else {
    puts "views: FAIL, $text"
    incr failures
  }
}

# Check every file is there
foreach name {yildun_btt.lef yildun_btt_slow.lib yildun_btt_fast.lib yildun_btt.v yildun_btt_slow.spef yildun_btt_fast.spef
              yildun_btt_func.sdc yildun_btt_shift.sdc yildun_btt.gds} {
  judge [expr {[file exists $views_dir/$name] && [file size $views_dir/$name] > 0}] "$name written"
}
if {$failures} {
  puts "views: FAIL, $failures items"
  exit 1
}

# Read the abstract as a macro
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$master.lef
}
read_lef $views_dir/yildun_btt.lef
set macro [[ord::get_db] findMaster yildun_btt]
judge [expr {$macro ne "NULL"}] "the LEF holds the macro yildun_btt"
if {$macro ne "NULL"} {
  set width [expr {double([$macro getWidth]) / [[ord::get_db] getDbuPerMicron]}]
  set height [expr {double([$macro getHeight]) / [[ord::get_db] getDbuPerMicron]}]
  judge [expr {abs($width - 1823.52) < 0.01 && abs($height - 1149.12) < 0.01}] [format "macro size %.2f x %.2f um" $width $height]
  set pins [llength [$macro getMTerms]]
  judge [expr {$pins > 300}] "$pins pins in the LEF"
  set layers {}
  foreach obstruction [$macro getObstructions] {
    lappend layers [[$obstruction getTechLayer] getName]
  }
  judge [expr {"TopMetal1" in $layers && "Metal5" in $layers}] "blockages on [lsort -unique $layers]"
}

# Read both timing models and link the netlist against the slow one
read_liberty $views_dir/yildun_btt_fast.lib
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_liberty $views_dir/yildun_btt_slow.lib
foreach corner {slow fast} {
  set cells [get_lib_cells -quiet yildun_btt_$corner/yildun_btt]
  judge [expr {[llength $cells] == 1}] "the $corner Liberty holds the cell yildun_btt"
}
read_verilog $views_dir/yildun_btt.v
link_design yildun_btt
judge [expr {[llength [get_cells *]] > 30000}] "the netlist links with [llength [get_cells *]] cells"
foreach mode {func shift} {
  judge [expr {![catch {read_sdc $views_dir/yildun_btt_$mode.sdc} message]}] "the $mode constraints read on the netlist"
}

if {$failures} {
  puts "views: FAIL, $failures items"
  exit 1
}
puts "views: PASS"
