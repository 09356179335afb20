# The hold merge of the eco stage's mend round (flow/scripts/eco_mend.tcl), on the placed database with
# its placement estimate: three buffers named as the repairs name hold buffers go in a chain, behind a
# feed buffer, between a register's output and the scan input of the next register on its chain. With a
# margin just below the load's hold slack the merge must leave fewer cells that keep the margin, the last
# buffer of the chain becoming the delay cell on the load's own net, and with a margin that no cell
# reaches, or a setup floor that no path reaches, it must put the chain back as it was. MEND_CASE, a broken copy of
# the merge, is sourced after the script and must make the check fail. Run through the flow's `run`
# target (make test-eco-mend).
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
set chain {}
set net $feed_net
for {set i 0} {$i < 3} {incr i} {
  set buffer [odb::dbInst_create $block $master hold_case_$i]
  set out [odb::dbNet_create $block hold_case_net_$i]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation $x0 $y0
  $buffer setPlacementStatus PLACED
  lappend chain $buffer
  set net $out
}
$load disconnect
$load connect $net
estimate_parasitics -placement
set with [get_property [mend_pin $load] slack_min]

# the chain as it was: three hold-named buffers, the load behind the last
proc case_chain {} {
  global block load
  set net [[[$block findInst case_feed] findITerm Y] getNet]
  for {set i 0} {$i < 3} {incr i} {
    set buffer [$block findInst hold_case_$i]
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne "BUFx2_ASAP7_75t_R"} { return 0 }
    if {[[$buffer findITerm A] getNet] ne $net} { return 0 }
    set net [[$buffer findITerm Y] getNet]
  }
  return [expr {[$load getNet] eq $net}]
}

# a margin that no delay cell reaches: the chain as it was
lassign [mend_merge_hold [expr {$with + 100.0}] 250.0 250.0 -1e9 -1e9 1000.0] merged kept
if {![case_chain]} { fail [format "with a margin of %.1f ps the buffers are not put back" [expr {$with + 100.0}]] }
# a setup floor that no path reaches, with a margin that the merge keeps: tried, and all put back
lassign [mend_merge_hold [expr {$with - 1.0}] 250.0 250.0 -1e9 1e9 1000.0] merged kept
if {![case_chain]} { fail [format "with a setup floor of %.1f ps the buffers are not put back" 1e9] }

# a margin just below the chain's: fewer cells, and the margin kept
estimate_parasitics -placement
set margin [expr {$with - 1.0}]
lassign [mend_merge_hold $margin 250.0 250.0 -1e9 -1e9 1000.0] merged kept
set cells {}
for {set i 0} {$i < 3} {incr i} {
  set buffer [$block findInst hold_case_$i]
  if {$buffer ne "NULL"} { lappend cells [[$buffer getMaster] getName] }
}
if {$merged < 1 || [llength $cells] >= 3} { fail [format "with a margin of %.1f ps the chain is not merged" $margin] }
# the last buffer becomes the delay cell, on the load's own net
set last [$block findInst hold_case_2]
if {$last eq "NULL" || ![string match HB* [[$last getMaster] getName]] || [[$load getNet] getName] ne "hold_case_net_2"} {
  fail "the delay cell is not the last buffer of the chain, on the load's own net"
}
estimate_parasitics -placement
set after [get_property [mend_pin $load] slack_min]
puts [format "eco_mend_merge: hold slack %.1f ps at the load behind three buffers, %.1f ps behind %s" $with $after [join $cells {, }]]
if {$after < $margin} { fail [format "the merged chain leaves %.1f ps against a margin of %.1f ps" $after $margin] }

puts "PASS eco_mend_merge"
exit 0
