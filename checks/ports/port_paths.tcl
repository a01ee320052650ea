source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow kit.tcl]

set level $::env(PORT_LEVEL)
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
set tile_dir $::env(PORT_TILE_DIR)
set tile_views $::env(PORT_TILE_VIEWS)
set top_dir $::env(PORT_TOP_DIR)
set sdc $::env(PORT_SDC)
set_thread_count $::env(PORT_THREADS)
puts "port paths of $level in $mode at $corner, constraints $sdc"

# Setup is read at the slow corner and hold at the fast one.
if {![dict exists {SS max FF min} $corner] || $level ni {ord_tile paonia_ord flat}} {
  puts "no port paths for level $level at corner $corner"
  exit 2
}
set check [dict get {SS max FF min} $corner]

proc need {args} {
  foreach path $args {
    if {![file readable $path]} {
      puts "missing input $path"
      exit 2
    }
  }
}

# DESIGN AND PARASITICS
# The SPEF goes in before the constraints, since the SDC picks the register that its
# port budgets count from by the clock arrivals on this netlist.
if {$level eq "flat"} {
  need $tile_dir/ord_tile.v $top_dir/paonia_ord.v $tile_dir/ord_tile_$corner.spef $top_dir/paonia_ord_$corner.spef $sdc
  read_kit_lefs
  read_kit_libs $corner
  read_verilog $tile_dir/ord_tile.v
  read_verilog $top_dir/paonia_ord.v
  link_design -hier paonia_ord
  read_spef $top_dir/paonia_ord_$corner.spef
  foreach tile {0 1 2 3 4 5 6 7} {
    read_spef -path u_tile$tile $tile_dir/ord_tile_$corner.spef
  }
} elseif {$level eq "ord_tile"} {
  need $tile_dir/ord_tile.odb $tile_dir/ord_tile_$corner.spef $sdc
  read_db $tile_dir/ord_tile.odb
  read_kit_libs $corner
  read_spef $tile_dir/ord_tile_$corner.spef
} else {
  need $top_dir/paonia_ord.odb $top_dir/paonia_ord_$corner.spef $tile_views/ord_tile_$corner.lib $sdc
  read_db $top_dir/paonia_ord.odb
  read_kit_libs $corner
  read_liberty $tile_views/ord_tile_$corner.lib
  read_spef $top_dir/paonia_ord_$corner.spef
}
report_parasitic_annotation

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach clock {clk_core clk_ring} {
  puts "$clock port budgets count from [get_full_name [lindex [at_mean_arrival $clock] end]]"
}

# PORT GROUPS
# Inputs are timed from the port and outputs to it. In the flat design a group is the
# same pins on each tile copy, timed through them, and the top's dispatch ports, which
# reach no tile pin, are timed as at the top.
set completions {
  "completions valid" {cpl*_valid}
  "completions data" {cpl*_data*}
  "completions ready" {cpl*_ready}
}
set dispatch {
  "dispatch" {disp_req_valid disp_req_data*}
  "dispatch out" {disp_req_ready disp_ans_*}
}
set tokens {
  "token in" {tok_in_*}
  "token out" {tok_out_*}
}
set releases {
  "release ready" {rel*_ready}
  "release out" {rel*_valid rel*_data*}
}
set common {
  "ring in" {ring_in_valid ring_in_start ring_in_data* ring_out_ready}
  "ring out" {ring_in_ready ring_out_valid ring_out_start ring_out_data*}
  "scan in" {scan_in*}
  "scan out" {scan_out*}
  "resets" {rst_core_n rst_ring_n}
}
switch $level {
  ord_tile {
    set port_groups [concat $completions $tokens $releases $common]
    set pin_groups {}
  }
  paonia_ord {
    set port_groups [concat $completions $dispatch $releases $common]
    set pin_groups {}
  }
  flat {
    set port_groups $dispatch
    set pin_groups [concat $completions $tokens $releases $common]
  }
}

proc least {paths} {
  set worst {}
  foreach path $paths {
    if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
      set worst $path
    }
  }
  return $worst
}

# The worst path of every path group is taken, so that a set_max_delay bound (the path
# delay group) counts beside the clocked paths.
proc worst_path {check args} {
  least [find_timing_paths {*}$args -path_delay $check -group_path_count 1 -sort_by_slack]
}

proc row {group tile path} {
  global level mode corner check
  if {$path eq ""} {
    return [join [list $level $group $mode $corner $check none - - $tile] \t]
  }
  join [list $level $group $mode $corner $check [format %.1f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $tile] \t
}

# SLACK
set rows {}
foreach {group patterns} $port_groups {
  foreach pattern $patterns {
    if {![llength [get_ports -quiet $pattern]]} {
      puts "group $group: $pattern matches no port of $level"
      exit 2
    }
  }
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set paths {}
  if {[llength $inputs]} {
    lappend paths [worst_path $check -from $inputs]
  }
  if {[llength $outputs]} {
    lappend paths [worst_path $check -to $outputs]
  }
  lappend rows [row $group - [least $paths]]
}
foreach {group patterns} $pin_groups {
  foreach tile {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} {
    set pins {}
    foreach pattern $patterns {
      set matched [get_pins -quiet $tile/$pattern]
      if {![llength $matched]} {
        puts "group $group: $pattern matches no pin of $tile"
        exit 2
      }
      lappend pins {*}$matched
    }
    lappend rows [row $group $tile [worst_path $check -through $pins]]
  }
}

# TABLE
set out [open $::env(PORT_OUT).part w]
puts $out [join {level group mode corner min_max slack_ps startpoint endpoint tile} \t]
foreach line $rows {
  puts $out $line
  puts $line
}
close $out
file rename -force $::env(PORT_OUT).part $::env(PORT_OUT)
puts "port paths finished: [llength $rows] rows"
