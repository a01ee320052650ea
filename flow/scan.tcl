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
