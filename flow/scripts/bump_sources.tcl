# supply feed points for sign-off: points every 2 um on each M9 strap of the rail under one of its pads
source [file join [file dirname [info script]] bump_pads.tcl]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set point_step 2.0

set out [open $::env(BUMP_SOURCES) w]
puts $out "\[power\]"
foreach net {VSS VDD} {
  set straps [m9_straps $net]
  set points {}
  set pads 0
  foreach pad [bump_pads $net] {
    lassign $pad x_centre y_centre
    set before [llength $points]
    foreach strap $straps {
      lassign $strap x bottom top
      set x [expr {$x / double($dbu)}]
      if {abs($x - $x_centre) > $::pad_width / 2} continue
      for {set y [expr {$y_centre - $::pad_width / 2}]} {$y <= $y_centre + $::pad_width / 2 + 1e-6} {set y [expr {$y + $point_step}]} {
        if {$y * $dbu < $bottom || $y * $dbu > $top} continue
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
    if {[llength $points] == $before} { error "bump_sources: no $net strap under the pad at $x_centre $y_centre" }
    incr pads
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
  utl::info FLW 905 "bump_sources: $net $pads pads, [llength $points] points on [llength $straps] M9 straps"
}
close $out
