# Scan twin of a master, or the master itself when it is no plain flop
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $name -> edge rest]} {
    return $master
  }
  set twin [[ord::get_db] findMaster SDF${edge}$rest]
  if {$twin eq "NULL"} {
    error "no scan twin SDF${edge}$rest for $name"
  }
  return $twin
}

# The kit's flops and their scan twins differ in pin count, so each flop is
# made anew under its own name, in place, with its nets. SE goes to the scan
# enable now. SI stays open until the chains are stitched by location.
proc scan_swap {block scan_enable} {
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq $master} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    incr swapped
  }

  set plain 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      puts "no scan twin: [$inst getName] ([[$inst getMaster] getName])"
      incr plain
    }
  }
  if {$plain > 0} {
    error "$plain flops have no scan twin"
  }
  puts "scan swap: $swapped flops"
  return $swapped
}

# CHAIN STITCHING
# Database instances of the scan flops that a clock reaches
proc clock_scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Orders flops by location, from start, a point in database units on the
# die's edge, and back to the same edge, since each scan input sits beside
# its scan output. The flops on the start's side of a fold across that edge
# are taken in bands of band_height moving away from it, and the others in
# bands coming back, each band in a snake. The first stage of a synchronizer
# is always followed by its own second stage, so no chain ends on a first
# stage and a first stage feeds nothing but its own second stage.
proc scan_order {flops start band_height} {
  set block [ord::get_db_block]
  set followers {}
  set skip {}
  foreach inst $flops {
    set name [$inst getName]
    if {[regexp {u_sync[^.]*\.stage1} $name]} {
      set second [$block findInst [string map {stage1 stage2} $name]]
      if {$second eq "NULL" || [lsearch -exact $flops $second] < 0} {
        error "synchronizer $name has no second stage on its clock"
      }
      dict set followers $inst $second
      dict set skip $second 1
    }
  }

  # Depth from the start's edge and position along it
  set core [$block getCoreArea]
  lassign $start start_x start_y
  set edges [list \
    [expr {$start_y - [$core yMin]}] south \
    [expr {[$core yMax] - $start_y}] north \
    [expr {$start_x - [$core xMin]}] west \
    [expr {[$core xMax] - $start_x}] east]
  set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
  set entries {}
  foreach inst $flops {
    if {[dict exists $skip $inst]} {
      continue
    }
    lassign [inst_centre $inst] x y
    switch $edge {
      south { set depth [expr {$y - [$core yMin]}]; set along $x }
      north { set depth [expr {[$core yMax] - $y}]; set along $x }
      west  { set depth [expr {$x - [$core xMin]}]; set along $y }
      east  { set depth [expr {[$core xMax] - $x}]; set along $y }
    }
    lappend entries [list $depth $along $inst]
  }
  set start_along [expr {$edge in {south north} ? $start_x : $start_y}]
  set alongs [lsort -integer [lmap entry $entries { lindex $entry 1 }]]
  set fold [lindex $alongs [expr {[llength $alongs] / 2}]]

  set near {}
  set far {}
  foreach entry $entries {
    if {([lindex $entry 1] < $fold) == ($start_along < $fold)} {
      lappend near $entry
    } else {
      lappend far $entry
    }
  }

  # Each half's bands run in a snake that starts at the fold in the near
  # half and ends at the fold in the far half, so that the chain leaves and
  # enters the edge beside the scan ports.
  set order {}
  foreach {half away} [list $near 1 $far 0] {
    if {![llength $half]} {
      continue
    }
    set bands {}
    foreach entry $half {
      dict lappend bands [expr {[lindex $entry 0] / $band_height}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$away} {
      set keys [lreverse $keys]
    }
    set low_side [expr {([lindex [lindex $half 0] 1] < $fold)}]
    set from_fold [expr {$away || [llength $keys] % 2 == 0}]
    foreach key $keys {
      set band [lsort -integer -index 1 [dict get $bands $key]]
      if {$from_fold == $low_side} {
        set band [lreverse $band]
      }
      foreach entry $band {
        set inst [lindex $entry 2]
        lappend order $inst
        if {[dict exists $followers $inst]} {
          lappend order [dict get $followers $inst]
        }
      }
      set from_fold [expr {!$from_fold}]
    }
  }
  return $order
}

# The last flop's QN reaches the scan output through the buffer that drives
# the port, or straight when the port has no driver of its own.
proc connect_scan_output {bterm net} {
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
          error "scan output [$bterm getName] is driven by [$driver getName], which is no buffer"
        }
        set tie_net [$input getNet]
        $input connect $net
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
          set tie [[lindex [$tie_net getITerms] 0] getInst]
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $tie_net
        }
        return
      }
    }
  }
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# Strings flops from the net first_net through SI and QN to the port
# last_port, and appends chain, position and flop to the chain list. SDFH has
# QN alone, so every link inverts the shifted bit: a bit that enters the
# chain leaves it inverted once for each flop it passed.
proc scan_stitch {chain flops first_net last_port list_file} {
  set net $first_net
  set out [open $list_file a]
  set index 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [net_of [$inst findITerm QN]]
    puts $out "$chain $index [string map {\\ {}} [$inst getName]]"
    incr index
  }
  close $out
  connect_scan_output $last_port $net
  puts "scan chain $chain: $index flops to [$last_port getName]"
  return $index
}

# The constraints hold scan_en at the value of each mode. The flow frees it,
# so that the shift paths from QN to SI get hold repair as well, and the
# enable its own buffer tree.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
