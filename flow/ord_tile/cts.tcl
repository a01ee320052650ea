set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl
source $flow_dir/scan.tcl
source $flow_dir/reports.tcl
source $flow_dir/eco.tcl
source $flow_dir/clock.tcl
source $flow_dir/ord_tile/settings.tcl

set out_dir $::env(LAYOUT_BUILD)/ord_tile/cts
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_BUILD)/ord_tile/place/ord_tile.odb
read_kit_corners {SS FF}
read_sdc $::env(LAYOUT_SDC)
free_scan_enable
read_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# SCAN CHAINS
# Chain 0 runs through the clk_core flops and chain 1 through the clk_ring
# flops, each from its scan input at the inner edge.
set block [ord::get_db_block]
set band [expr {$scan_band_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chain_list $out_dir/scan_chains.txt
file delete $chain_list
foreach {chain clock} {0 clk_core 1 clk_ring} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  scan_stitch $chain [scan_order [clock_scan_flops $clock] [bterm_centre $scan_in] $band] $net \
    [$block findBTerm "scan_out\[$chain\]"] $chain_list
}

# PLACEMENT REPAIR
# The scan ports and scan_en are new loads, and scan_en gets its buffer tree here.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um, and M5, on which the trunks
# run, has 19.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# Port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
free_scan_enable
set_propagated_clock [all_clocks]

# ROOT BUFFERS
# Above the root gates the tree builder put BUFx12f and BUFx8 on loads of a
# few fF, each drawing 6 to 11 uW in every cycle.
estimate_parasitics -placement
shrink_light_clock_buffers {clk_core clk_ring} $light_buffer $light_buffer_load 1

# FREE BRANCH
# The few sinks on the ungated clk_core (the core reset register, the
# synchronizers, the completion port) must meet the gated registers, which
# lie two or three gates down. The tree builder held them level with a chain
# of about ten BUFx4, which ran in every cycle and drew a third of the
# tile's idle clock power. They hang on a delay line from the net of the
# root gates instead. The registers' target is the gated registers' mean,
# and a gate's is that less its own insertion.
set port_net [[$block findBTerm clk_core] getNet]
set root_names {u_gate_root.u_icg u_gate_token.u_icg}
set root_net [[[$block findInst [lindex $root_names 0]] findITerm CLK] getNet]
estimate_parasitics -placement

set free_regs {}
set free_gates {}
foreach iterm [clock_sinks_free $port_net] {
  set inst [$iterm getInst]
  if {[lsearch -exact $root_names [$inst getName]] >= 0} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend free_gates $iterm
  } else {
    lappend free_regs $iterm
  }
}
set gated {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $free_regs [$inst findITerm CLK]] >= 0} {
    continue
  }
  if {"clk_core" in [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] { get_name $clock }]} {
    lappend gated [$inst findITerm CLK]
  }
}
set register_target [mean_iterm_arrival $gated]

# The free registers follow their logic and can lie 90 um apart, where one
# BUFx2 gave the far clock pins 83 ps of slew at TT. Registers within
# free_group_span um of a cluster's first member share a drive cell, and each
# cluster gets its own.
set clusters {}
foreach iterm $free_regs {
  lassign [inst_centre [$iterm getInst]] x y
  set placed 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [lindex $clusters $index] first_x first_y members
    if {abs($x - $first_x) + abs($y - $first_y) <= $free_group_span * [$block getDbUnitsPerMicron]} {
      lset clusters $index [list $first_x $first_y [concat $members [list $iterm]]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend clusters [list $x $y [list $iterm]]
  }
}
set groups {}
foreach cluster $clusters {
  lappend groups [list [lindex $cluster 2] $register_target]
}
foreach iterm $free_gates {
  set gate [$iterm getInst]
  set below [lmap load [[[$gate findITerm GCLK] getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
  lappend groups [list [list $iterm] [expr {$register_target - ([mean_iterm_arrival $below] - [mean_iterm_arrival [list $iterm]])}]]
}
puts [format "free branch: %d registers in %d groups and %d gates, register target %.1f ps" [llength $free_regs] [llength $clusters] [llength $free_gates] $register_target]

if {[llength $groups]} {
  hang_free_groups clock_free $root_net $groups
}

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
margin_port_hold $port_hold_margins
repair_timing -hold -hold_margin $hold_margin
margin_port_hold $port_hold_margins 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_clocked_reports $out_dir {SS FF}
write_db $out_dir/ord_tile.odb
write_def $out_dir/ord_tile.def
