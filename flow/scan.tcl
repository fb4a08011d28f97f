# Yildun-BTT scan replacement

source [file join [file dirname [info script]] setup.tcl]

# Read the floorplan
read_db $flow_dir/2_floorplan.odb
read_constraints $func_sdc
set block [ord::get_db_block]

# Replace every flop with its scan twin
# Chains are stitched later, by location, so only the cells change here.
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

# Check that no plain flop is left
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match $flop_cell_pattern [[$inst getMaster] getName]]} continue
  if {![string match $scan_cell_pattern [[$inst getMaster] getName]]} {
    error "[$inst getName] is still a [[$inst getMaster] getName]"
  }
  incr scan_flops
}
puts "$scan_flops flops are scan flops"

# Save
write_db $flow_dir/3_scan.odb
