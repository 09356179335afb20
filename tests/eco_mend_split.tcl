# The slew split of the eco stage's mend round (flow/scripts/eco_mend.tcl), on the placed database with its
# placement estimate: a BUFx16f beside a register drives one input each of 18 gates spread 5 to 120 um
# east of it, so that its wire and not its edge sets their slew. The round must put the slow sinks behind a
# driver of their own at their middle, the worst slew over the 18 sinks must fall to under two thirds, and
# the wire delay that the round sets behind the new driver must agree with the placement estimate within
# 2 ps or a third of it. MEND_CASE, a broken copy, is sourced after the script and must make the check
# fail. Run through the flow's `run` target (make test-eco-mend).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(KOCHAB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join $::env(MEND_SCRIPTS) eco_mend.tcl]
if {[info exists ::env(MEND_CASE)] && $::env(MEND_CASE) ne ""} { source $::env(MEND_CASE) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the placement estimate of the edited database, in a session of its own (tests/eco_mend_estimate.tcl)
proc mend_case_estimate {from to} {
  set case mend_case_[pid].odb
  orfs_write_db $::env(RESULTS_DIR)/$case
  set ::env(CASE_ODB) $case
  set ::env(CASE_FROM) $from
  set ::env(CASE_TO) $to
  set log [exec $::env(OPENROAD_EXE) -no_init -no_splash -exit [file join [file dirname [info script]] eco_mend_estimate.tcl] 2>@1]
  file delete $::env(RESULTS_DIR)/$case
  if {![regexp -line {^estimate (\S+)$} $log -> estimate]} { fail "the estimate's own session printed no estimate" }
  return $estimate
}

proc fail {message} {
  puts "FAIL eco_mend_split: $message"
  exit 1
}

# a register near the middle of the die, whose output feeds the new driver
set die [$block getDieArea]
set mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
set mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
set register ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm QN] getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
  if {$register eq "" || $distance < $nearest} { set register $inst; set nearest $distance }
}
if {$register eq ""} { fail "no register with a connected output" }
lassign [$register getLocation] x0 y0

# 18 gates 5 to 120 um east, within 20 um of its row, evenly over that range, and one input of each
set gates {}
foreach inst [$block getInsts] {
  if {![regexp {^(NAND|NOR|AND|OR|AO|OA|XOR|XNOR)[0-9]} [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm A]
  if {$pin eq "NULL"} { set pin [$inst findITerm A1] }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  if {$x < $x0 || abs($y - $y0) > 20 * $dbu || $distance < 5 || $distance > 120} continue
  lappend gates [list $pin $distance]
}
set gates [lsort -real -index 1 $gates]
if {[llength $gates] < 18} { fail "only [llength $gates] gates 5 to 120 um from [$register getName]" }
set sinks {}
for {set i 0} {$i < 18} {incr i} {
  lappend sinks [lindex $gates [expr {$i * ([llength $gates] - 1) / 17}] 0]
}

set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] case_driver]
set net [odb::dbNet_create $block case_net]
[$driver findITerm A] connect [[$register findITerm QN] getNet]
[$driver findITerm Y] connect $net
$driver setLocation $x0 $y0
$driver setPlacementStatus PLACED
foreach pin $sinks {
  $pin disconnect
  $pin connect $net
}
estimate_parasitics -placement
set worst [mend_sink_slew $net]
set edge [get_property [get_pins case_driver/Y] slew_max]
if {$worst <= 2.0 * $edge} { fail [format "the case is too weak: %.1f ps at the sinks from a %.1f ps edge" $worst $edge] }

mend_split_net $net [$driver findITerm Y] $worst $edge 0
set split [$block findInst mend_split_0]
if {$split eq "NULL"} { fail "the round made no split driver" }
set behind {}
set sum_x 0
set sum_y 0
foreach pin $sinks {
  if {[[$pin getNet] getName] ne "mend_split_net_0"} continue
  lappend behind $pin
  lassign [$pin getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
if {![llength $behind]} { fail "no sink is behind the split driver" }
lassign [$split getLocation] x y
if {abs($x - $sum_x / [llength $behind]) + abs($y - $sum_y / [llength $behind]) > 2 * $dbu} {
  fail "the split driver is not at the middle of its sinks"
}

proc mend_case_behind {behind} {
  set sum 0.0
  foreach pin $behind {
    set sum [expr {$sum + [get_property [mend_pin $pin] arrival_max_rise] - [get_property [get_pins mend_split_0/Y] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $behind]}]
}
set set_behind [mend_case_behind $behind]
set estimate_behind [mend_case_estimate mend_split_0/Y [lmap pin $behind {set pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]]
sta::remove_delay_slew_annotations
set_load 0 [get_nets mend_split_net_0]
estimate_parasitics -placement
set after 0.0
foreach pin $sinks {
  set slew [get_property [mend_pin $pin] slew_max]
  if {$slew > $after} { set after $slew }
}
puts [format "eco_mend_split: %d of 18 sinks split; worst slew %.1f ps before, %.1f ps after, from a %.1f ps edge; behind the split driver %.1f ps set, %.1f ps estimated" \
  [llength $behind] $worst $after $edge $set_behind $estimate_behind]
if {$after > 2.0 / 3.0 * $worst} { fail [format "the worst slew is %.1f ps after the split against %.1f ps before" $after $worst] }
if {$estimate_behind < 5.0} { fail [format "the case is too weak behind the split driver: %.1f ps" $estimate_behind] }
if {abs($set_behind - $estimate_behind) > max(2.0, $estimate_behind / 3.0)} {
  fail [format "the sinks behind the split driver read %.1f ps from it, the estimate is %.1f ps" $set_behind $estimate_behind]
}

puts "PASS eco_mend_split"
exit 0
