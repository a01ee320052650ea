# FLOORPLAN
set channel_width 6.0
set spine_height 30.0
set spine_track_share 0.5
set spine_utilization 0.5
set strip_west 6.0
set strip_east 6.0
set strip_north 2.0
set strip_south 2.0
set core_margin 1.08
set tile_halo 1.08
set pin_step_tracks 4

# POWER GRID
set bump_pitch 50.0
set tile_grid_halo 0.2

# PLACEMENT
set signal_layers M2-M7
# Clock nets without register or tile pins, the trunk among them, keep to
# the two thickest signal layers.
set clock_layers M6-M7
set placement_density 0.6
# The DC clock gates load their clock pin with 6.2 fF against 2.3 fF, and
# sized up to them, the gates were most of the load of the clock trees.
set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* *_ASAP7_75t_SL ICGx*DC_ASAP7_75t_*}
set scan_band_rows 8
set setup_margin 10

# CLOCK TREE
# Trunk buffers stand at most trunk_span um apart.
set trunk_buffer BUFx12f_ASAP7_75t_R
set trunk_span 100.0
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_wire_layer M5
set gate_fanout_limit 32
set stray_limit 50.0
set gate_group 24
set balance_step 25.0
# Delay line for the registers on the free clock
set free_line_cell HB4xp67_ASAP7_75t_R
set free_line_stages 4
set free_step_cell HB1xp67_ASAP7_75t_R
set free_drive_cell BUFx2_ASAP7_75t_R
# Clock buffers ahead of the first gates that drive less than this
set light_buffer BUFx6f_ASAP7_75t_R
set light_buffer_load 10.0
set free_drive_limit 8
set free_drive_large_cell BUFx4_ASAP7_75t_R
# A BUFx4 reaches 40 ps of slew at TT at about 15 fF (Liberty). Sixteen
# register clock pins with their local wire made up to 56 ps, so a cluster
# takes twelve.
set balance_cluster 12
# The reset pipe's registers, one by each tile's reset pin, saw 65 ps on one
# buffer.
set balance_span 40.0
set balance_limit 12
set hold_margin 15
# Ports whose hold into a register or a tile pin was under 20 ps at FF
set port_hold_margins {
  clk_core 30 {cpl*_valid cpl*_data*}
  clk_core 10 {disp_req_valid disp_req_data*}
  clk_ring 30 {ring_in_valid ring_in_start ring_in_data* ring_out_ready}
}

# ROUTING
set fill_cells {}
foreach flavour {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set route_threads 8

# ECO
set eco_setup_margin 0
set eco_hold_margin 5
