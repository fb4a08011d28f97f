# Yildun-BTT flow settings

# Floorplan outline
# The die was sized from the first full-size netlist at 53% starting
# utilization and 1.6:1, and has been fixed since.
set floorplan_die {1823.52 1149.12}
set floorplan_utilization 53.0
set floorplan_utilization_band 1.0
# Starting utilization above the band, waived up to this figure
# The netlist of the RTL freeze started at 53.4% of the fixed outline. The
# window compare was rewritten after the freeze for setup (commit 5b0b468),
# and its netlist starts at 54.98% of the same core. The outline stays as fixed
# at the freeze, so the checks report the figure as a waived miss up to this
# bound and fail it above.
set floorplan_utilization_waived 55.0
set floorplan_aspect 1.6
# Core margins are whole sites across and whole rows up, so that the rows and
# the tracks of Metal1 to Metal5 line up with the cells.
set floorplan_margin {10.08 11.34}

# Macro plan: instance, master, orientation
# The SRAM pins are all on the bottom edge: R0 faces them down, MX up.
set macro_plan {
  u_ring1   RM_IHPSG13_2P_256x32_c2_bm_bist R0
  u_ring2   RM_IHPSG13_2P_256x32_c2_bm_bist MX
  u_ring3   RM_IHPSG13_2P_256x32_c2_bm_bist R0
  u_cand_hi RM_IHPSG13_2P_256x32_c2_bm_bist R0
  u_cand_lo RM_IHPSG13_2P_256x32_c2_bm_bist MX
  u_coef0   RM_IHPSG13_1P_256x32_c2_bm_bist MX
  u_coef1   RM_IHPSG13_1P_256x32_c2_bm_bist MX
}
set macro_halo 20.0
# Channels between facing pin edges, drawn at 120 um and held to at least 100
set macro_channel 120.0
set macro_channel_min 100.0
set channel_max_density 60

# Pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_track_step 4
set pin_size 1.0

# Routing layers
set signal_layers {Metal2 Metal5}
set signal_top_layer Metal5
# Clock nets are routed above Metal2, the most crowded layer. On Metal2 to
# Metal5 the global router detoured the prefetch registers' gated clock on
# r37's tree: one net of 8 loads read 0.439 pF and the buffer it feeds 0.618 ns
# at the fast corner, hold read -0.531 ns on the scan links behind it, and the
# hold repair stood at -0.290 ns from its 10th iteration on. On Metal3 to
# Metal5 the same tree read -0.186 ns before the repair, and -0.020 ns after
# 50 iterations.
set clock_layers {Metal3 Metal5}
set supply_pin_layer TopMetal1

# Scan
set scan_chains 8
set flop_cell_pattern {sg13g2_*df*}
set scan_cell_pattern {sg13g2_sdf*}

# Power grid
set grid_rail_width 0.44
set grid_top_width 2.2
set grid_top_pitch 75.6
set grid_top_offset 13.6
# Eight rows, so that the straps of both nets keep to the middle of a row
set grid_metal5_width 2.2
set grid_metal5_pitch 30.24
set sram_metal5_width 2.2
set sram_metal5_pitch 25.2

# Cells kept from repair and the tree, as the platform bars them
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Placement
# At 0.80 the window's compare chains drew closer, but the ECO's incremental
# global route then failed on congestion (GRT-0232, r10).
set place_density 0.72
set place_timing_driven 1
set place_at_loads {u_station1.head_data* u_station2.head_data* u_station3.head_data* u_match.arrival_*}
# The stall copies sit at the stall decision: in r07 they missed by up to 0.57 ns
# at their loads, with over 3 ns to spare at their outputs. The decision is found
# at a copy's D pin, because synthesis can end it in a buffer whose removal
# renames the net (r24).
set decision_sinks {u_hold_window.hold*}
set place_at_drivers {u_hold_*}
# Tie cells serve up to the library's fanout limit, gathered in columns
set tie_fanout 8
set tie_column_width 60.0
set tie_reach 100.0

# Clock tree
set clock_gate_pattern {sg13g2_*lgcp_*}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 300
set cts_hold_margin 0.05
# Setup is repaired after the tree with a margin, because routing cost the
# paths that left the tree near zero about 0.4 ns more than the repair rounds
# after routing won back (r29: -0.070 ns after the tree, -0.423 ns after the
# first round, on ring 3's head into its wrap count).
set cts_setup_margin 0.3
# A leaf buffer moves to its registers when it stands further from their middle
set cts_leaf_move_min 30.0
# Stall register copies clocked late, through a chain of buffers each
# The copies are port registers, since match_ready reaches their next value, so
# each stays within 0.5 ns of the mean clock arrival. A copy's chain takes a
# buffer only while the copy then stands at most the budget after the mean, at
# the slow corner with wires estimated from placement, up to the stages below.
set useful_skew_cells {u_hold_*}
set useful_skew_cell sg13g2_buf_1
set useful_skew_stages 2
# The budget leaves 0.22 ns of the limit for routing, extraction and repair: a
# copy moved 0.215 ns later between the tree's estimate and sign-off (r34).
set useful_skew_budget 0.28

# Routing
# Global-route adjustments by layer, loosest on Metal2
set grt_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Hold buffers that the repair on the global routes may add. In r38 its useful
# work ended at about 60, and it then added one a step on an endpoint it could
# not mend.
set grt_hold_buffers 100
set antenna_cell sg13g2_antennanp
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_threads 8

# Repair after routing
set eco_setup_margin 0.02
set eco_hold_margin 0.04
# Hold buffers that each repair round may add, a bound against the same stall
set eco_hold_buffers 200
set eco_slew_margin 10
set eco_max_slew 0.75
set eco_cap_margin 10
set eco_setup_iterations 2000
set eco_dont_use_cells {sg13g2_buf_1 sg13g2_buf_2}
