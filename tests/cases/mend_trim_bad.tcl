# A broken copy of the eco stage's hold trim (flow/scripts/eco_mend.tcl), which never puts a buffer back:
# make test-eco-mend must fail on it, on the margin that asks for the buffer
set body [info body mend_trim_hold]
set broken [string map [list {if {$worst >= $margin}} {if {1}}] $body]
if {$broken eq $body} { error "mend_trim_bad: the trim's check was not found" }
proc mend_trim_hold {margin} $broken
