# The hold merge of the eco stage's mend round (flow/scripts/eco_mend.tcl), on the placed database with
# its placement estimate: two buffers named as the repairs name hold buffers go in a chain between a
# register's output and the scan input of the next register on its chain. With a margin just below the
# load's hold slack the merge must leave one delay cell that keeps the margin, and with a margin that no
# cell reaches it must put both buffers back. MEND_CASE, a broken copy of the merge, is sourced after the
# script and must make the check fail. Run through the flow's `run` target (make test-eco-mend).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(KOCHAB_SDC)
estimate_parasitics -placement
source [file join $::env(MEND_SCRIPTS) eco_mend.tcl]
if {[info exists ::env(MEND_CASE)] && $::env(MEND_CASE) ne ""} { source $::env(MEND_CASE) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "FAIL eco_mend_merge: $message"
  exit 1
}

# a register's scan input fed straight from another register's output
set load ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan [$inst findITerm SI]
  set net [$scan getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
  set load $scan
  break
}
if {$load eq ""} { fail "no scan input fed straight from a register" }
set source_net [$load getNet]
lassign [$load getAvgXY] found x0 y0

# a feed buffer of its own, so that the pair's input net has no other sink
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set feed [odb::dbInst_create $block $master case_feed]
set feed_net [odb::dbNet_create $block case_feed_net]
[$feed findITerm A] connect $source_net
[$feed findITerm Y] connect $feed_net
$feed setLocation $x0 $y0
$feed setPlacementStatus PLACED
set first [odb::dbInst_create $block $master hold_case_0]
set second [odb::dbInst_create $block $master hold_case_1]
set middle [odb::dbNet_create $block hold_case_net_0]
set last [odb::dbNet_create $block hold_case_net_1]
[$first findITerm A] connect $feed_net
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $last
$load disconnect
$load connect $last
$first setLocation $x0 $y0
$second setLocation $x0 $y0
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
estimate_parasitics -placement
set with [get_property [mend_pin $load] slack_min]

# a margin that no delay cell reaches: both back
lassign [mend_merge_hold [expr {$with + 100.0}] 250.0] merged kept
set back [$block findInst hold_case_1]
if {$back eq "NULL" || [[$load getNet] getName] ne "hold_case_net_1" || [[$block findInst hold_case_0] getMaster] ne $master} {
  fail [format "with a margin of %.1f ps the buffers are not put back" [expr {$with + 100.0}]]
}
if {[[[$back findITerm A] getNet] getName] ne "hold_case_net_0"} { fail "hold_case_1 is back but not behind hold_case_0" }

# a margin just below the pair's: one delay cell
estimate_parasitics -placement
set margin [expr {$with - 1.0}]
lassign [mend_merge_hold $margin 250.0] merged kept
if {$merged != 1 || [$block findInst hold_case_1] ne "NULL"} { fail [format "with a margin of %.1f ps the pair is not merged" $margin] }
set cell [[[$block findInst hold_case_0] getMaster] getName]
if {[[$load getNet] getName] ne "hold_case_net_0"} { fail "the load is not on the merged cell" }
estimate_parasitics -placement
set after [get_property [mend_pin $load] slack_min]
puts [format "eco_mend_merge: hold slack %.1f ps at the load behind the pair, %.1f ps behind %s" $with $after $cell]
if {$after < $margin} { fail [format "the merged cell leaves %.1f ps against a margin of %.1f ps" $after $margin] }

puts "PASS eco_mend_merge"
exit 0
