# The clock repeater of the eco stage's mend round (flow/scripts/eco_mend.tcl), on the placed database
# with its placement estimate: a BUFx24 on a clock net drives 32 of its registers 80 to 140 um away, as a wide leaf
# does, and the round puts them behind a repeater. Until the final extraction the repeater's input and
# output nets have no wire, and the round sets their wire delays on the timer's arcs; the delays that it
# sets must agree with the placement estimate, from the driver to the repeater and from the repeater to its
# registers, within 2 ps or a third of it.
# MEND_CASE, a broken copy of the repeater, is sourced after the script and must make the check fail. Run
# through the flow's `run` target (make test-eco-mend).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(KOCHAB_SDC)
# the round runs on the built tree, whose clocks are propagated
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
  puts "FAIL eco_mend_repeat: $message"
  exit 1
}

# the clock net with the most registers, its westmost register, and 32 of its registers 80 to 140 um away
set by_net {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  dict lappend by_net $net $inst
}
set clock_net ""
set most 0
dict for {net insts} $by_net {
  if {[llength $insts] > $most} { set most [llength $insts]; set clock_net $net }
}
if {$most < 100} { fail "no clock net with 100 registers on the placed database" }
set first ""
foreach inst [dict get $by_net $clock_net] {
  if {$first eq "" || [lindex [$inst getLocation] 0] < $x0} { set first $inst; lassign [$inst getLocation] x0 y0 }
}
set far {}
foreach inst [dict get $by_net $clock_net] {
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  if {$distance < 80 || $distance > 140} continue
  lappend far $inst
  if {[llength $far] == 32} break
}
if {[llength $far] < 32} { fail "only [llength $far] registers 80 to 140 um from [$first getName]" }

# the wide leaf: a BUFx24 beside the westmost register, its input on the clock's net
set leaf_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] case_leafbuf]
set leaf [odb::dbNet_create $block case_leaf]
$leaf setSigType CLOCK
[$leaf_buffer findITerm A] connect $clock_net
[$leaf_buffer findITerm Y] connect $leaf
foreach inst $far {
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect $leaf
}
$leaf_buffer setLocation $x0 $y0
$leaf_buffer setPlacementStatus PLACED
estimate_parasitics -placement
set driver [get_pins case_leafbuf/Y]
set old 0.0
foreach inst $far {
  set old [expr {$old + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - [get_property $driver arrival_max_rise]}]
}
set old [expr {$old / [llength $far]}]

if {![mend_repeat_clock_net $leaf 0.0 0.0 0]} { fail "the round put no repeater on the wide leaf" }
if {[[[[$block findInst [lindex [lmap i $far {$i getName}] 0]] findITerm CLK] getNet] getName] ne "mend_clknet_0"} {
  fail "the far registers are not behind the repeater"
}
# the mean delay from the repeater's output to its registers' clock pins, with the wire that the round sets
proc mend_case_behind {far} {
  set sum 0.0
  foreach inst $far {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - [get_property [get_pins mend_clkbuf_0/Y] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $far]}]
}
set set_delay [expr {[get_property [get_pins mend_clkbuf_0/A] arrival_max_rise] - [get_property $driver arrival_max_rise]}]
set set_behind [mend_case_behind $far]
set estimate_behind [mend_case_estimate mend_clkbuf_0/Y [lmap inst $far {set pin "[$inst getName]/CLK"}]]
sta::remove_delay_slew_annotations
set_load 0 [get_nets mend_clknet_0]
estimate_parasitics -placement
set estimate [expr {[get_property [get_pins mend_clkbuf_0/A] arrival_max_rise] - [get_property $driver arrival_max_rise]}]
puts [format "eco_mend_repeat: wire delay to the far registers %.1f ps before; to the repeater %.1f ps set, %.1f ps estimated; behind it %.1f ps set, %.1f ps estimated" \
  $old $set_delay $estimate $set_behind $estimate_behind]
if {$estimate < 5.0 || $old < 2.0 * $estimate} { fail [format "the case is too weak: %.1f ps to the registers against %.1f ps to the repeater" $old $estimate] }
if {abs($set_delay - $estimate) > max(2.0, $estimate / 3.0)} {
  fail [format "the repeater's input is set to %.1f ps of wire, the estimate is %.1f ps" $set_delay $estimate]
}
if {$estimate_behind < 5.0} { fail [format "the case is too weak behind the repeater: %.1f ps" $estimate_behind] }
if {abs($set_behind - $estimate_behind) > max(2.0, $estimate_behind / 3.0)} {
  fail [format "the registers behind the repeater read %.1f ps from its output, the estimate is %.1f ps" $set_behind $estimate_behind]
}

puts "PASS eco_mend_repeat"
exit 0
