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

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set placement_density 0.6
