# Yildun-BTT power grid

source [file join [file dirname [info script]] setup.tcl]

# Read the scan netlist
read_db $flow_dir/3_scan.odb
set block [ord::get_db_block]

# Connect supplies
# VDDARRAY! feeds the SRAM bit cells from the same rail as VDD!.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip.
# Each Metal5 strap runs along the middle of a row, clear of the via stacks that
# join the rails to TopMetal1 (a strap over a rail cuts it off, PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $grid_rail_width -followpins
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
add_pdn_stripe -grid core -layer Metal5 -width $grid_metal5_width -pitch $grid_metal5_pitch -offset [expr {$row_height / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $grid_top_width -pitch $grid_top_pitch -offset $grid_top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Build the SRAM grids
# Their supplies are upright Metal4 pins, which Metal5 straps cross over the whole macro.
define_pdn_grid -name sram -macro -cells $sram_masters -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch -offset [expr {$sram_metal5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# Check each supply net
# Cells are not placed yet, so only the grid and the macros are judged here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Check that no shape is on TopMetal2
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        error "$net has a shape on TopMetal2"
      }
    }
  }
}

# Save
write_db $flow_dir/4_pdn.odb
