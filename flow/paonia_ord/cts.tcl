set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl
source $flow_dir/scan.tcl
source $flow_dir/reports.tcl
source $flow_dir/eco.tcl
source $flow_dir/clock.tcl
source $flow_dir/paonia_ord/settings.tcl

set out_dir $::env(LAYOUT_BUILD)/paonia_ord/cts
set views_dir $::env(LAYOUT_BUILD)/ord_tile/views
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_BUILD)/paonia_ord/place/paonia_ord.odb
read_kit_corners {SS FF}
read_liberty -corner SS $views_dir/ord_tile_SS.lib
read_liberty -corner FF $views_dir/ord_tile_FF.lib
read_sdc $::env(LAYOUT_SDC)
free_scan_enable
read_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STRAY REGISTERS
# Global placement drew the clock gates toward the clock port at the west
# edge, and now and then a register and its output inverter with them,
# 220 um from the rest of its word (the allocator's grant bit), whose clock
# pin then saw 151 ps of slew. A register farther than stray_limit um from
# the median of its gate's registers, and four times farther than their
# median distance, is moved to that median with the small cells that its
# output drives, before the chains are stitched. Wide groups, such as the
# merge's link FIFOs along the spine, stay as they are.
proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set strays 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $loads] < 4} {
    continue
  }
  set middle_x [median [lmap load $loads { lindex [inst_centre $load] 0 }]]
  set middle_y [median [lmap load $loads { lindex [inst_centre $load] 1 }]]
  set spread [median [lmap load $loads { lassign [inst_centre $load] x y; expr {abs($x - $middle_x) + abs($y - $middle_y)} }]]
  foreach load $loads {
    lassign [inst_centre $load] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance <= $stray_limit * $dbu || $distance <= 4 * $spread} {
      continue
    }
    set followers {}
    foreach output [$load getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$output getNet] getITerms] {
        set cell [$sink getInst]
        if {$cell ne $load && [llength [[$cell getMaster] getMTerms]] <= 4} {
          lappend followers $cell
        }
      }
    }
    foreach inst [concat [list $load] $followers] {
      lassign [$inst getLocation] left bottom
      $inst setLocation [expr {$left + $middle_x - $x}] [expr {$bottom + $middle_y - $y}]
    }
    puts "stray register [$load getName]: moved [expr {(abs($x - $middle_x) + abs($y - $middle_y)) / $dbu}] um with [llength $followers] cells"
    incr strays
  }
}
puts "stray registers: $strays moved"
detailed_placement

# SCAN CHAINS
# Chain 8 runs through the top's clk_core flops. Chain 9 comes out of tile 7's
# ring chain and runs through the top's clk_ring flops to its port.
set band [expr {$scan_band_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chain_list $out_dir/scan_chains.txt
file delete $chain_list

set scan_in [$block findBTerm {scan_in[8]}]
set net [$scan_in getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block {scan_in[8]}]
  $scan_in connect $net
}
scan_stitch 8 [scan_order [clock_scan_flops clk_core] [bterm_centre $scan_in] $band] $net \
  [$block findBTerm {scan_out[8]}] $chain_list

set tile_out [[$block findInst u_tile7] findITerm {scan_out[1]}]
set net [odb::dbNet_create $block scan_chain9_tiles]
$tile_out disconnect
$tile_out connect $net
set box [$tile_out getBBox]
set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
scan_stitch 9 [scan_order [clock_scan_flops clk_ring] $start $band] $net \
  [$block findBTerm {scan_out[9]}] $chain_list

# PLACEMENT REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# CLOCK GATES
# The unbuffered clock nets drew the clock gates toward the clock ports at
# the west edge, far from the registers that they gate. Each gate goes to the
# middle of its loads, deepest gates first, before the trunk and the trees
# are built.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {![llength $loads]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [inst_centre $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  }
}
detailed_placement

# CLOCK TRUNK
# clk_core comes in at the southwest corner, runs up the west strip and along
# the spine to a root at its middle, and splits there into two balanced
# branches, each of which ends in a tap under each of its two columns. A tap
# drives the clock pins of its column's two tiles and the top's own sinks
# nearest to it.
proc snap_to_row {x y width} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x - $width / 2 < [$box xMin] || $x + $width / 2 > [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "no row takes a trunk buffer at $x $y"
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set left [expr {[$box xMin] + round(($x - $width / 2 - [$box xMin]) / double($site)) * $site}]
  return [list $left [$box yMin] [$row getOrient]]
}

