# Placed database without its macros

# Write a copy of the placed database that has lost its SRAMs, a bad input that the
# utilization check must reject.
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set target build/utilization/no_macros.odb
read_db $flow_dir/5_place.odb
set block [ord::get_db_block]

# Remove every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts "removing [$inst getName]"
    odb::dbInst_destroy $inst
  }
}

file mkdir [file dirname $target]
write_db $target
puts "wrote $target"
