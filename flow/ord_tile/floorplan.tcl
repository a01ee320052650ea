set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl
source $flow_dir/scan.tcl
source $flow_dir/pins.tcl
source $flow_dir/ord_tile/settings.tcl

set out_dir $::env(LAYOUT_BUILD)/ord_tile/floorplan
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_kit_lefs
read_kit_libs SS
read_verilog $::env(LAYOUT_NETLIST)
link_design ord_tile

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The netlist still has plain flops. The outline is sized for the scan
# netlist, so each flop counts at the area of its scan twin.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [scan_twin [$inst getMaster]]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}

set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set x_grid [grid_lcm $site_width [[$tech findLayer M5] getPitch]]
set y_grid [grid_lcm $row_height [[$tech findLayer M4] getPitch]]

# A change of the cells after the freeze changes only the utilization.
set core_width [expr {round([lindex $core_size 0] * $dbu)}]
set core_height [expr {round([lindex $core_size 1] * $dbu)}]
if {$core_width % $x_grid || $core_height % $y_grid} {
  error "core_size $core_size is off the placement grid"
}
set margin_x [expr {round($core_margin * $dbu / $site_width) * $site_width}]
set margin_y [expr {round($core_margin * $dbu / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "tile: cells %.1f um2 (scan), core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  [expr {$cell_area / $dbu / $dbu}] [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}] \
  [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] \
  [expr {100.0 * $cell_area / $core_width / $core_height}]]

initialize_floorplan \
  -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list [expr {double($margin_x) / $dbu}] [expr {double($margin_y) / $dbu}] \
                   [expr {double($die_width - $margin_x) / $dbu}] [expr {double($die_height - $margin_y) / $dbu}]] \
  -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl

# TAPS
# The kit wants a tap within 30 um of every cell along both of its wells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# UNIT REGIONS
# Each lane column holds the registers of lane j and of the four windows
# that it reads (window j of banks 0 to 3), and the token bits of lane j.
# Completions enter at the outer (north) edge and the descriptor queue drains
# at the inner (south) edge, so their registers get a band there. Regions are
# closed to all other cells in the placer, so each is sized to its own
# registers and the logic and buffers between them find rows around it.
set lane_rules {
  {^g_lane\[(\d+)\]\.}                           {$index}
  {^g_bank\[\d+\]\.u_bank\.g_window\[(\d+)\]\.} {$index}
  {^s[15]_head\[(\d+)\]}                         {$index / 12}
  {^s[15]_parity\[(\d+)\]}                       {$index}
}
set completion_patterns {^u_cpl_in\.}
set queue_patterns {^u_desc_queue\.}
set region_fill 0.85

set completion_insts {}
set queue_insts {}
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_insts($lane) {}
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $completion_patterns $name]} {
    lappend completion_insts $inst
    continue
  }
  if {[regexp $queue_patterns $name]} {
    lappend queue_insts $inst
    continue
  }
  foreach {pattern rule} $lane_rules {
    if {[regexp $pattern $name -> index]} {
      lappend lane_insts([expr $rule]) $inst
      break
    }
  }
}

proc insts_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [scan_twin [$inst getMaster]]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc make_region {name box insts} {
  if {![llength $insts]} {
    error "region $name finds no cells: its name patterns no longer fit the netlist"
  }
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "region $name: [llength $insts] cells in [join $box { }]"
}

set core [$block getCoreArea]

set completion_height [expr {int(ceil([insts_area $completion_insts] / $region_fill / $core_width / $row_height)) * $row_height}]
set lanes_top [expr {[$core yMax] - $completion_height}]
make_region completions [list [$core xMin] $lanes_top [$core xMax] [$core yMax]] $completion_insts

set queue_height [expr {int(ceil([insts_area $queue_insts] / $region_fill / $core_width / $row_height)) * $row_height}]
set lanes_bottom [expr {[$core yMin] + $queue_height}]
make_region queue [list [$core xMin] [$core yMin] [$core xMax] $lanes_bottom] $queue_insts

# Taps split the rows that they stand in, so lane regions keep clear of the
# tap columns.
set tap_width [[$db findMaster TAPCELL_ASAP7_75t_R] getWidth]
set tap_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R" && [string match TAP_* [$inst getName]]} {
    set tap_x [lindex [$inst getLocation] 0]
    if {$tap_x ni $tap_columns} {
      lappend tap_columns $tap_x
    }
  }
}

