# the plan's bumps over the block: each rail's 16 um pads on a 40 um pitch, the rails staggered by 10 um
# across and 20 um along the straps
# the flow sources its hooks inside a procedure, so these are set in the global namespace
set ::bump_pitch 40.0
set ::pad_width 16.0
set ::bump_offsets {VSS {5.0 12.2} VDD {15.0 32.2}}

# centres of a rail's pads in um
proc bump_pads {net_name} {
  global bump_pitch pad_width bump_offsets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [dict get $bump_offsets $net_name] x_offset y_offset
  set pads {}
  for {set x [expr {[$core xMin] / double($dbu) + $x_offset}]} {$x + $pad_width / 2 <= [$core xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {[$core yMin] / double($dbu) + $y_offset}]} {$y + $pad_width / 2 <= [$core yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
      lappend pads [list $x $y]
    }
  }
  return $pads
}

# a rail's M9 straps as {x_centre bottom top} in database units
proc m9_straps {net_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getWireShapeType] ne "STRIPE"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 -unique $straps]
}
