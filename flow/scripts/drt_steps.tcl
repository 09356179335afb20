# detailed routing pass by pass, for a database that already has wires (a pass saved by the flow, or an eco
# or antenna edit of a routed block).
#
# Run on such a database, the router's own schedule turns its first three passes, which reroute every net,
# into passes that route only nets without wires, yet set up every worker of the die: on this block each
# costs about as much as the first routing pass and removes no marker (run route-8). drt_steps goes on
# with the router's stock schedule (FlexDR strategy) from a given pass instead, after one pass that routes
# the nets without wires and finds the markers, which a database does not keep. That pass comes first even
# before the schedule's second pass, which reroutes every net: run first on a routed database, a pass of
# that kind stopped the router at once (an assertion in its table of boundary pins, which the first pass
# builds only on a database without wires; run route-8). It runs until no marker is left, the schedule
# ends, or a time budget is spent, and then writes the wires back to the database.
#
# The schedule is in the router's own units: route shape cost 8 and marker cost 32. Each entry is: size
# offset maze_end_iteration drc_cost marker_cost fixed_shape_cost marker_decay ripup_mode follow_guide,
# where ripup_mode is 0 for nets at markers, 1 for all nets, 2 for nets near markers and 3 for nets
# without wires.

# The stock schedule's workers are 7 gcells square. drt_worker_size (DRT_WORKER_SIZE, 7 when unset) sets
# that size, and the entries of size 7 take it with their offsets scaled to match; the entries of size 5 and
# 3 stay as they are.
proc drt_worker_size {} {
  if {[info exists ::env(DRT_WORKER_SIZE)] && $::env(DRT_WORKER_SIZE) ne ""} { return $::env(DRT_WORKER_SIZE) }
  return 7
}

proc drt_schedule {} {
  set s 8
  set m 32
  set size [drt_worker_size]
  set rows {
    {7  0  3  1 0  1 0.950 1 1} {7 -2  3  1 0.25 1 0.950 1 1} {7 -5  3  1 0.25 1 0.950 1 1}
    {7  0  8  1 1  2 0.950 0} {7 -1  8  1 1  2 0.950 0} {7 -2  8  1 1  2 0.950 0} {7 -3  8  1 1  2 0.950 0}
    {7 -4  8  1 1  2 0.950 0} {7 -5  8  1 1  2 0.950 0} {7 -6  8  1 1  2 0.950 0}
    {7  0  8  2 1  3 0.950 0} {7 -1  8  2 1  3 0.950 0} {7 -2  8  2 1  3 0.950 0} {7 -3  8  2 1  3 0.950 0}
    {7 -4  8  2 1  3 0.950 0} {7 -5  8  2 1  4 0.950 0} {7 -6  8  2 1  4 0.950 0}
    {7 -3  8  1 1  4 0.950 1}
    {7  0  8  4 1  4 0.950 0} {7 -1  8  4 1  4 0.950 0} {7 -2  8  4 1 10 0.950 0} {7 -3  8  4 1 10 0.950 0}
    {7 -4  8  4 1 10 0.950 0} {7 -5  8  1 1 10 0.950 2} {7 -6  8  4 1 10 0.950 0}
    {5 -2  8  1 1 10 0.950 1}
    {7  0  8  8 2 10 0.950 0} {7 -1  8  8 2 10 0.950 0} {7 -2  8  8 2 10 0.950 0} {7 -3  8  8 2 10 0.950 0}
    {7 -4  8  1 1 50 0.950 2} {7 -5  8  8 2 50 0.950 0} {7 -6  8  8 2 50 0.950 0}
    {3 -1  8  1 1 50 0.950 1}
    {7  0  8 16 4 50 0.950 0} {7 -1  8 16 4 50 0.950 0} {7 -2  8 16 4 50 0.950 0} {7 -3  8  1 1 50 0.950 2}
    {7 -4  8 16 4 50 0.950 0} {7 -5  8 16 4 50 0.950 0} {7 -6  8 16 4 100 0.990 0}
    {3 -2  8  1 1 100 0.990 1}
    {7  0 16 16 4 100 0.990 0} {7 -1 16 16 4 100 0.990 0} {7 -2 16  1 1 100 0.990 2} {7 -3 16 16 4 100 0.990 0}
    {7 -4 16 16 4 100 0.990 0} {7 -5 16 16 4 100 0.990 0} {7 -6 16 16 4 100 0.990 0}
    {3  0  8  1 1 100 0.990 1}
    {7  0 32 32 8 100 0.999 0} {7 -1 32  1 1 100 0.999 2} {7 -2 32 32 8 100 0.999 0} {7 -3 32 32 8 100 0.999 0}
    {7 -4 32 32 8 100 0.999 0} {7 -5 32 32 8 100 0.999 0} {7 -6 32 32 8 100 0.999 0}
    {3 -1  8  1 1 100 0.999 1}
    {7  0 64  1 1 100 0.999 2} {7 -1 64 64 16 100 0.999 0} {7 -2 64 64 16 100 0.999 0} {7 -3 64 64 16 100 0.999 0}
    {7 -4 64 64 16 100 0.999 0} {7 -5 64 64 16 100 0.999 0} {7 -6 64 64 16 100 0.999 0}
  }
  set steps {}
  foreach row $rows {
    lassign $row rsize offset maze drc marker fixed decay mode guide
    if {$guide eq ""} { set guide 0 }
    if {$rsize == 7} {
      set rsize $size
      set offset [expr {int(round($offset * $size / 7.0))}]
    }
    lappend steps [list $rsize $offset $maze [expr {int($drc * $s)}] [expr {int($marker * $m)}] [expr {int($fixed * $s)}] \
      $decay $mode $guide]
  }
  return $steps
}

