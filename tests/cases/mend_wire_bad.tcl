# A broken copy of the eco stage's mend round (flow/scripts/eco_mend.tcl) that gives a new net no wire
# estimate, as run mend-4's round did behind its clock repeaters: make test-eco-mend must fail on it
proc mend_wire_net {net} { return 0.0 }
