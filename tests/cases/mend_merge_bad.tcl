# A broken copy of the eco stage's hold merge (flow/scripts/eco_mend.tcl), which keeps every merge
# whatever its loads' slack: make test-eco-mend must fail on it
set body [info body mend_try_merge]
set broken [string map [list {if {$hold >= $margin && $setup >= $setup_floor && $worst_slew <= $slew && $own_edge <= $edge}} {if {1}}] $body]
if {$broken eq $body} { error "mend_merge_bad: the merge's check was not found" }
proc mend_try_merge {cell run masters loads buffer margin slew edge setup_floor} $broken
