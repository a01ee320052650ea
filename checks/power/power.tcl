source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow kit.tcl]

set level $::env(POWER_LEVEL)
set out_file $::env(POWER_OUT)
set_thread_count $::env(POWER_THREADS)

# DESIGN AT THE TYPICAL CORNER
read_kit_lefs
if {$level eq "paonia_ord"} {
  read_lef $::env(POWER_TILE_LEF)
}
read_kit_libs TT
if {$level eq "paonia_ord"} {
  read_liberty $::env(POWER_TILE_LIB)
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# PARASITICS
# The routed level's extracted parasitics at TT. All three corners' SPEF of
# the flow carry one extraction, so this is the routed RC, not a TT-specific one.
read_spef $::env(POWER_SPEF)

# CLOCK NETWORK CLASSES
# Every cell is put in one class, by walking each clock from its port through
# buffers, inverters and clock gates:
#   clock_trunk       clk_core cells ahead of every gate whose fan-out reaches a tile pin (the top)
#   clock_above_gates other clk_core cells ahead of every gate (the tile's tree above its root gate)
#   clock_between     gates and buffers with another gate below them
#   clock_leaf        gates with no gate below them, and the buffers behind those
#   clock_ring        every cell of the clk_ring network
#   register          flip-flops (their clock pins' internal power included)
#   logic             all else but fill, tap and decap cells
# Switching power is counted at the net's driver, so each class carries the
# wires that it drives. Leakage is a class of its own for every cell.
proc clock_walk {port_name ring} {
  upvar 1 class class below_gate below_gate reaches_tile reaches_tile
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clock port $port_name"
  }
  # depth-first, so that a cell knows what lies below it once its sinks are done
  set order {}
  set stack [list [list [$port getNet] 0]]
  set seen [dict create]
  while {[llength $stack]} {
    lassign [lindex $stack end] net level
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[dict exists $seen $name]} {
        continue
      }
      if {[$inst isBlock] || [regexp {^(DFF|SDF)} $master]} {
        if {[$inst isBlock]} {
          dict set reaches_tile $name 1
        }
        continue
      }
      dict set seen $name 1
      set is_gate [string match ICG* $master]
      lappend order [list $name $level $is_gate $ring $net]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [list [$output getNet] [expr {$level + $is_gate}]]
        }
      }
    }
  }
  # drivers of each net, for the upward marks
  set driver [dict create]
  foreach item $order {
    lassign $item name
    foreach output [[[ord::get_db_block] findInst $name] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        dict set driver [[$output getNet] getName] $name
      }
    }
  }
  # marks flow from each cell to the cells that drive it
  set parent [dict create]
  foreach item $order {
    lassign $item name level is_gate ring net
    set up [$net getName]
    dict set parent $name [expr {[dict exists $driver $up] ? [dict get $driver $up] : ""}]
  }
  foreach item $order {
    lassign $item name level is_gate
    set up [dict get $parent $name]
    # a gate marks every cell above it as having a gate below
    if {$is_gate} {
      while {$up ne "" && ![dict exists $below_gate $up]} {
        dict set below_gate $up 1
        set up [dict get $parent $up]
      }
    }
  }
  foreach item $order {
    lassign $item name level is_gate
    foreach output [[[ord::get_db_block] findInst $name] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$output getNet] getITerms] {
        if {[$sink isInputSignal] && [[$sink getInst] isBlock]} {
          set up $name
          while {$up ne "" && ![dict exists $reaches_tile $up]} {
            dict set reaches_tile $up 1
            set up [dict get $parent $up]
          }
        }
      }
    }
  }
  foreach item $order {
    lassign $item name level is_gate ring
    if {$ring} {
      dict set class $name clock_ring
    } elseif {$level == 0 && !$is_gate} {
      dict set class $name [expr {[dict exists $reaches_tile $name] ? "clock_trunk" : "clock_above_gates"}]
    } elseif {[dict exists $below_gate $name]} {
      dict set class $name clock_between
    } else {
      dict set class $name clock_leaf
    }
  }
}

set class [dict create]
set below_gate [dict create]
set reaches_tile [dict create]
clock_walk clk_core 0
clock_walk clk_ring 1
set classes {clock_trunk clock_above_gates clock_between clock_leaf clock_ring register logic}
set class_cells [dict create]
foreach name $classes {
  dict set class_cells $name {}
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $class $name]} {
    set kind [dict get $class $name]
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    set kind register
  } else {
    set kind logic
  }
  dict lappend class_cells $kind [sta::find_instance $name]
}
foreach name $classes {
  puts "class $name: [llength [dict get $class_cells $name]] cells"
}

