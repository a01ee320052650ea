# FLOORPLAN
# The core, sized at the RTL freeze for 68 % utilization at an aspect of
# 1.2, and frozen with the outline since
set core_size {60.480 73.440}
set core_margin 1.08
set pin_step_tracks 4

# POWER GRID
set supply_pin_layer M6

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set placement_density 0.76
# From the clock tree on, the clock gates may be sized up. At ICGx1 every
# gate needs a buffer behind it, and the tree took 450 ps against 200.
# The DC clock gates load their clock pin with 6.2 fF against 2.3 fF, and
# sized up to them, the gates were most of the load of the clock trees.
set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* *_ASAP7_75t_SL ICGx*DC_ASAP7_75t_*}
set scan_band_rows 8
set setup_margin 10

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_wire_layer M5
# Delay line for the sinks on the ungated clock
set free_line_cell HB4xp67_ASAP7_75t_R
set free_line_stages 4
set free_step_cell HB1xp67_ASAP7_75t_R
set free_drive_cell BUFx2_ASAP7_75t_R
set free_drive_limit 8
set free_drive_large_cell BUFx4_ASAP7_75t_R
set free_group_span 20.0
# Clock buffers ahead of the first gates that drive less than this
set light_buffer BUFx6f_ASAP7_75t_R
set light_buffer_load 10.0
set hold_margin 15
# At the top at FF, the tile's registers clock up to 60 ps after the top's
# reference register, from which the completion budget counts, and the
# top's path from the port is 20 to 30 ps. The token and ring inputs come
# from the top's registers or another tile's, and had 13 to 14 ps alone.
set port_hold_margins {
  clk_core 30 {cpl_valid cpl_data*}
  clk_core 25 {tok_in_*}
  clk_ring 25 {ring_in_* ring_out_ready}
}

# ROUTING
# Each threshold flavour has its own implant, so each gets its own fill.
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