# A trunk buffer may not overlap another trunk buffer or a tap cell of the
# floorplan, which are fixed before the trunk is drawn.
set tap_spans [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend tap_spans $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }
}

proc trunk_overlap {left bottom width} {
  global trunk_cells tap_spans
  foreach inst $trunk_cells {
    lassign [$inst getLocation] x y
    if {$y == $bottom && $x < $left + $width && $left < $x + [[$inst getMaster] getWidth]} {
      return 1
    }
  }
  if {[dict exists $tap_spans $bottom]} {
    foreach span [dict get $tap_spans $bottom] {
      lassign $span x0 x1
      if {$x0 < $left + $width && $left < $x1} {
        return 1
      }
    }
  }
  return 0
}

# Buffers from the driver of net at from to a buffer at to, at most
# trunk_span apart; returns the net that the last one drives. Nets and
# buffers take different names, because a netlist reader refuses a cell
# named like a net.
proc trunk_run {name from to net} {
  global trunk_buffer trunk_span dbu trunk_cells
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $trunk_buffer]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / ($trunk_span * $dbu))))}]
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {round($x0 + ($x1 - $x0) * $step / double($count))}]
    set y [expr {round($y0 + ($y1 - $y0) * $step / double($count))}]
    set inst [odb::dbInst_create $block $master ${name}_$step]
    lassign [snap_to_row $x $y [$master getWidth]] left bottom orientation
    while {[trunk_overlap $left $bottom [$master getWidth]]} {
      set y [expr {$y - [$master getHeight]}]
      lassign [snap_to_row $x $y [$master getWidth]] left bottom orientation
    }
    $inst setOrient $orientation
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$step]
    [$inst findITerm Y] connect $net
    lappend trunk_cells $inst
  }
  return $net
}

set trunk_cells {}
set port [$block findBTerm clk_core]
set port_net [$port getNet]
lassign [bterm_centre $port] port_x port_y

set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set box [[[$block findInst u_tile$column] findITerm clk_core] getBBox]
  lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set north_bottom [[[$block findInst u_tile0] getBBox] yMin]
set south_top [[[$block findInst u_tile7] getBBox] yMax]
set spine_y [expr {($north_bottom + $south_top) / 2}]
set strip_x [expr {([[$block getCoreArea] xMin] + [[[$block findInst u_tile0] getBBox] xMin]) / 2}]
set root_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]

set sinks [$port_net getITerms]
set net [trunk_run clock_entry [list $port_x $port_y] [list $strip_x $port_y] $port_net]
set net [trunk_run clock_strip [list $strip_x $port_y] [list $strip_x $spine_y] $net]
set root_net [trunk_run clock_spine [list $strip_x $spine_y] [list $root_x $spine_y] $net]
set tap_nets {}
foreach {side first second} {west 0 1 east 2 3} {
  set branch_x [expr {([lindex $column_x $first] + [lindex $column_x $second]) / 2}]
  set net [trunk_run clock_branch_$side [list $root_x $spine_y] [list $branch_x $spine_y] $root_net]
  foreach column [list $first $second] {
    lappend tap_nets [trunk_run clock_tap$column [list $branch_x $spine_y] [list [lindex $column_x $column] $spine_y] $net]
  }
}

# Each tap drives the clock pins of its column's tiles, and through one more
# buffer the spine net of that column, which takes the top's sinks nearest
# to it.
set spine_nets {}
for {set column 0} {$column < 4} {incr column} {
  set tap_net [lindex $tap_nets $column]
  set tap [[lindex [$tap_net getITerms] 0] getInst]
  lassign [inst_centre $tap] x y
  lappend spine_nets [trunk_run clock_spine_tap$column [list $x $y] [list $x [expr {$y + 2 * [[$tap getMaster] getHeight]}]] $tap_net]
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[regexp {^u_tile(\d)$} [$inst getName] -> index]} {
    $iterm disconnect
    $iterm connect [lindex $tap_nets [expr {$index < 4 ? $index : 7 - $index}]]
    continue
  }
  lassign [inst_centre $inst] x y
  set column 0
  for {set other 1} {$other < 4} {incr other} {
    if {abs([lindex $column_x $other] - $x) < abs([lindex $column_x $column] - $x)} {
      set column $other
    }
  }
  $iterm disconnect
  $iterm connect [lindex $spine_nets $column]
}
# The trunk nets are clock nets on double-width, double-spaced wires, and
# repairs leave them alone. Without that, slew repair put buffers into them
# after the tree and the router took them down to M2.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [list $port_net]
foreach inst $trunk_cells {
  lappend trunk_nets [[$inst findITerm Y] getNet]
}
foreach net $trunk_nets {
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk_cells] buffers, taps at [lmap x $column_x { expr {double($x) / $dbu} }] um"

