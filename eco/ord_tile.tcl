set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/kit.tcl
source $flow_dir/scan.tcl
source $flow_dir/reports.tcl
source $flow_dir/eco.tcl
source $flow_dir/ord_tile/settings.tcl

set out_dir $::env(ECO_BUILD)/ord_tile/eco
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(ECO_START_DB)
read_kit_corners {SS FF}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
read_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
read_spef $::env(ECO_START_SPEF)

set db [ord::get_db]
set block [ord::get_db_block]
tee -file $out_dir/before.rpt {report_worst_slack -max -digits 1}
tee -append -file $out_dir/before.rpt {report_worst_slack -min -digits 1}

# Instance names are kept in the database with their brackets escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_or_create_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# START
set snapshot [placement_snapshot]
remove_fillers
global_route -start_incremental

# NEW CELLS AND CONNECTIONS
# The edit list holds the changed registers' cones as the patched netlist has
# them. New flops go in as their scan twins, and new clock gates as the gate
# cell that the tile uses most.
set gate_counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    dict incr gate_counts $master
  }
}
set gate_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $gate_counts] 0]
puts "eco: new clock gates are $gate_master"

set added {}
set touched_nets {}
set left_nets {}
set edits [open $::env(ECO_EDITS)]
foreach line [split [read $edits] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line kind inst_name pin net_name
  switch $kind {
    cell {
      set master [$db findMaster $pin]
      if {[string match ICG* $pin]} {
        set master [$db findMaster $gate_master]
      } else {
        set master [scan_twin $master]
      }
      set inst [odb::dbInst_create $block $master [db_name $inst_name]]
      if {$inst eq "NULL"} {
        error "eco: cannot create $inst_name"
      }
      lappend added $inst
    }
    connect {
      set inst [$block findInst [db_name $inst_name]]
      set net [find_or_create_net $net_name]
      [$inst findITerm $pin] connect $net
      dict set touched_nets $net_name $net
    }
    reconnect {
      set inst [$block findInst [db_name $inst_name]]
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      set net [find_or_create_net $net_name]
      $iterm connect $net
      dict set touched_nets $net_name $net
      if {$old ne "NULL"} {
        dict set left_nets [$old getName] $old
      }
    }
    default {
      error "eco: unknown edit $kind"
    }
  }
}
close $edits
puts "eco: [llength $added] cells added"

# DEAD LOGIC
# The old cones of the changed registers now drive nothing. Their gates are
# removed back to the first net that still has a load.
proc net_has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed 0
set work [dict keys $left_nets]
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[net_has_load $net]} {
    dict set touched_nets [$net getName] $net
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && ![regexp {^(SDF|DFF|ICG|TIE)} [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL"} {
        lappend work [$input_net getName]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  } else {
    dict set touched_nets [$net getName] $net
  }
}
puts "eco: $removed dead cells removed"

# FIRST PLACEMENT
# Each new cell starts at the centre of the cells it connects to, those
# already placed first, and legalization moves it from there.
proc connected_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# A new clock gate stands beside the driver of its clock net instead, so that
# the net gains a pin and no long wire.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

foreach inst $added {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set source [net_driver [[$inst findITerm CLK] getNet]]
    $inst setLocation {*}[$source getLocation]
    $inst setPlacementStatus PLACED
  }
}

set unplaced {}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend unplaced $inst
  }
}
for {set pass 0} {$pass < 10 && [llength $unplaced]} {incr pass} {
  set next {}
  foreach inst $unplaced {
    set centre [connected_centre $inst]
    if {$centre eq {}} {
      lappend next $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $next
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells connect to nothing placed"
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# NEAREST COPY OF A SIGNAL
# A new gate that reads an existing signal takes it from the buffer of that
# signal's tree that lies nearest, so that the register behind the tree sees
# no new load and the buffers keep their slew.
set added_names {}
foreach inst $added {
  dict set added_names [$inst getName] 1
}

proc is_tree_buffer {inst added_names} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && ![dict exists $added_names [$inst getName]]}]
}

proc buffer_tree_nets {net added_names} {
  set root $net
  while 1 {
    set driver [net_driver $root]
    if {$driver eq "NULL" || ![is_tree_buffer $driver $added_names]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      break
    }
    set root $input
  }
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_tree_buffer $inst $added_names]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

set rebound 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [dict exists $added_names [$driver getName]]} {
      continue
    }
    set best $net
    set best_distance [distance $inst $driver]
    foreach candidate [buffer_tree_nets $net $added_names] {
      set candidate_driver [net_driver $candidate]
      if {$candidate_driver eq "NULL"} {
        continue
      }
      set d [distance $inst $candidate_driver]
      if {$d < $best_distance} {
        set best $candidate
        set best_distance $d
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      dict set touched_nets [$best getName] $best
      incr rebound
    }
  }
}
puts "eco: $rebound inputs of new cells moved to a nearer buffer of their signal"

