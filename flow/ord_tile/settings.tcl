# FLOORPLAN
set core_utilization 0.68
set core_aspect 1.2
set core_margin 1.08
set pin_step_tracks 4

# POWER GRID
set supply_pin_layer M6

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set placement_density 0.76
