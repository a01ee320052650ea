set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl
source $flow_dir/paonia_ord/settings.tcl

set out_dir $::env(LAYOUT_BUILD)/paonia_ord/pdn
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_BUILD)/paonia_ord/floorplan/paonia_ord.odb
read_kit_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP COLUMNS AND ROWS
# Bumps stand on a square grid centred on the die, as many as fit with their
# straps inside the core. Each bump column gets a VDD and a VSS strap on M9
# close either side of it, and each bump row a pair on M8, so that every bump
# lands on a strap of its own net. M8 pairs repeat at half the bump pitch.
# The offset of a stripe pair counts to the centre of its first strap.
set strap_width 1.6
set strap_spacing 2.0
set bump [expr {round($bump_pitch * $dbu)}]
set pair_half [expr {round(($strap_width + $strap_spacing) / 2 * $dbu)}]
set pair_span [expr {round((2 * $strap_width + $strap_spacing) * $dbu)}]

set columns [expr {([$core dx] - $pair_span) / $bump + 1}]
set rows [expr {([$core dy] - $pair_span) / $bump + 1}]
set first_column [expr {([$core xMin] + [$core xMax] - ($columns - 1) * $bump) / 2}]
set first_row [expr {([$core yMin] + [$core yMax] - ($rows - 1) * $bump) / 2}]
set m8_first [expr {$first_row - ($first_row - [$core yMin] - $pair_span / 2) / ($bump / 2) * ($bump / 2)}]

set m9_offset [expr {double($first_column - $pair_half - [$core xMin]) / $dbu}]
set m8_offset [expr {double($m8_first - $pair_half - [$core yMin]) / $dbu}]
puts [format "bumps: %d columns from x %.3f um, %d rows from y %.3f um" \
  $columns [expr {double($first_column) / $dbu}] $rows [expr {double($first_row) / $dbu}]]

# TOP GRID
# Rails and M5/M6 straps serve the top's own rows in the spine, strips and
# channels. M7 crosses the whole die and meets the tiles' M6 supply pins.
# The cut pitches keep V6 and V8 arrays at the spacing that the rule deck
# wants, which pdngen's default arrays break.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing -pitch [expr {$bump_pitch / 2}] -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILES
# The top's M5 and M6 straps stop short of the tiles by the grid halo. Cut at
# the tile's edge, a strap end in a channel stood 63 nm from the tile's M6
# and broke the spacing rule.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells ord_tile -halo [lrepeat 4 $tile_grid_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/paonia_ord.odb
write_def $out_dir/paonia_ord.def
