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

# FAN-OUT OF THE S1 HEADS
# Every cell reached from the S1 head and parity registers through logic, up
# to the next register or clock gate.
set cone [dict create]
set front {}
foreach inst [$block getInsts] {
  if {[regexp {^s1_(head|parity)} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
  }
}
set sources [llength $front]
set seen [dict create]
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]] || [dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend front [$output getNet]
      }
    }
  }
}
puts "S1 head and parity outputs: $sources nets, [dict size $cone] cells in their fan-out"

# DYNAMIC POWER BY GROUP
puts "point,scope,head_fanout_mw,registers_mw,other_mw,leakage_mw"
foreach point $::env(POWER_POINTS) {
  read_vcd -scope $::env(POWER_SCOPE) [file join $::env(POWER_VCD_DIR) $point window.vcd]
  set fanout 0.0
  set registers 0.0
  set other 0.0
  set leakage_all 0.0
  foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] internal switching leakage
    set dynamic [expr {$internal + $switching}]
    set leakage_all [expr {$leakage_all + $leakage}]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[dict exists $cone [$db_inst getName]]} {
      set fanout [expr {$fanout + $dynamic}]
    } elseif {[regexp {^(DFF|SDF)} [[$db_inst getMaster] getName]]} {
      set registers [expr {$registers + $dynamic}]
    } else {
      set other [expr {$other + $dynamic}]
    }
  }
  puts [join [list $point $::env(POWER_SCOPE) [format %.4f [expr {1e3 * $fanout}]] [format %.4f [expr {1e3 * $registers}]] \
      [format %.4f [expr {1e3 * $other}]] [format %.4f [expr {1e3 * $leakage_all}]]] ,]
}