# ACTIVITY AND POWER
# Each tile copy is annotated from its own scope in turn. Every read sets the same pins,
# so each one replaces the activity of the copy before it.
proc power_row {text name} {
  foreach line [split $text "\n"] {
    if {[lindex $line 0] eq $name && [llength $line] >= 5} {
      return [lrange $line 1 4]
    }
  }
  error "no $name row in the power report"
}

set out [open $out_file w]
set parts [open $::env(POWER_PARTS_OUT) w]
set largest_power [dict create]
set largest_points {idle idle_after_traffic}
puts $parts "level,point,scope,class,cells,dynamic_w,leakage_w"
set scene [sta::cmd_scene]
puts $out "level,point,scope,internal_w,switching_w,leakage_w,total_w,macro_w,annotated_pins,unannotated_pins"
foreach point $::env(POWER_POINTS) {
  set vcd [file join $::env(POWER_VCD_DIR) $point window.vcd]
  foreach scope $::env(POWER_SCOPES) {
    set started [clock milliseconds]
    sta::redirect_string_begin
    read_vcd -scope $scope $vcd
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Annotated (\d+) pin activities} $annotation -> annotated]} {
      error "read_vcd of $scope in $vcd annotated nothing"
    }
    regexp {unannotated\s+(\d+)} $annotation -> unannotated
    set read_ms [expr {[clock milliseconds] - $started}]

    sta::redirect_string_begin
    report_power -digits 6
    set report [sta::redirect_string_end]
    set total [power_row $report Total]
    set macro [lindex [power_row $report Macro] 3]
    puts "$level $point $scope: total [lindex $total 3] W, macro $macro W, $annotated pins annotated, $unannotated not, read $read_ms ms, all [expr {[clock milliseconds] - $started}] ms"
    puts $out [join [concat $level $point $scope $total $macro $annotated $unannotated] ,]
    flush $out

    # by class of cell
    set leakage_all 0.0
    foreach name $classes {
      set dynamic 0.0
      foreach inst [dict get $class_cells $name] {
        lassign [sta::instance_power $inst $scene] internal switching leakage
        set dynamic [expr {$dynamic + $internal + $switching}]
        set leakage_all [expr {$leakage_all + $leakage}]
        if {$point in $largest_points} {
          set key [list $point [[sta::sta_to_db_inst $inst] getName] $name]
          set sum [expr {[dict exists $largest_power $key] ? [dict get $largest_power $key] : 0.0}]
          dict set largest_power $key [expr {$sum + $internal + $switching + $leakage}]
        }
      }
      puts $parts [join [list $level $point $scope $name [llength [dict get $class_cells $name]] $dynamic 0] ,]
    }
    puts $parts [join [list $level $point $scope leakage 0 0 $leakage_all] ,]
    flush $parts
    puts "$level $point $scope: classes done at [expr {[clock milliseconds] - $started}] ms"
  }
}
close $out
close $parts

# LARGEST CONTRIBUTORS AT IDLE
# Each cell's power summed over every scope read, with the net that it drives, one list for each
# idle point. The file name holds %s for the point.
if {[info exists ::env(POWER_LARGEST_OUT)]} {
  foreach point $largest_points {
    if {$point ni $::env(POWER_POINTS)} {
      continue
    }
    set rows {}
    dict for {key value} $largest_power {
      if {[lindex $key 0] eq $point} {
        lappend rows [list [lrange $key 1 2] $value]
      }
    }
    if {![llength $rows]} {
      error "no cell power kept for the largest contributors at $point"
    }
    set rows [lsort -real -decreasing -index 1 $rows]
    set list [open [format $::env(POWER_LARGEST_OUT) $point] w]
    puts $list "rank,cell,master,class,power_w,drives,fanout"
    set rank 0
    foreach row [lrange $rows 0 39] {
      lassign $row key power
      lassign $key cell kind
      set inst [[ord::get_db_block] findInst $cell]
      set drives ""
      set fanout 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set drives [[$output getNet] getName]
          set fanout [expr {[llength [[$output getNet] getITerms]] - 1}]
        }
      }
      puts $list [join [list [incr rank] $cell [[$inst getMaster] getName] $kind $power $drives $fanout] ,]
    }
    close $list
  }
}
