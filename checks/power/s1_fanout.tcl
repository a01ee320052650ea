source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow kit.tcl]

set_thread_count $::env(POWER_THREADS)

# TILE AT THE TYPICAL CORNER
read_kit_lefs
read_kit_libs TT
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc stops_walk {inst} {
  return [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]
}

# FORWARD CONE OF S1
set s1_regs [dict create]
set front {}
foreach inst [$block getInsts] {
  if {[regexp {^s1_(head|parity)} [$inst getName]]} {
    dict set s1_regs [$inst getName] 1
    lappend front {*}[output_nets $inst]
  }
}
set forward [dict create]
set seen [dict create]
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [stops_walk $inst] || [dict exists $forward [$inst getName]]} {
      continue
    }
    dict set forward [$inst getName] 1
    lappend front {*}[output_nets $inst]
  }
}

# BACKWARD CONES
# Cells that lead to the token output ports, and cells that lead to the completion path's read
# of the token head (c2_token_head), which would stay on S1 with the heads banked by beat.
proc backward_cone {nets} {
  set cone [dict create]
  set seen [dict create]
  set front $nets
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [stops_walk $inst] || [dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend front [$input getNet]
        }
      }
    }
  }
  return $cone
}

set port_nets {}
foreach bterm [$block getBTerms] {
  if {[regexp {^tok_out_(head|parity)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend port_nets [$bterm getNet]
  }
}
set backward [backward_cone $port_nets]

set read_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^u_cpl_in\.c2_token_head} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend read_nets [$iterm getNet]
      }
    }
  }
}
set head_read [backward_cone $read_nets]

set to_port 0
set to_read 0
dict for {name _} $forward {
  if {[dict exists $backward $name]} {
    incr to_port
  } elseif {[dict exists $head_read $name]} {
    incr to_read
  }
}
puts "S1: [dict size $s1_regs] registers, [dict size $forward] cells in their fan-out, $to_port on the way to the token output ports, $to_read more to the completion head read ([llength $read_nets] D pins)"

# POWER BY GROUP
set out [open $::env(POWER_OUT) w]
puts $out "point,scope,s1_registers_mw,s1_fanout_to_ports_mw,s1_fanout_to_head_read_mw,s1_fanout_rest_mw,tile_dynamic_mw"
foreach window $::env(POWER_WINDOWS) {
  lassign [split $window =] point path
  foreach scope $::env(POWER_SCOPES) {
    read_vcd -scope $scope $path
    set sums [dict create registers 0.0 to_port 0.0 to_read 0.0 rest 0.0 all 0.0]
    foreach inst [get_cells *] {
      lassign [sta::instance_power $inst $scene] internal switching
      set dynamic [expr {$internal + $switching}]
      set name [[sta::sta_to_db_inst $inst] getName]
      dict set sums all [expr {[dict get $sums all] + $dynamic}]
      if {[dict exists $s1_regs $name]} {
        set group registers
      } elseif {[dict exists $forward $name]} {
        if {[dict exists $backward $name]} {
          set group to_port
        } elseif {[dict exists $head_read $name]} {
          set group to_read
        } else {
          set group rest
        }
      } else {
        continue
      }
      dict set sums $group [expr {[dict get $sums $group] + $dynamic}]
    }
    set row [list $point $scope]
    foreach group {registers to_port to_read rest all} {
      lappend row [format %.4f [expr {1e3 * [dict get $sums $group]}]]
    }
    puts $out [join $row ,]
    puts [join $row ,]
    flush $out
  }
}
close $out
