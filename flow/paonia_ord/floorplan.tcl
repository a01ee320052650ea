set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl
source $flow_dir/scan.tcl
source $flow_dir/pins.tcl
source $flow_dir/paonia_ord/settings.tcl

set out_dir $::env(LAYOUT_BUILD)/paonia_ord/floorplan
set views_dir $::env(LAYOUT_BUILD)/ord_tile/views
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_kit_lefs
read_lef $views_dir/ord_tile.lef
read_kit_libs SS
read_liberty $views_dir/ord_tile_SS.lib
read_verilog $::env(LAYOUT_NETLIST)
link_design paonia_ord

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# OUTLINE
# Two rows of four tiles face each other across the spine. The spine is the
# first cut's height, or more where the release links of all eight tiles,
# side by side on the horizontal layers M4 and M6 near the merge, or the
# top's own cells at the spine utilization need it.
set tile [$db findMaster ord_tile]
set tile_width [$tile getWidth]
set tile_height [$tile getHeight]

set link_wires 0
foreach mterm [$tile getMTerms] {
  if {[string match rel_* [$mterm getName]]} {
    incr link_wires 8
  }
}
set tracks_per_um [expr {$dbu / double([[$tech findLayer M4] getPitch]) + $dbu / double([[$tech findLayer M6] getPitch])}]
set wire_height [expr {$link_wires / $spine_track_share / $tracks_per_um}]

set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set master [scan_twin $master]
    set own_area [expr {$own_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set row_height [$site getHeight]
set x_grid [grid_lcm [[$tech findLayer M5] getPitch] [[$tech findLayer M7] getPitch]]
set y_grid [grid_lcm $row_height [[$tech findLayer M4] getPitch]]

set channel [expr {int(ceil([dbu $channel_width] / double($x_grid))) * $x_grid}]
set west [expr {int(ceil([dbu $strip_west] / double($x_grid))) * $x_grid}]
set east [expr {int(ceil([dbu $strip_east] / double($x_grid))) * $x_grid}]
set south [expr {int(ceil([dbu $strip_south] / double($y_grid))) * $y_grid}]
set north [expr {int(ceil([dbu $strip_north] / double($y_grid))) * $y_grid}]
set die_width [expr {$west + 4 * $tile_width + 3 * $channel + $east}]
set spine [expr {max([dbu $spine_height], [dbu $wire_height], $own_area / $spine_utilization / $die_width)}]
set spine [expr {int(ceil(double($spine) / $y_grid)) * $y_grid}]
set die_height [expr {$south + 2 * $tile_height + $spine + $north}]

puts [format "top: own cells %.1f um2 (scan), %d link wires (%.1f um), tile %.3f x %.3f um, spine %.3f um, die %.3f x %.3f um" \
  [expr {$own_area / $dbu / $dbu}] $link_wires $wire_height [um $tile_width] [um $tile_height] [um $spine] \
  [um $die_width] [um $die_height]]

set margin [expr {round([dbu $core_margin] / double($row_height)) * $row_height}]
initialize_floorplan \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$die_width - $margin}]] [um [expr {$die_height - $margin}]]] \
  -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl

# TILES
# Tiles 0 to 3 run west to east in the north row. Tiles 4 to 7 run east to
# west in the south row, turned R180 so that their outer edge faces south and
# their token inputs face upstream.
set north_y [expr {$south + $tile_height + $spine}]
for {set index 0} {$index < 8} {incr index} {
  if {$index < 4} {
    set column $index
    set y $north_y
    set orientation R0
  } else {
    set column [expr {7 - $index}]
    set y $south
    set orientation R180
  }
  set x [expr {$west + $column * ($tile_width + $channel)}]
  # Without -exact the turned tiles are moved by half a track, onto the
  # top's tracks.
  place_macro -macro_name u_tile$index -location [list [um $x] [um $y]] -orientation $orientation
  [$block findInst u_tile$index] setPlacementStatus FIRM
}

# TAPS
# Rows are cut back from the tiles by the halo, which keeps cells clear of
# their pins.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# PINS
# Each cluster's completion pins stand right over the cpl pins of its tile.
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_tile$index]
  set side [expr {$index < 4 ? "north" : "south"}]
  foreach pin [list cpl_valid {*}[bus cpl_data 32] cpl_ready] {
    set box [[$inst findITerm $pin] getBBox]
    place_edge_pin [string map [list cpl_ cpl${index}_] $pin] $side [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

# Dispatch and release sit on the east edge and the ring, resets and scan
# on the west edge, each within the height of the spine. The scan ports of
# the two east columns' tiles (2 to 5) sit on the east edge, because from
# the west edge their 240 um left the chains' first and last flops no setup
# in the functional mode.
set east_scan {}
foreach chain {2 3 4 5} {
  lappend east_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_scan {}
foreach chain {0 1 6 7 8 9} {
  lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set east_pins [list disp_req_valid {*}[bus disp_req_data 10] disp_req_ready \
  disp_ans_valid {*}[bus disp_ans_data 32] \
  rel0_valid {*}[bus rel0_data 32] rel0_ready rel1_valid {*}[bus rel1_data 32] rel1_ready {*}$east_scan]
set west_pins [list rst_core_n rst_ring_n clk_ring \
  ring_in_valid ring_in_start {*}[bus ring_in_data 16] ring_in_ready \
  ring_out_valid ring_out_start {*}[bus ring_out_data 16] ring_out_ready \
  scan_en {*}$west_scan]
set pitch [[$tech findLayer M4] getPitch]
set spine_middle [expr {$south + $tile_height + $spine / 2}]
foreach {side pins} [list east $east_pins west $west_pins] {
  set step [expr {min($pin_step_tracks, $spine / [llength $pins] / $pitch) * $pitch}]
  place_edge_pins $side $pins [expr {$spine_middle - ([llength $pins] - 1) * $step / 2}] $step
}

# The core clock comes up from the southwest corner.
place_edge_pin clk_core west [expr {$south / 2}]

# SCAN
scan_swap $block [[$block findBTerm scan_en] getNet]

tee -file $out_dir/floorplan_area.rpt {report_design_area}
write_db $out_dir/paonia_ord.odb
write_def $out_dir/paonia_ord.def