proc taps_within {x0 x1} {
  global tap_columns tap_width
  foreach tap_x $tap_columns {
    if {$tap_x + $tap_width > $x0 && $tap_x < $x1} {
      return 1
    }
  }
  return 0
}

# A lane region is a whole number of scan flops wide, since a narrow row
# loses what is left of its length, and as tall as its cells need, centred
# on the lane row.
set flop_width [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]
set lane_pitch [expr {$core_width / 8}]
set lanes_middle [expr {($lanes_bottom + $lanes_top) / 2}]
for {set lane 0} {$lane < 8} {incr lane} {
  set area [insts_area $lane_insts($lane)]
  set flops [expr {int(ceil($area / $region_fill / ($lanes_top - $lanes_bottom) / $flop_width))}]
  set width [expr {$flops * $flop_width}]
  set width [expr {int(ceil(double($width) / $site_width)) * $site_width}]
  set height [expr {int(ceil($area / $region_fill / ($flops * $flop_width) / $row_height)) * $row_height}]
  set x0 [expr {[$core xMin] + $lane * $lane_pitch + ($lane_pitch - $width) / 2}]
  set x0 [expr {[$core xMin] + ($x0 - [$core xMin]) / $site_width * $site_width}]
  for {set shift 0} {$shift < $lane_pitch / 2} {incr shift $site_width} {
    set left [expr {$x0 - $shift}]
    set right [expr {$x0 + $shift}]
    if {![taps_within $left [expr {$left + $width}]]} {
      set x0 $left
      break
    }
    if {![taps_within $right [expr {$right + $width}]]} {
      set x0 $right
      break
    }
  }
  set y0 [expr {$lanes_middle - $height / 2}]
  set y0 [expr {[$core yMin] + ($y0 - [$core yMin]) / $row_height * $row_height}]
  make_region lane$lane [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]] $lane_insts($lane)
}

# PINS
# Token and ring buses cross the tile at the height of the lane row. Each
# output sits at the height of its input, so that neighbouring tiles of a row
# join by straight wires across the channel.
proc side_pins {token ring ring_ready} {
  set pins [list ${token}_valid {*}[bus ${token}_beat 2]]
  for {set lane 0} {$lane < 8} {incr lane} {
    for {set bit [expr {12 * $lane}]} {$bit < 12 * $lane + 12} {incr bit} {
      lappend pins "${token}_head\[$bit\]"
    }
    lappend pins "${token}_parity\[$lane\]"
  }
  lappend pins {*}[lrepeat 8 {}] ${ring}_valid ${ring}_start {*}[bus ${ring}_data 16] $ring_ready
  return $pins
}

set step [expr {$pin_step_tracks * [[$tech findLayer M4] getPitch]}]
set west_pins [side_pins tok_in ring_in ring_in_ready]
set east_pins [side_pins tok_out ring_out ring_out_ready]
set start [expr {($lanes_bottom + $lanes_top) / 2 - ([llength $west_pins] - 1) * $step / 2}]
place_edge_pins west $west_pins $start $step
place_edge_pins east $east_pins $start $step

set step [expr {$pin_step_tracks * [[$tech findLayer M5] getPitch]}]
set middle [expr {$die_width / 2}]
set outer_pins [list cpl_valid {*}[bus cpl_data 32] cpl_ready]
place_edge_pins north $outer_pins [expr {$middle - ([llength $outer_pins] - 1) * $step / 2}] $step

# Both clocks meet the tree at the middle of the inner edge.
set inner_west [list {*}[bus scan_in 2] scan_en {*}[bus scan_out 2] {*}[bus tile_id 3] rst_ring_n rst_core_n clk_ring]
set inner_east [list clk_core rel_ready {*}[bus rel_valid 2] {*}[bus rel_data 44]]
place_edge_pins south $inner_west [expr {$middle - [llength $inner_west] * $step}] $step
place_edge_pins south $inner_east $middle $step

# SCAN
scan_swap $block [[$block findBTerm scan_en] getNet]

tee -file $out_dir/floorplan_area.rpt {report_design_area}
write_db $out_dir/ord_tile.odb
write_def $out_dir/ord_tile.def
