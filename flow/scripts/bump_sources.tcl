# supply feed points for sign-off: each rail's bumps on a 40 um pitch, one every other M9 strap of the rail,
# the rails staggered by half a pitch, with points along the strap under each 16 um pad
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bump_pitch 40.0
set pad_width 16.0
set point_step 2.0

proc m9_straps {net_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  return [lsort -integer -index 0 -unique $straps]
}

set out [open $::env(BUMP_SOURCES) w]
puts $out "\[power\]"
foreach {net row_offset} {VDD 0.5 VSS 0.0} {
  set straps [m9_straps $net]
  set points {}
  set column 0
  foreach strap $straps {
    lassign $strap x bottom top
    if {$column % 2 == 0} {
      set y_low [expr {$bottom / double($dbu)}]
      set y_high [expr {$top / double($dbu)}]
      for {set centre [expr {$y_low + $row_offset * $bump_pitch + $pad_width / 2}]} {$centre + $pad_width / 2 <= $y_high} {set centre [expr {$centre + $bump_pitch}]} {
        for {set y [expr {$centre - $pad_width / 2}]} {$y <= $centre + $pad_width / 2 + 1e-6} {set y [expr {$y + $point_step}]} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] $y]
        }
      }
    }
    incr column
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
  utl::info FLW 905 "bump_sources: $net [llength $points] points on [expr {([llength $straps] + 1) / 2}] of [llength $straps] M9 straps"
}
close $out
