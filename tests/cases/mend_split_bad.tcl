# A broken copy of the eco stage's slew split (flow/scripts/eco_mend.tcl), which puts the fast sinks, not
# the slow ones, behind the new driver: make test-eco-mend must fail on it
set body [info body mend_split_net]
set good {<= ($edge + $worst) / 2.0}
set broken [string map [list $good {> ($edge + $worst) / 2.0}] $body]
if {$broken eq $body} { error "mend_split_bad: the choice of the slow sinks was not found" }
proc mend_split_net {net driver worst edge index} $broken
