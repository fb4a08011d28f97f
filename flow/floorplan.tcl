# Yildun-BTT floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_verilog $flow_dir/1_synth.v
link_design yildun_btt
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Give every tie load its own cell
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# Remove synthesis buffers
remove_buffers

# Measure the synthesized cells
set std_area 0.0
set macro_area 0.0
set std_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
    incr std_cells
  }
}
puts [format "synthesized: %d standard cells, %.0f um2, macros %.0f um2" $std_cells $std_area $macro_area]

# Take the fixed outline
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite CoreSite] ne "NULL"} {
    set site [$library findSite CoreSite]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
lassign $floorplan_die die_width die_height
lassign $floorplan_margin margin_x margin_y
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set start_utilization [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.2f%%" \
  $core_width $core_height $die_width $die_height $start_utilization]

# Record the starting figures
odb::dbDoubleProperty_create $block start_utilization $start_utilization
odb::dbDoubleProperty_create $block start_std_area $std_area
odb::dbDoubleProperty_create $block start_macro_area $macro_area
odb::dbIntProperty_create $block start_std_cells $std_cells

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the macros by master and instance name
proc find_macro {name master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {$name in [split [string map {\\ ""} [$inst getName]] ./]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro instance named $name, found [llength $found]"
  }
  set inst [lindex $found 0]
  if {[[$inst getMaster] getName] ne $master} {
    error "[$inst getName] is a [[$inst getMaster] getName], expected $master"
  }
  return $inst
}
foreach {name master orient} $macro_plan {
  set macro($name) [find_macro $name $master]
  set width($name) [microns [[$macro($name) getMaster] getWidth]]
  set height($name) [microns [[$macro($name) getMaster] getHeight]]
}

# Snap to the site grid and the row grid, which the tracks share
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
proc snap_x {x} {
  global core_x0 site_width
  return [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
}
proc snap_y {y} {
  global core_y0 row_height
  return [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
}

# Place the west column: ring 1 and ring 2 face one channel, ring 3 faces its own
set x(u_ring1) $core_x0
set y(u_ring1) [snap_y [expr {$core_y1 - $height(u_ring1)}]]
set x(u_ring2) $core_x0
set y(u_ring2) [snap_y [expr {$y(u_ring1) - $macro_channel - $height(u_ring2)}]]
set x(u_ring3) $core_x0
set y(u_ring3) [snap_y [expr {$y(u_ring2) - 2 * $macro_halo - $height(u_ring3)}]]

# Place the candidate column at the north-east corner around its channel
set x(u_cand_hi) [snap_x [expr {$core_x1 - $width(u_cand_hi)}]]
set y(u_cand_hi) [snap_y [expr {$core_y1 - $height(u_cand_hi)}]]
set x(u_cand_lo) [snap_x [expr {$core_x1 - $width(u_cand_lo)}]]
set y(u_cand_lo) [snap_y [expr {$y(u_cand_hi) - $macro_channel - $height(u_cand_lo)}]]

# Place the tables on the south edge, centre to east
set x(u_coef1) [snap_x [expr {$core_x1 - $width(u_coef1)}]]
set y(u_coef1) $core_y0
set x(u_coef0) [snap_x [expr {$x(u_coef1) - 2 * $macro_halo - $width(u_coef0)}]]
set y(u_coef0) $core_y0

# Place each macro exactly, its origin on the tracks
# The SRAM pins are not on a 0.48 um pitch, so no offset puts more than a few
# percent of them on Metal2 tracks, and place_macro is kept from shifting them.
foreach {name master orient} $macro_plan {
  place_macro -macro_name [$macro($name) getName] -location [list $x($name) $y($name)] -orientation $orient -exact
  $macro($name) setPlacementStatus FIRM
  puts [format "%-10s %s at %.2f %.2f %s" $name [$macro($name) getName] $x($name) $y($name) $orient]
}

# Check the macros
check_macros

# Keep cells out of the halos
foreach {name master orient} $macro_plan {
  set halo [dbu $macro_halo]
  odb::dbBox_create $macro($name) $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Limit cell density in the shared channels
# The placer fills a channel between facing pin edges to the brim, and routing
# then overflows where it opens out. A partial blockage leaves room for wires.
set channel(rings) [list $core_x0 [expr {$y(u_ring2) + $height(u_ring2)}] \
  [expr {$core_x0 + $width(u_ring1)}] $y(u_ring1)]
set channel(candidates) [list $x(u_cand_hi) [expr {$y(u_cand_lo) + $height(u_cand_lo)}] \
  [expr {$x(u_cand_hi) + $width(u_cand_hi)}] $y(u_cand_hi)]
foreach name {rings candidates} {
  create_blockage -region $channel($name) -max_density $channel_max_density
}

# Place pins in order along an edge, north first or west first
proc place_group {names edge centre} {
  global pin_layer_vertical pin_layer_horizontal pin_size pin_track_step
  set die [[ord::get_db_block] getDieArea]
  if {$edge in {west east}} {
    set layer [[[ord::get_db] getTech] findLayer $pin_layer_horizontal]
    set track [microns [$layer getPitchY]]
    set size [list $pin_size [microns [$layer getWidth]]]
    set direction -1
  } else {
    set layer [[[ord::get_db] getTech] findLayer $pin_layer_vertical]
    set track [microns [$layer getPitchX]]
    set size [list [microns [$layer getWidth]] $pin_size]
    set direction 1
  }
  set pitch [expr {$pin_track_step * $track}]
  set start [expr {round(($centre - $direction * $pitch * ([llength $names] - 1) / 2.0) / $track) * $track}]
  set inset [expr {$pin_size / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $direction * $index * $pitch}]
    switch $edge {
      west  { set location [list $inset $along] }
      east  { set location [list [expr {[microns [$die xMax]] - $inset}] $along] }
      north { set location [list $along [expr {[microns [$die yMax]] - $inset}]] }
      south { set location [list $along $inset] }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Expand a bus, bit 0 first
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Place the station pins west, station 1 northmost
# Stations 1 and 2 share the channel between rings 1 and 2, station 3 sits under ring 3.
foreach station {1 2 3} {
  set station_pins($station) [list st${station}_valid {*}[bits st${station}_data 32] st${station}_ready]
}
set ring_channel_bottom [expr {$y(u_ring2) + $height(u_ring2)}]
place_group $station_pins(1) west [expr {$y(u_ring1) - $macro_channel / 4.0}]
place_group $station_pins(2) west [expr {$ring_channel_bottom + $macro_channel / 4.0}]
place_group $station_pins(3) west [expr {$y(u_ring3) - $macro_channel / 4.0}]

# Place the candidate pins north, just west of the candidate column
set candidate_pins [list cand_valid {*}[bits cand_data 64] cand_ready]
set pitch [expr {$pin_track_step * [microns [[$tech findLayer $pin_layer_vertical] getPitchX]]}]
set candidate_span [expr {$pitch * [llength $candidate_pins]}]
place_group $candidate_pins north [expr {$x(u_cand_hi) - $macro_halo - $candidate_span / 2.0}]

# Place the matched output east, under the candidate column
set match_pins [list match_ready match_valid {*}[bits match_data 96]]
set east_top [expr {$y(u_cand_lo) - $macro_halo}]
set east_bottom [expr {$y(u_coef1) + $height(u_coef1) + $macro_halo}]
place_group $match_pins east [expr {($east_top + $east_bottom) / 2.0}]

# Place config and scan south, under the ring column
set south_pins [list cfg_req cfg_we {*}[bits cfg_addr 8] {*}[bits cfg_wdata 32] cfg_ack {*}[bits cfg_rdata 32] \
  scan_en scan_mode {*}[bits scan_in 8] {*}[bits scan_out 8]]
place_group $south_pins south [expr {$core_x0 + $width(u_ring3) / 2.0}]

# Place clocks and resets south, in the middle of the free edge
set free_west [expr {$core_x0 + $width(u_ring3) + $macro_halo}]
set free_east [expr {$x(u_coef0) - $macro_halo}]
place_group {clk rst_n cfg_clk cfg_rst_n} south [expr {($free_west + $free_east) / 2.0}]

# Check that every port has a pin
foreach term [$block getBTerms] {
  if {![llength [$term getBPins]] || [[lindex [$term getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no placed pin"
  }
}
puts "[llength [$block getBTerms]] ports placed"

# Save
write_db $flow_dir/2_floorplan.odb
