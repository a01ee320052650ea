# CLOCK SINKS ON THE FREE CLOCK
# Clock pins reached from net through buffers and inverters alone
proc clock_sinks_free {net} {
  set free {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend free $iterm
      }
    }
  }
  return $free
}

# Clock buffers left with no load, removed up the tree
proc remove_unloaded_clock_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}

proc iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean_iterm_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [iterm_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc new_clock_cell {master_name name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc iterms_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# DELAY LINE
# Each group {clock pins, target at SS} is taken off its tree and hung on a
# line of free_line_cell stages from source_net toward the groups' middle,
# through a free_drive_cell of its own at the group's middle, fed from the
# last stage that keeps the group's mean arrival under its target, and then
# through the free_step_cell steps that bring it nearest to its target. A hold buffer's edge is slow, so no
# clock pin hangs on the line itself. A group of more than free_drive_limit
# pins gets free_drive_large_cell.
proc hang_free_groups {name source_net groups} {
  global free_line_cell free_line_stages free_step_cell free_drive_cell free_drive_limit free_drive_large_cell
  set block [ord::get_db_block]
  foreach group $groups {
    foreach iterm [lindex $group 0] {
      $iterm disconnect
    }
  }
  puts "$name: [remove_unloaded_clock_buffers] tree buffers removed"

  set all {}
  foreach group $groups {
    lappend all {*}[lindex $group 0]
  }
  lassign [iterms_centre $all] end_x end_y
  set driver [lindex [lmap iterm [$source_net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
  lassign [inst_centre $driver] start_x start_y
  set line_nets [list $source_net]
  for {set stage 1} {$stage <= $free_line_stages} {incr stage} {
    lappend line_nets [new_clock_cell $free_line_cell ${name}_line_$stage \
      [expr {round($start_x + ($end_x - $start_x) * $stage / double($free_line_stages))}] \
      [expr {round($start_y + ($end_y - $start_y) * $stage / double($free_line_stages))}] [lindex $line_nets end]]
  }

  set used 0
  set index 0
  foreach group $groups {
    lassign $group iterms target
    lassign [iterms_centre $iterms] x y
    set cell [expr {[llength $iterms] > $free_drive_limit ? $free_drive_large_cell : $free_drive_cell}]
    set drive_net [new_clock_cell $cell ${name}_drive_$index $x $y $source_net]
    set drive [$block findInst ${name}_drive_$index]
    foreach iterm $iterms {
      $iterm connect $drive_net
    }
    set tap 0
    for {set stage 1} {$stage <= $free_line_stages} {incr stage} {
      [$drive findITerm A] disconnect
      [$drive findITerm A] connect [lindex $line_nets $stage]
      estimate_parasitics -placement
      if {[mean_iterm_arrival $iterms] > $target} {
        break
      }
      set tap $stage
    }
    [$drive findITerm A] disconnect
    [$drive findITerm A] connect [lindex $line_nets $tap]
    set used [expr {max($used, $tap)}]
    set steps 0
    estimate_parasitics -placement
    while {$steps < 8} {
      set before [mean_iterm_arrival $iterms]
      set net [[$drive findITerm A] getNet]
      set step [new_clock_cell $free_step_cell ${name}_step_${index}_$steps $x $y $net]
      [$drive findITerm A] disconnect
      [$drive findITerm A] connect $step
      estimate_parasitics -placement
      if {abs([mean_iterm_arrival $iterms] - $target) > abs($before - $target)} {
        set cell [$block findInst ${name}_step_${index}_$steps]
        [$drive findITerm A] disconnect
        [$drive findITerm A] connect $net
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $step
        break
      }
      incr steps
    }
    estimate_parasitics -placement
    puts [format "%s: group %d of %d sinks on stage %d with %d steps, at %.1f ps against %.1f" \
      $name $index [llength $iterms] $tap $steps [mean_iterm_arrival $iterms] $target]
    incr index
  }
  for {set stage $free_line_stages} {$stage > $used} {incr stage -1} {
    set inst [$block findInst ${name}_line_$stage]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach inst [$block getInsts] {
    if {[string match ${name}_* [$inst getName]]} {
      set_dont_touch [$inst getName]
    }
  }
  detailed_placement
}

# LIGHT CLOCK BUFFERS
# Every BUFx8 or larger buffer ahead of the first gates of each clock that
# drives under limit fF becomes master. At such loads a BUFx6f takes about 4 ps more than
# a BUFx12f and 9 ps less than a BUFx8 at SS, for half a BUFx12f's energy
# (Liberty), so the sinks below move by a few ps.
proc shrink_light_clock_buffers {clock_ports master limit {through_gates 0}} {
  set block [ord::get_db_block]
  set smaller [[ord::get_db] findMaster $master]
  set swapped 0
  foreach clock_port $clock_ports {
    set nets [list [[$block findBTerm $clock_port] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$through_gates && [$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]
            && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
          continue
        }
        if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
          continue
        }
        lappend nets [[$inst findITerm Y] getNet]
        set load [get_property [get_nets -of_objects [get_pins "[$inst getName]/Y"]] capacitance]
        if {$load < $limit && [regexp {^BUFx(8|10|12|12f|16f|24)_} [[$inst getMaster] getName]]} {
          puts [format "light clock buffer %s: %s to %s at %.1f fF" [$inst getName] [[$inst getMaster] getName] $master $load]
          $inst swapMaster $smaller
          incr swapped
        }
      }
    }
  }
  detailed_placement
  return $swapped
}
