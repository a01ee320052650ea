proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins on the west and east edges are on M4 and those on the north and south
# edges on M5, each on the nearest track to the position given in database
# units along its edge.
proc place_edge_pin {pin side position} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set vertical [expr {$side in {north south}}]
  set layer [expr {$vertical ? "M5" : "M4"}]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set position [expr {$first + round(double($position - $first) / $pitch) * $pitch}]
  switch $side {
    west  { set xy [list [$die xMin] $position] }
    east  { set xy [list [$die xMax] $position] }
    south { set xy [list $position [$die yMin]] }
    north { set xy [list $position [$die yMax]] }
  }
  place_pin -pin_name $pin -layer $layer -force_to_die_boundary \
    -location [list [expr {double([lindex $xy 0]) / $dbu}] [expr {double([lindex $xy 1]) / $dbu}]]
}

# A row of pins from start at a step, in database units; an empty name
# leaves its place free.
proc place_edge_pins {side pins start step} {
  set position $start
  foreach pin $pins {
    if {$pin ne ""} {
      place_edge_pin $pin $side $position
    }
    incr position $step
  }
}
