# resume detailed routing from a database with wires (one that the route stage wrote when its budget ran
# out or its stop file was found), pass by pass with drt_steps.tcl; once no marker is left, antennas are
# repaired as in the flow (drt_post.tcl). The database is written in either case.
#   ROUTE_RESUME_ODB     database read
#   ROUTE_RESUME_OUT     ROUTE_RESUME_OUT.odb and ROUTE_RESUME_OUT.drc.rpt written
#   ROUTE_RESUME_BUDGET  minutes after which no further pass starts (0: none)
#   ROUTE_RESUME_START   the schedule's pass to go on with: N + 1 after a run whose last pass was N
#   ROUTE_RESUME_UNROUTE optional: pins (instance/pin) that a restart found without an access point
#                        (DRT-1231); their nets lose their wires, so that the first pass routes them anew
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] drt_steps.tcl]
log_cmd read_db $::env(ROUTE_RESUME_ODB)
set block [ord::get_db_block]
set unroute [expr {[info exists ::env(ROUTE_RESUME_UNROUTE)] ? $::env(ROUTE_RESUME_UNROUTE) : ""}]
# names are split at spaces, not read as a Tcl list, which would drop the backslashes in names such as
# lane\[0\]
foreach pin [regexp -all -inline {\S+} $unroute] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 924 "route_resume: no pin $pin on a net" }
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  utl::info FLW 925 "route_resume: [[$iterm getNet] getName] of $pin loses its wires"
}
# Run pass by pass, the router keeps its wires to itself until drt_steps ends, and its snapshot option
# writes nothing (run route-9): the budget is what ends a run with its database written, and a run that
# is stopped keeps nothing.
set left [drt_steps $::env(ROUTE_RESUME_OUT).drc.rpt $::env(ROUTE_RESUME_BUDGET) $::env(ROUTE_RESUME_START)]
utl::info FLW 922 "route_resume: $left markers left"
if {$left == 0} {
  source [file join [file dirname [info script]] drt_post.tcl]
}
orfs_write_db $::env(ROUTE_RESUME_OUT).odb
