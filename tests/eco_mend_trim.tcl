# The hold trim of the eco stage's mend round (flow/scripts/eco_mend.tcl), on the placed database with its
# placement estimate: a buffer named as the repairs name hold buffers goes between a register's output and
# the scan input of the next register on its chain, 40 um out of the way. The trim must take it out when its load keeps
# the margin without it and put it back when the margin asks for more hold slack than that; MEND_CASE, a
# broken copy of the trim, is sourced after the script and must make the check fail. Run through the
# flow's `run` target (make test-eco-mend).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(KOCHAB_SDC)
estimate_parasitics -placement
source [file join $::env(MEND_SCRIPTS) eco_mend.tcl]
if {[info exists ::env(MEND_CASE)] && $::env(MEND_CASE) ne ""} { source $::env(MEND_CASE) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "FAIL eco_mend_trim: $message"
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
set die [$block getDieArea]

proc place_case {} {
  global block load source_net dbu die
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master hold_case]
  set net [odb::dbNet_create $block hold_case_net]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  $load disconnect
  $load connect $net
  lassign [$load getAvgXY] found x y
  set x [expr {$x + 40 * $dbu < [$die xMax] - 5 * $dbu ? $x + 40 * $dbu : $x - 40 * $dbu}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}

proc case_state {} {
  global block load
  set buffer [$block findInst hold_case]
  if {$buffer eq "NULL"} {
    if {[[$load getNet] getName] eq "hold_case_net"} { fail "the load is left on the removed buffer's net" }
    return out
  }
  if {[$load getNet] ne [[$buffer findITerm Y] getNet]} { fail "hold_case is back but does not drive the load" }
  return in
}

proc load_slack {} {
  global load
  get_property [mend_pin $load] slack_min
}

place_case
set with [get_property [get_pins hold_case/Y] slack_min]
# any margin: out
lassign [mend_trim_hold -1000.0] removed kept
if {[case_state] ne "out" || $removed < 1} { fail "with no margin the buffer stays ($removed out, $kept kept)" }
set without [load_slack]
puts [format "eco_mend_trim: hold slack %.1f ps at the buffer's output, %.1f ps at its load without it" $with $without]
if {$with - $without < 10.0} { fail [format "the case is too weak: the buffer gives %.1f ps" [expr {$with - $without}]] }

# a margin between the two: put back
place_case
set margin [expr {($with + $without) / 2.0}]
lassign [mend_trim_hold $margin] removed kept
if {[case_state] ne "in"} { fail [format "with a margin of %.1f ps the buffer is not put back" $margin] }

# a margin below what the load keeps: out
estimate_parasitics -placement
set margin [expr {$without - 5.0}]
lassign [mend_trim_hold $margin] removed kept
if {[case_state] ne "out"} { fail [format "with a margin of %.1f ps the buffer stays" $margin] }

puts "PASS eco_mend_trim"
exit 0
