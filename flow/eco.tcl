# Master and place of every instance, to find what a repair changed
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Nets on the pins of instances that are new, resized or moved since the
# snapshot. Their wires are taken up, so that the router draws them anew.
proc changed_nets {snapshot} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $nets] nets to route again"
}

# Clock nets over their driver's load limit get a buffer behind the driver.
# The tree builder sizes a clock gate by the placement estimate, which fell a
# quarter short of the extracted load on one gated net, and repair_design
# leaves clock nets alone.
proc repair_clock_loads {buffer} {
  tee -quiet -variable report {report_check_types -max_capacitance -violators}
  set repaired 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      continue
    }
    if {![sta::is_clock [get_pins $pin]]} {
      continue
    }
    insert_buffer -buffer_cell $buffer -net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    incr repaired
  }
  puts "eco: $repaired clock nets buffered for load"
}

# Timing repair can leave a buffer whose driver it took away and whose
# output feeds nothing. Such buffers are deleted, with their empty nets.
proc remove_dangling_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set in_net [$input getNet]
    set out_net [$output getNet]
    set driven [expr {$in_net ne "NULL" && ([llength [$in_net getBTerms]] || [llength [$in_net getITerms]] > 1)}]
    set loaded [expr {$out_net ne "NULL" && ([llength [$out_net getBTerms]] || [llength [$out_net getITerms]] > 1)}]
    if {$driven || $loaded} {
      continue
    }
    puts "dangling buffer [$inst getName] removed"
    odb::dbInst_destroy $inst
    foreach net [list $in_net $out_net] {
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
  }
  return $removed
}

# Hold into the input ports is repaired against an input that comes some ps
# ahead of the budget's minimum, because the level above may launch from a
# register that is not at this level's mean arrival at every corner. Each
# entry names a clock, the margin and the ports. Called with margins off,
# it puts back the budget of the constraints.
proc margin_port_hold {entries {on 1}} {
  foreach {clock margin patterns} $entries {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
      error "port hold margin: no port matches $patterns"
    }
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {$on ? -$margin : 0}] $ports
  }
}
