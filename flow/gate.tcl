set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

set level $::env(LAYOUT_LEVEL)
set corner $::env(LAYOUT_CORNER)
set final_dir $::env(LAYOUT_BUILD)/$level/final
set out_dir $::env(LAYOUT_BUILD)/$level/gate
if {[info exists ::env(LAYOUT_GATE_DIR)]} {
  set out_dir $::env(LAYOUT_GATE_DIR)
}
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)
set report [open $out_dir/gate_$corner.rpt w]

read_db $final_dir/$level.odb
read_kit_libs $corner
if {$level eq "paonia_ord"} {
  read_liberty $::env(LAYOUT_BUILD)/ord_tile/views/ord_tile_$corner.lib
}

# CONSTRAINTS
# A warning of the reader here that names an object not found is a
# constraint that matches nothing, and is counted from the log.
set ::clock_tree_built 1
puts "GATE SDC BEGIN"
read_sdc $::env(LAYOUT_SDC)
puts "GATE SDC END"
set_propagated_clock [all_clocks]
read_kit_rc
read_spef $final_dir/${level}_$corner.spef

# UNCONSTRAINED ENDPOINTS
tee -quiet -file $out_dir/unconstrained_$corner.rpt {check_setup -verbose -unconstrained_endpoints}
# An input port that nothing reads (reserved bits) is listed too, and is
# counted apart, as is an endpoint that only a path exception bounds (the
# reset synchronizers' first stages).
set block [ord::get_db_block]
set unconstrained 0
set unread_inputs 0
set bounded_endpoints 0
set in_list 0
set listing [open $out_dir/unconstrained_$corner.rpt]
foreach line [split [read $listing] \n] {
  if {[regexp {^\s*(\S+)\s*$} $line -> name] && $in_list} {
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" &&
        ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} {
      incr unread_inputs
    } else {
      set bounded 0
      set objects [get_pins -quiet $name]
      if {![llength $objects]} {
        set objects [get_ports -quiet $name]
      }
      if {[catch {find_timing_paths -to $objects -path_delay max} paths]} {
        set paths {}
      }
      foreach path $paths {
        if {abs([get_property $path slack]) < 1e6} {
          set bounded 1
        }
      }
      if {$bounded} {
        puts "endpoint $name is bounded by a path exception"
        incr bounded_endpoints
      } else {
        puts "unconstrained endpoint $name"
        incr unconstrained
      }
    }
  }
  if {[regexp -nocase {unconstrained endpoints} $line]} {
    set in_list 1
  }
}
close $listing
puts $report "unconstrained_endpoints $unconstrained"
puts $report "unread_inputs $unread_inputs"
puts $report "exception_endpoints $bounded_endpoints"

# SLACK
# Setup is read at the slow corner and hold at the fast one, a corner a session.
if {$corner eq "SS"} {
  puts $report "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
}
if {$corner eq "FF"} {
  puts $report "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
}

# MACROS
# A block instance must be placed and fixed, inside the core and clear of
# every other block.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set illegal 0
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "illegal macro [$inst getName]: status [$inst getPlacementStatus]"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "illegal macro [$inst getName]: outside the core"
    incr illegal
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "illegal macro [$inst getName]: overlaps [$other getName]"
      incr illegal
    }
  }
}
puts $report "macros [llength $macros]"
puts $report "illegal_macros $illegal"

# SUPPLIES
# Every supply pin of every instance is on a supply net with wires.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      if {$unconnected < 20} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![llength [$net getSWires]]} {
    puts "supply net [$net getName] has no grid"
    incr unconnected
  }
}
puts $report "unconnected_supply_pins $unconnected"

# ROUTING
# A signal net with two or more pins and no wire is unrouted.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    if {$unrouted < 20} {
      puts "unrouted net [$net getName]"
    }
    incr unrouted
  }
}
puts $report "unrouted_nets $unrouted"
close $report
