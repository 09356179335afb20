# A broken copy of the eco stage's pin wire estimate (flow/scripts/eco_mend.tcl), which sets on the clock
# repeater's input the slow sinks' old mean wire delay, read on the net before the repeater, in place of
# the new pin's: make test-eco-mend must fail on it
set body [info body mend_wire_pin]
set good {set elmore [expr {$r * ($c / 2.0 + $input)}]}
set broken [string map [list $good {set elmore [expr {$::mend_case_old * 1e-12}]}] $body]
if {$broken eq $body} { error "mend_repeat_bad: the repeater's wire delay was not found" }
proc mend_wire_pin {driver pin {at {}}} $broken
set prefix {
  set driver [$net getFirstOutput]
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sum [expr {$sum + [get_property [mend_pin $iterm] arrival_max_rise] - [get_property [mend_pin $driver] arrival_max_rise]}]
    incr count
  }
  set ::mend_case_old [expr {$count ? $sum / $count : 0.0}]
}
proc mend_repeat_clock_net {net limit buffer_limit index} "$prefix\n[info body mend_repeat_clock_net]"
