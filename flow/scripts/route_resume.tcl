# resume detailed routing from a database with wires (a pass that the flow kept in drt_passes, or one
# written when a budget ran out), pass by pass with drt_steps.tcl; once no marker is left, antennas are
# repaired as in the flow (drt_post.tcl). The database is written in either case.
#   ROUTE_RESUME_ODB     database read
#   ROUTE_RESUME_OUT     ROUTE_RESUME_OUT.odb and ROUTE_RESUME_OUT.drc.rpt written
#   ROUTE_RESUME_BUDGET  minutes after which no further pass starts (0: none)
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] drt_steps.tcl]
log_cmd read_db $::env(ROUTE_RESUME_ODB)
set left [drt_steps $::env(ROUTE_RESUME_OUT).drc.rpt $::env(ROUTE_RESUME_BUDGET)]
utl::info FLW 922 "route_resume: $left markers left"
if {$left == 0} {
  source [file join [file dirname [info script]] drt_post.tcl]
}
orfs_write_db $::env(ROUTE_RESUME_OUT).odb