# Nets that a restarted router stops on (DRT-1231, a pin without access point). The router cuts each wire
# at the edges of its workers, which lie on gcell lines, and the database keeps the cut. A worker's box
# includes its edges, so a restarted worker takes the cut point as one of its own wire ends; where that
# point lies on a pin of the same net, the worker counts the pin as its own, finds none of the pin's access
# points inside its box, since they lie beyond the edge, and the router stops. Seen on a cut of route-8's
# first-pass database: the restart stopped at such a pin, and with the wires of the nets found here
# removed it ran on (run route-9). Returns the nets with a wire point on a gcell line inside one of their
# own pin shapes.
proc drt_boundary_pin_nets {block} {
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] { set on_x($x) 1 }
  foreach y [$grid getGridY] { set on_y($y) 1 }
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set points {}
    $decoder begin $wire
    while 1 {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} break
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {[info exists on_x($x)] || [info exists on_y($y)]} { lappend points $x $y }
      }
    }
    if {$points eq ""} continue
    set hit 0
    foreach iterm [$net getITerms] {
      foreach shape [$iterm getGeometries] {
        set box [lindex $shape 1]
        foreach {x y} $points {
          if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set hit 1
            break
          }
        }
        if {$hit} break
      }
      if {$hit} break
    }
    if {$hit} { lappend found $net }
  }
  return $found
}

# route a database with wires pass by pass from pass start of the stock schedule (1 to 64); drc_report
# names the marker file; budget_minutes of 0 means no budget, and a file drc_report.stop ends the run after
# the pass under way. The nets of drt_boundary_pin_nets lose
# their wires first, and the first pass routes them again. Returns the markers left.
proc drt_steps {drc_report budget_minutes {start 3}} {
  set started [clock seconds]
  set stripped [drt_boundary_pin_nets [ord::get_db_block]]
  foreach net $stripped { odb::dbWire_destroy [$net getWire] }
  utl::info FLW 926 "drt_steps: [llength $stripped] nets with a wire cut on one of their own pins lose their\
    wires"
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  # the first pass routes the nets without wires and finds the markers
  set steps [list [list restart [list [drt_worker_size] 0 3 8 8 8 0.950 3 1]]]
  set schedule [drt_schedule]
  for {set i $start} {$i < [llength $schedule]} {incr i} { lappend steps [list $i [lindex $schedule $i]] }
  return [drt_run_steps $steps $drc_report $budget_minutes $started]
}

# route a database without wires (from global routing) pass by pass with the schedule from its first pass,
# which routes every net; budget and stop file as for drt_steps. The schedule's third pass, which reroutes
# every net once more, is left out: on a 40 um slice of the block it took 568 s to go from 628 markers to
# 607, and the next pass, which reroutes the nets at markers, went from 607 to 7 in 266 s (run route-12's
# probes). Returns the markers left.
proc drt_route {drc_report budget_minutes} {
  set started [clock seconds]
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  set steps {}
  set i 0
  foreach step [drt_schedule] {
    if {$i != 2} { lappend steps [list $i $step] }
    incr i
  }
  return [drt_run_steps $steps $drc_report $budget_minutes $started]
}

# the passes of a router started with -single_step_dr, each given with its index in the schedule (or
# "restart"), then the wires written back to the database; a run that stopped after pass N goes on with
# drt_steps from pass N + 1
proc drt_run_steps {steps drc_report budget_minutes started} {
  utl::info FLW 928 "drt_steps: [llength $steps] passes at most, workers of [drt_worker_size] gcells"
  foreach entry $steps {
    lassign $entry pass step
    set pass_start [clock seconds]
    drt::step_dr {*}$step
    set left [detailed_route_num_drvs]
    utl::info FLW 920 [format "drt_steps: pass %s (%s) left %d markers after %d s, %.1f GB peak" $pass \
      $step $left [expr {[clock seconds] - $pass_start}] [expr {[drt_steps_peak_kb] / 1048576.0}]]
    if {$left == 0} break
    if {$budget_minutes > 0 && [clock seconds] - $started > $budget_minutes * 60} {
      utl::warn FLW 921 "drt_steps: budget of $budget_minutes minutes spent with $left markers left"
      break
    }
    # a run cannot be stopped without losing its wires, so a file beside the marker report ends it after
    # the pass under way, with the database written as at the budget's end
    if {[file exists $drc_report.stop]} {
      utl::warn FLW 927 "drt_steps: $drc_report.stop found, ending with $left markers left"
      break
    }
  }
  drt::step_end
  return [detailed_route_num_drvs]
}

# the process's peak resident memory
proc drt_steps_peak_kb {} {
  set handle [open /proc/self/status]
  set text [read $handle]
  close $handle
  if {[regexp {VmHWM:\s+(\d+)} $text -> kb]} { return $kb }
  return 0
}
