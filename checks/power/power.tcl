source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow kit.tcl]

set level $::env(POWER_LEVEL)
set out_file $::env(POWER_OUT)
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

# PARASITICS FROM PLACEMENT
read_kit_rc
estimate_parasitics -placement

# ACTIVITY AND POWER
# Each tile copy is annotated from its own scope in turn. Every read sets the same pins,
# so each one replaces the activity of the copy before it.
proc power_row {text name} {
  foreach line [split $text "\n"] {
    if {[lindex $line 0] eq $name && [llength $line] >= 5} {
      return [lrange $line 1 4]
    }
  }
  error "no $name row in the power report"
}

set out [open $out_file w]
puts $out "level,point,scope,internal_w,switching_w,leakage_w,total_w,macro_w,annotated_pins,unannotated_pins"
foreach point $::env(POWER_POINTS) {
  set vcd [file join $::env(POWER_VCD_DIR) $point window.vcd]
  foreach scope $::env(POWER_SCOPES) {
    set started [clock milliseconds]
    sta::redirect_string_begin
    read_vcd -scope $scope $vcd
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Annotated (\d+) pin activities} $annotation -> annotated]} {
      error "read_vcd of $scope in $vcd annotated nothing"
    }
    regexp {unannotated\s+(\d+)} $annotation -> unannotated
    set read_ms [expr {[clock milliseconds] - $started}]

    sta::redirect_string_begin
    report_power -digits 6
    set report [sta::redirect_string_end]
    set total [power_row $report Total]
    set macro [lindex [power_row $report Macro] 3]
    puts "$level $point $scope: total [lindex $total 3] W, macro $macro W, $annotated pins annotated, $unannotated not, read $read_ms ms, all [expr {[clock milliseconds] - $started}] ms"
    puts $out [join [concat $level $point $scope $total $macro $annotated $unannotated] ,]
    flush $out
  }
}
close $out
