source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow kit.tcl]

set level $::env(POWER_LEVEL)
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
read_spef $::env(POWER_SPEF)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# PARTS
# A register or port belongs to the first part whose pattern matches its
# name. Clock cells are left to the classes of the power check.
if {$level eq "ord_tile"} {
  set parts {
    token      {^(in:tok_in|s1_|g_s1_bank|hop|parity_wrong_q|parity_errors_q)}
    lanes      {^g_lane\[[0-9]+\]\.u_lane\.}
    completion {^(in:cpl_|u_cpl_in\.)}
    banks      {^g_bank\[}
    queue      {^(in:rel_ready|u_desc_queue\.)}
    registers  {^(in:ring_|in:tile_id|u_tile_regs\.|u_ring_node\.|u_sync_)}
    reset      {^(in:rst_|core_rst_n)}
    test       {^in:scan_}
  }
} else {
  set parts {
    origin     {^u_origin\.}
    merge      {^u_merge\.}
    allocator  {^(in:disp_|u_alloc\.)}
    relays     {^g_link\[}
    registers  {^(in:ring_|u_ring_master\.|u_top_regs\.)}
    reset      {^(in:rst_|u_reset\.)}
    tiles      {^tile:}
    test       {^in:scan_}
  }
}

proc part_of {name} {
  global parts
  foreach {part pattern} $parts {
    if {[regexp $pattern $name]} {
      return $part
    }
  }
  return other
}

# SOURCES
# Every register output, input port and tile output pin starts a walk through logic up to
# the next register, clock gate or tile. A logic cell reached from several parts is shared
# among them equally.
set clock_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(clkbuf|clock_)} [$inst getName]] || [string match ICG* $master]} {
    dict set clock_cells [$inst getName] 1
  }
}
set starts [dict create]
set register_part [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && ![string match clk_* [$bterm getName]]} {
    dict lappend starts [part_of "in:[$bterm getName]"] [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[$inst isBlock]} {
    set part tiles
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    set part [part_of $name]
    dict set register_part [$inst getName] $part
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict lappend starts $part [$iterm getNet]
    }
  }
}
set shares [dict create]
dict for {part front} $starts {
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
      set name [$inst getName]
      if {![$iterm isInputSignal] || [$inst isBlock] || [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] \
          || [dict exists $clock_cells $name]} {
        continue
      }
      if {[dict exists $shares $name] && $part in [dict get $shares $name]} {
        continue
      }
      dict lappend shares $name $part
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
}

# POWER BY PART
set out [open $::env(POWER_OUT) w]
puts $out "level,point,scope,part,registers_w,logic_w"
foreach point $::env(POWER_POINTS) {
  foreach scope $::env(POWER_SCOPES) {
    read_vcd -scope $scope [file join $::env(POWER_VCD_DIR) $point window.vcd]
    set registers [dict create]
    set logic [dict create]
    foreach {part pattern} [concat $parts {other {}}] {
      dict set registers $part 0.0
      dict set logic $part 0.0
    }
    dict for {name part} $register_part {
      lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching
      dict set registers $part [expr {[dict get $registers $part] + $internal + $switching}]
    }
    dict for {name owners} $shares {
      lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching
      set share [expr {($internal + $switching) / [llength $owners]}]
      foreach part $owners {
        dict set logic $part [expr {[dict get $logic $part] + $share}]
      }
    }
    dict for {part value} $registers {
      puts $out [join [list $level $point $scope $part $value [dict get $logic $part]] ,]
    }
    flush $out
  }
}
close $out
