# detailed routing keeps a database after each pass of the router (drt_iterN.odb in the results' drt_passes
# folder), so that a run cut short can go on from its last pass with route_resume.tcl rather than from
# global routing: on this block one pass takes about two hours (run route-8)
set passes [file join $::env(RESULTS_DIR) drt_passes]
file delete -force $passes
file mkdir $passes
cd $passes
set_debug_level DRT snapshot 1