# LOAD ISOLATION
# An existing signal that now feeds two or more new cells feeds them through
# a buffer of its own beside its driver, so that its old paths keep their
# load and timing.
set new_loads {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" \
        || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![dict exists $added_names [$driver getName]]} {
      dict lappend new_loads [$net getName] $iterm
    }
  }
}
set isolated 0
foreach net_name [dict keys $new_loads] {
  set loads [dict get $new_loads $net_name]
  if {[llength $loads] < 2} {
    continue
  }
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  set buffer_name eco_isolate_$isolated
  set buffer [odb::dbInst_create $block [$db findMaster [expr {[llength $loads] > 4 ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]] $buffer_name]
  set buffered [odb::dbNet_create $block ${buffer_name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  dict set added_names $buffer_name 1
  dict set touched_nets $net_name $net
  incr isolated
}
puts "eco: $isolated existing signals buffered for their new loads"

# CLOCK LOADS
# New flops that join an existing leaf of the clock tree hang on a copy of
# that leaf's buffer, placed beside it, so that the leaf's own flops keep
# their arrival and the new ones get about the same.
set clock_copies {}
foreach inst $added {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [dict exists $added_names [$driver getName]] \
      || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  if {![dict exists $clock_copies [$net getName]]} {
    set name eco_clock_[dict size $clock_copies]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    set input_net [[$driver findITerm A] getNet]
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    lappend added $copy
    dict set added_names $name 1
    dict set touched_nets [$input_net getName] $input_net
    dict set clock_copies [$net getName] $copy_net
  }
  $clock_pin disconnect
  $clock_pin connect [dict get $clock_copies [$net getName]]
}
puts "eco: [dict size $clock_copies] leaf buffers copied for new flops"

# SCAN
# Each new flop joins the core chain behind the chain flop nearest to it, and
# shares that flop's scan enable. The chain list is written again with the
# new flops in their places.
set chain_file [open $::env(ECO_START_CHAINS)]
set chain_lines [split [string trim [read $chain_file]] \n]
close $chain_file
set core_chain [lindex [lindex $chain_lines 0] 0]
set chain_flops {}
foreach line $chain_lines {
  lassign $line chain position name
  if {$chain == $core_chain} {
    lappend chain_flops $name
  }
}
set followers {}
set scan_links 0
foreach inst $added {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set best {}
  set best_distance 0
  foreach name $chain_flops {
    set other [$block findInst [db_name $name]]
    set d [distance $inst $other]
    if {$best eq {} || $d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  # The new flop takes the net that fed the SI pin of the flop behind it.
  set after_name [lindex $chain_flops [expr {[lsearch -exact $chain_flops [string map {\\ {}} [$best getName]]] + 1}]]
  if {$after_name ne ""} {
    set after [$block findInst [db_name $after_name]]
    set feed [[$after findITerm SI] getNet]
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect [net_of [$inst findITerm QN]]
    dict set touched_nets [$feed getName] $feed
  } else {
    error "eco: the nearest chain flop [$best getName] ends the chain; no scan output is rewired"
  }
  [$inst findITerm SI] connect $feed
  set enable_net [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $enable_net
  dict set touched_nets [$enable_net getName] $enable_net
  set name [string map {\\ {}} [$inst getName]]
  set index [lsearch -exact $chain_flops [string map {\\ {}} [$best getName]]]
  set chain_flops [linsert $chain_flops [expr {$index + 1}] $name]
  incr scan_links
}
set chain_out [open $out_dir/scan_chains.txt w]
set position 0
foreach name $chain_flops {
  puts $chain_out "$core_chain $position $name"
  incr position
}
foreach line $chain_lines {
  if {[lindex $line 0] != $core_chain} {
    puts $chain_out $line
  }
}
close $chain_out
puts "eco: $scan_links flops joined chain $core_chain, now [llength $chain_flops] flops"

# REPAIR
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
margin_port_hold $port_hold_margins
repair_timing -hold -hold_margin $eco_hold_margin
margin_port_hold $port_hold_margins 0
repair_clock_loads $clock_root_buffer

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
set unchanged [placement_snapshot]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot [$inst getName]] \
      && [dict get $snapshot [$inst getName]] eq [dict get $unchanged [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Nets of new, moved and resized cells are routed again, and so are the nets
# whose loads the edits changed.
set reroute [changed_nets $snapshot]
foreach net [dict values $touched_nets] {
  if {[lsearch -exact $reroute $net] < 0} {
    lappend reroute $net
  }
}
destroy_wires $reroute
global_route -end_incremental
filler_placement $fill_cells
global_connect
set_thread_count $route_threads
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
if {[check_antennas -report_file $out_dir/antenna.rpt] > 0} {
  error "check_antennas finds violations, and the kit has no diode cell to repair them"
}
global_connect

write_db $out_dir/ord_tile.odb
write_def $out_dir/ord_tile.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/ord_tile.spef
read_spef $out_dir/ord_tile.spef
write_clocked_reports $out_dir {SS FF}
