# detailed routing with the router's stock schedule on workers of DRT_WORKER_SIZE gcells (drt_steps.tcl),
# in place of the flow's own call, which has workers of 7 gcells and no way to change them. On a 40 um
# slice of the block (run route-12's probes), the first pass with workers of 14 gcells left 3,071 markers in
# 12 min of routing at a 6.4 GB peak on 4 threads, against 4,125 in 15 min and 9.8 GB with 7.
#
# The passes run in this hook, and the flow's detail_route.tcl then only writes 5_2_route.odb, as it does
# when SKIP_DETAILED_ROUTE is set, which is set here for this process alone (the final report reads the
# variable too, and must not see it). Run pass by pass, the router's snapshot option writes nothing, so a
# run is ended with its wires kept by ROUTE_BUDGET (minutes after which no pass starts, 0 for none) or by a
# file 5_route_drc.rpt.stop in the reports folder, which ends it after the pass under way; make
# route-resume goes on from that database.
source [file join [file dirname [info script]] drt_steps.tcl]
set budget [expr {[info exists ::env(ROUTE_BUDGET)] && $::env(ROUTE_BUDGET) ne "" ? $::env(ROUTE_BUDGET) : 0}]
set left [drt_route [file join $::env(REPORTS_DIR) 5_route_drc.rpt] $budget]
utl::info FLW 929 "drt_pre: $left markers left"
if {$left == 0} {
  source [file join [file dirname [info script]] drt_post.tcl]
  check_antennas -report_file [file join $::env(REPORTS_DIR) drt_antennas.log]
  if {![design_is_routed]} { utl::error FLW 930 "drt_pre: the design has unrouted nets" }
} else {
  utl::warn FLW 931 "drt_pre: 5_2_route.odb is written with $left markers left"
}
set ::env(SKIP_DETAILED_ROUTE) 1