# CLOCK TREE
# Below the taps the tree builder takes over, on the spine nets and through
# the clock gates behind them.
set_wire_rc -clock -layer $clock_wire_layer
set tree_nets [lmap net [concat $spine_nets [list [[$block findBTerm clk_ring] getNet]]] { $net getName }]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer

# WIDE GATES
# The tree builder sizes a clock gate up rather than buffer behind it, and
# left gates of the merge and the origin driving over 100 registers, whose
# clock pins then saw up to 174 ps of slew at TT. Such loads are split into
# groups by place, each behind a buffer of its own.
proc split_gate_loads {limit group buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [inst_centre [$iterm getInst]] x y
        lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set groups [expr {int(ceil([llength $loads] / double($group)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set members [lrange $loads $first [expr {$first + $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      set pins [get_pins [lmap member $members { lindex $member 2 }]]
      insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name clock_split -net_name clock_split \
        -location [list [expr {double($sum_x) / [llength $members] / $dbu}] [expr {double($sum_y) / [llength $members] / $dbu}]]
    }
    incr split
  }
  puts "wide gates: $split split"
}

split_gate_loads $gate_fanout_limit $gate_group [lindex $clock_buffers 1]

# LIGHT BUFFERS
# The spine trees and the clk_ring tree carry BUFx12f on loads of a few fF.
estimate_parasitics -placement
puts "light clock buffers: [shrink_light_clock_buffers {clk_core clk_ring} $light_buffer $light_buffer_load] swapped"

# BALANCE
# The tiles' registers lie a tile tree behind the tile pins. The top's
# registers sit behind one or two gates, or none, and the tree builder
# balances only up to the first gate. Every net that clocks registers of the
# top gets buffers ahead of those registers until their mean arrival at SS
# meets the mean of the tiles' registers: the tile pin's arrival and the
# middle of the tile's own insertion delay, which its timing view gives.
proc tile_insertion {lib_file} {
  set text [read [open $lib_file]]
  set start [string first {pin("clk_core")} $text]
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    regexp {values\("([^"]*)"\)} [string range $text $at end] -> values
    lappend paths [lindex [split $values ,] 3]
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Register clock pins of each net, each with its place
proc register_groups {} {
  set groups {}
  foreach net [[ord::get_db_block] getNets] {
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match SDF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [inst_centre $inst] x y
      lappend members [list "[$inst getName]/CLK" $x $y]
    }
    if {[llength $members]} {
      lappend groups [list [$net getName] $members]
    }
  }
  return $groups
}

# Members cut into clusters of at most limit along the longer side of their
# box, each spanning at most span um along it
proc register_clusters {members limit {span 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set members [lsort -integer -index $axis $members]
  set count [expr {int(ceil([llength $members] / double($limit)))}]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  set clusters {}
  set cluster {}
  foreach member $members {
    if {[llength $cluster] == $size
        || ($span > 0 && [llength $cluster] && [lindex $member $axis] - [lindex $cluster 0 $axis] > $span * $dbu)} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $member
  }
  lappend clusters $cluster
  return $clusters
}

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tile_pins [lmap index {0 1 2 3 4 5 6 7} { get_pins u_tile$index/clk_core }]
set target [expr {[mean_arrival $tile_pins] + [tile_insertion $views_dir/ord_tile_SS.lib]}]
# FREE REGISTERS
# The top's registers on the free clock (reset synchronizers and pipes, the
# top registers' synchronizers and handshake, the origin's lap counter) are
# few, but the tree builder and the balance chains held them level with the
# tiles' registers by trees of BUFx8 and BUFx12f along the spine that ran in
# every cycle. Each column's are cut into clusters by place and hung on a
# delay line from the spine net instead, to the same target, and the
# balance below leaves them alone.
for {set column 0} {$column < 4} {incr column} {
  set spine_net [lindex $spine_nets $column]
  set members {}
  foreach iterm [clock_sinks_free $spine_net] {
    set inst [$iterm getInst]
    if {[$inst isBlock] || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [inst_centre $inst] x y
    lappend members [list $iterm $x $y]
  }
  if {![llength $members]} {
    continue
  }
  set groups {}
  foreach cluster [register_clusters $members $balance_cluster] {
    lappend groups [list [lmap member $cluster { lindex $member 0 }] $target]
  }
  hang_free_groups clock_free$column $spine_net $groups
}
estimate_parasitics -placement

set balance_buffer [lindex $clock_buffers 0]
set added 0
for {set pass 0} {$pass < $balance_limit} {incr pass} {
  set inserted 0
  foreach group [register_groups] {
    lassign $group net_name members
    set pins [get_pins [lmap member $members { lindex $member 0 }]]
    if {"clk_core" ni [lmap clock [get_property [lindex $pins 0] clocks] { get_name $clock }]} {
      continue
    }
    if {[mean_arrival $pins] >= $target - $balance_step / 2 || [string match clock_free* $net_name]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set buffer [insert_buffer -buffer_cell $balance_buffer -load_pins $pins \
      -location [list [expr {double($sum_x) / [llength $members] / $dbu}] [expr {double($sum_y) / [llength $members] / $dbu}]] \
      -buffer_name clock_balance -net_name clock_balance]
    set_dont_touch $buffer
    incr inserted
  }
  if {!$inserted} {
    break
  }
  incr added $inserted
  estimate_parasitics -placement
}

# The last buffer ahead of more than balance_cluster registers, or of
# registers spread over more than balance_span um, is cloned, one copy for
# each cluster of them by place, so the chain above stays one.
set clones 0
foreach group [register_groups] {
  lassign $group net_name members
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {[llength $members] <= $balance_cluster && $extent <= $balance_span * $dbu} {
    continue
  }
  set net [$block findNet $net_name]
  set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  set clusters [register_clusters $members $balance_cluster $balance_span]
  foreach cluster [lrange $clusters 1 end] {
    set sum_x 0
    set sum_y 0
    foreach member $cluster {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set clone [odb::dbInst_create $block [$driver getMaster] clock_cluster_$clones]
    $clone setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect $input_net
    set clone_net [odb::dbNet_create $block clock_cluster_net_$clones]
    $clone_net setSigType CLOCK
    [$clone findITerm Y] connect $clone_net
    foreach member $cluster {
      set pin_name [lindex $member 0]
      set slash [string last / $pin_name]
      set iterm [[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] findITerm [string range $pin_name [expr {$slash + 1}] end]]
      $iterm disconnect
      $iterm connect $clone_net
    }
    set_dont_touch clock_cluster_$clones
    incr clones
  }
}
detailed_placement
estimate_parasitics -placement
puts "clock balance: $clones cluster buffers cloned"
set late 0.0
set early 1e9
foreach group [register_groups] {
  set pins [get_pins [lmap member [lindex $group 1] { lindex $member 0 }]]
  if {"clk_core" ni [lmap clock [get_property [lindex $pins 0] clocks] { get_name $clock }]} {
    continue
  }
  set mean [mean_arrival $pins]
  set late [expr {max($late, $mean)}]
  set early [expr {min($early, $mean)}]
}
puts [format "clock balance: %d buffers in %d passes, register groups at %.1f to %.1f ps against %.1f" $added $pass $early $late $target]

set_dont_touch [lmap inst $trunk_cells { $inst getName }]
set_dont_touch [lmap net $trunk_nets { $net getName }]

# Port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
free_scan_enable
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
margin_port_hold $port_hold_margins
repair_timing -hold -hold_margin $hold_margin
margin_port_hold $port_hold_margins 0
puts "dangling buffers: [remove_dangling_buffers] removed"

# Hold repair once left two buffers in a chain from an undriven net to a net
# with no load, which neither is alone and the sign-off's structure check
# fails. Buffers whose output feeds nothing are deleted until none is left.
set unloaded 1
while {$unloaded} {
  set unloaded 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$out_net ne "NULL" && ([llength [$out_net getBTerms]] || [llength [$out_net getITerms]] > 1)} {
      continue
    }
    puts "unloaded buffer [$inst getName] removed"
    odb::dbInst_destroy $inst
    foreach net [list $in_net $out_net] {
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    incr unloaded
  }
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_clocked_reports $out_dir {SS FF}
write_db $out_dir/paonia_ord.odb
write_def $out_dir/paonia_ord.def
