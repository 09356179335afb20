# antennas after detailed routing. Each round repairs them and routes again pass by pass (drt_steps.tcl):
# the router's own call on a routed database would first spend three whole passes that fix nothing
# (run route-8). The flow's own repair loop is skipped for that reason (SKIP_ANTENNA_REPAIR_POST_DRT).
# The kit's LEF files carry no antenna rules, so check_antennas finds nothing here and no round runs.
source [file join [file dirname [info script]] drt_steps.tcl]
set_debug_level DRT snapshot 0
set round 0
set violations [check_antennas]

# a round restarts the router, which takes about 90 minutes on this block before it routes (run
# route-9), so the layout without markers is kept first
if {$violations} { write_db [file join $::env(RESULTS_DIR) 5_2_route_before_antennas.odb] }

while {$violations && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  repair_antennas
  set left [drt_steps [file join $::env(REPORTS_DIR) 5_route_drc_antenna$round.rpt] 0]
  utl::info FLW 923 "drt_post: antenna round $round left $left markers"
  incr round
  set violations [check_antennas]
}
