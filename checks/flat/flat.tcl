source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow kit.tcl]

set corner $::env(FLAT_CORNER)
set_thread_count $::env(FLAT_THREADS)
puts "flat timing of $::env(FLAT_TOP_NETLIST) with $::env(FLAT_TILE_NETLIST) at $corner, constraints $::env(FLAT_SDC)"

# FLAT NETLIST
read_kit_lefs
read_kit_libs $corner
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier paonia_ord

# PARASITICS
# The SPEF goes in before the constraints, because the SDC places its port budgets against the
# mean clock arrival that it measures on this netlist when it is read.
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $::env(FLAT_TILES) {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# Outputs that drive no load have no parasitics, and are the only ones let through.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "no parasitics on loaded net [get_full_name $net] of $name"
    incr missing
  }
}
puts [join [lsearch -all -inline [split $annotation \n] "Found *"] \n]
puts "loaded nets without parasitics: $missing"

# CONSTRAINTS
# The SDC's helper measures the clock arrivals only once this flag says that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The derates are set again after the constraints, so that the check keeps sign-off's OCV
# whatever the SDC says.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SLACK
report_worst_slack -max -digits 2
report_tns -max -digits 2
report_worst_slack -min -digits 2
report_tns -min -digits 2

# REGISTER TO REGISTER
# The SDC places the port budgets against the register nearest the mean clock
# arrival, and that register moves once the tiles' registers join (a tile
# flop 28 ps later than the top's own reference at SS). Port budgets are
# therefore judged in each level's own run, and here only paths between
# registers.
foreach min_max {max min} {
  set worst 1e30
  foreach path [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
      -path_delay $min_max -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts "register slack $min_max [format %.2f $worst]"
}

# UNCONSTRAINED ENDPOINTS
# check_setup prints nothing when every endpoint is constrained. It also lists endpoints that
# only a set_max_delay times, such as the first stages of the reset synchronizers behind the
# asynchronous reset ports, so each listed pin is looked up again and counted apart if a path
# delay gives it a slack.
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
puts $unconstrained
set listed 0
set by_path_delay 0
foreach line [split $unconstrained \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "*unconstrained endpoint*" $name]} continue
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set paths [expr {$pin eq "" ? {} : [find_timing_paths -to $pin -path_delay max]}]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e29} {
    puts "timed by a path delay alone: $name, slack [format %.2f [get_property [lindex $paths 0] slack]]"
    incr by_path_delay
  }
}
if {[string trim $unconstrained] ne "" && ![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $unconstrained]} {
  puts "check_setup output not read"
} else {
  puts "unconstrained endpoints: [expr {$listed - $by_path_delay}]"
  puts "endpoints timed by a path delay alone: $by_path_delay"
}

# WORST PATHS
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# CLOCK ARRIVALS
# One row per flop with the early and late arrival of the rising edge at its clock pin. Clock
# gates are not registers here. A flop without a rising-edge arrival gets a dash, which the
# parser refuses.
if {[info exists ::env(FLAT_ARRIVALS)]} {
  set out [open $::env(FLAT_ARRIVALS) w]
  puts $out "clock\tpin\tearly_ps\tlate_ps"
  set rows 0
  foreach clock {clk_core clk_ring} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        set early -
        set late -
      }
      puts $out [join [list $clock [get_full_name $pin] $early $late] \t]
      incr rows
    }
  }
  close $out
  puts "arrival rows: $rows"
  puts "edge-triggered registers: [llength [all_registers -edge_triggered -clock_pins]]"
}

puts "flat timing finished"
