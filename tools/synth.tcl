set level [lindex $argv 0]
if {$level ni {ord_tile paonia_ord}} {
    error "usage: gatesyn tools/synth.tcl ord_tile|paonia_ord"
}
foreach name {SLOW_LIB_FILES SYNTH_THREADS WINDOW_SLOTS} {
    if {![info exists env($name)]} {
        error "$name is not set: run synthesis through make"
    }
}
set started [clock milliseconds]
set out build/$level/synth
file mkdir $out

# LIBRARIES
read_liberty $env(SLOW_LIB_FILES)

# Every flop needs a scan twin for the swap after the floorplan. DFFHQx4 and DFFLQx4 have a Q output that no scan
# flop offers, and DFFASRHQNx1 has no twin. The scan flops come with the swap, and the weak x1p and xp cells stay
# out as in the platform.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# SOURCES
# One module a file, named after the module, so the sources are found by name below rtl/. Both levels take
# the same WINDOW_SLOTS, so the hardened tile has the window that the top passes to it.
set blackboxes {}
if {$level eq "paonia_ord"} {
    set blackboxes {-blackbox ord_tile}
}
read_rtl -top $level -parameter WINDOW_SLOTS=$env(WINDOW_SLOTS) -library_dir rtl -ignore_assertions {*}$blackboxes \
    rtl/$level.v

# SETTINGS
set_thread_count $env(SYNTH_THREADS)
set_reset_inputs {rst_core_n rst_ring_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# An always-enabled clock gate would otherwise be removed as a plain wire. ord_clock_gate names its cell u_icg.
set gates [get_cells *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# BUILD
file delete -force $out/stages
synthesize -effort high -stages $out/stages
write_netlist $out/$level.v
report_results > $out/$level.results.rpt
report_estimate > $out/$level.estimate.rpt
report_cell_usage -flat > $out/$level.usage.rpt

# The top keeps the tiles as hardened blocks.
if {$level eq "paonia_ord"} {
    set tiles [lsort [lmap cell [get_cells u_tile*] { get_full_name $cell }]]
    if {$tiles ne {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}} {
        error "the netlist holds the tiles {$tiles}, not u_tile0 to u_tile7"
    }
    foreach cell [get_cells u_tile*] {
        if {[get_property $cell ref_name] ne "ord_tile"} {
            error "[get_full_name $cell] is not an instance of ord_tile"
        }
    }
}

# CELL COUNTS
set counts {cells 0 flops 0 clock_gates 0 tiles 0 R 0 L 0 SL 0 SRAM 0}
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master eq "ord_tile"} {
        dict incr counts tiles
        continue
    }
    dict incr counts cells
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr counts flops
    }
    if {[regexp {^ICG} $master]} {
        dict incr counts clock_gates
    }
    if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> vt]} {
        dict incr counts $vt
    }
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

set report [open $out/$level.cells.rpt w]
puts $report [format "%-16s %s" level $level]
foreach key {cells flops clock_gates tiles} {
    puts $report [format "%-16s %d" $key [dict get $counts $key]]
}
puts $report [format "%-16s %.2f" area_um2 $area]
foreach {vt name} {R RVT L LVT SL SLVT SRAM SRAM} {
    set number [dict get $counts $vt]
    puts $report [format "%-16s %d (%.1f%%)" $name $number [expr {100.0 * $number / [dict get $counts cells]}]]
}
puts $report [format "%-16s %.1f" runtime_s $seconds]
close $report
puts "synthesis of $level took $seconds s"
