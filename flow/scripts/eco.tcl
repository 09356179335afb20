# one repair round on the routed database, written as the fill stage of the ECO variant, whose final
# report and GDS the flow then makes. With ECO_MEND=1 it is the mend round on the eco round's final
# database (eco_mend.tcl): its edits take the place of the first round's clock repeaters, port buffers and
# design-rule and setup repairs, and the hold repair, rerouting and final extraction are the same
source $::env(SCRIPTS_DIR)/load.tcl
# the route stage's sdc is global routing's, copied
load_design $::env(ECO_SOURCE) 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(KOCHAB_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set mend [expr {[info exists ::env(ECO_MEND)] && $::env(ECO_MEND)}]
# the router's and global router's reports, in the base variant's report folder, by round
set ::eco_report [expr {$mend ? "6_mend" : "6_eco"}]

# timing from the routed wires. Extracted wires reach the timer only through a SPEF: with both corners
# loaded, extract_parasitics alone left every net without wire capacitance, so that route-10's database
# read -12.4 ps of setup slack here against sign-off's -674.1 ps; with its SPEF read back, -794.3 ps and
# sign-off's hold slack of -357.2 ps to the tenth (run eco-1).
#
# The extraction also rewrites the wires that it reads: on a 30 x 30 um window of route-12's database the
# same nets held 24,770 wire entries after it against 53,460 before, and the router's restart pass then
# left 14,164 markers and 45 nets with pins it had not reached, against 93 markers and none on the window
# as routed (run eco-4's probes). That is why the routing of eco-2 and eco-4 counted two to three million
# violations a third of the way through its first pass. The routed wires are therefore extracted in a
# session of their own, which reads the database from its file and keeps nothing but the SPEF, and the
# final extraction comes after the final database is written, as in the flow's final report.
proc eco_timing {} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout
}
proc eco_extract_apart {odb tag} {
  set spef $::env(ECO_RESULTS)/6_eco_$tag.spef
  set script $::env(ECO_RESULTS)/6_eco_extract_$tag.tcl
  set handle [open $script w]
  puts $handle "read_db {$odb}"
  puts $handle "extract_parasitics -ext_model_file {$::env(RCX_RULES)}"
  puts $handle "write_spef {$spef}"
  close $handle
  file delete $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  if {![file exists $spef]} { utl::error FLW 934 "eco: the extraction of $odb wrote no $spef" }
  # The repairs time the nets that they change on wire-load models (EST-0027), which give a new net
  # almost no wire: in run eco-4, design-rule repair put two BUFx2 on a 40 fF enable net of lane 2's
  # slot clock gates, which after routing drove it with 261 and 251 ps of slew, and setup fell from
  # -48.9 ps in the stage's own timing to -145.6 ps. A placement estimate made before the SPEF is read
  # is not the cure: on route-12's database repair_design then stopped with EST-0104 (inconsistent
  # parasitics state; a test beside run eco-4)
  read_spef $spef
  eco_timing
}
# ECO_REPAIRED=1: the source is the repaired database that an earlier run wrote before its routing
# (6_0_eco_repaired.odb), so the stage goes straight to the router
if {![info exists ::env(ECO_REPAIRED)] || !$::env(ECO_REPAIRED)} {
  eco_extract_apart $::env(RESULTS_DIR)/$::env(ECO_SOURCE) routed

  # each net's pins and their places, to find the nets that the repairs touch
  # The mend round swaps threshold voltages, whose cells share one layout, so there a cell is named by
  # its master without the threshold suffix, and such a swap leaves its nets and place alone
  proc eco_footprint {inst} {
    set name [[$inst getMaster] getName]
    if {$::mend} { regsub {_ASAP7_75t_(R|L|SL)$} $name {} name }
    return $name
  }
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[eco_footprint $inst]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lsort $pins
  }
  set before {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_pins $net]
  }
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [eco_footprint $inst] }

  # repairs, with every cell that they leave alone held in place
  remove_fillers
  global_route -start_incremental
  set dbu [$block getDbUnitsPerMicron]
  set repeaters {}
  set port_buffers 0

  if {$mend} {
    source [file join [file dirname [info script]] eco_mend.tcl]
    mend_round $::env(HOLD_SLACK_MARGIN)
  } else {
    # Clock nets that global routing took far around the macros. On route-10's database delaynet_41_clk,
    # from the root's delay buffer to the west half of the tree, ran 479 um for pins 59.6 um apart, and
    # its 291 ps of wire delay at SS put 7,730 registers, nearly all in lanes 0 and 1, about 400 ps
    # behind the rest, which the hold repair then read as 6,790 endpoints to pad (run eco-1). A two-pin
    # clock net whose wire exceeds four times its pins' half-perimeter plus 50 um gets a repeater, a copy
    # of its driver, at the middle of its pins' box; both halves are then routed anew. The resizer leaves
    # clock nets alone, so nothing else does it.
    proc eco_wire_length {net} {
      set decoder [odb::dbWireDecoder]
      $decoder begin [$net getWire]
      set length 0
      set previous {}
      while 1 {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
          set point [$decoder getPoint]
          if {$previous ne ""} {
            set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          }
          set previous $point
        } elseif {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
          set previous {}
        }
      }
      return $length
    }
    set detoured {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 2 || [$net getWire] eq "NULL"} continue
      set box [$net getTermBBox]
      set half_perimeter [expr {[$box dx] + [$box dy]}]
      set length [eco_wire_length $net]
      if {$length > 4 * $half_perimeter + 50 * $dbu} { lappend detoured [list $net $length $half_perimeter] }
    }
    foreach entry $detoured {
      lassign $entry net length half_perimeter
      set driver {}
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
      if {$driver eq ""} continue
      set box [$net getTermBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set name eco_clock_repeater_[llength $repeaters]
      set load {}
      foreach iterm [$net getITerms] { if {$iterm ne $driver} { set load $iterm } }
      insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      # the repeater by what it drives, since insert_buffer may name it otherwise (run eco-2 found no
      # instance of the name asked for)
      set repeater {}
      foreach iterm [[$load getNet] getITerms] { if {[$iterm isOutputSignal]} { set repeater [[$iterm getInst] getName] } }
      utl::info FLW 913 [format "eco: %s, %.1f um of wire for pins %.1f um apart, gets %s at (%.1f, %.1f)" \
        [$net getName] [expr {$length / double($dbu)}] [expr {$half_perimeter / double($dbu)}] $repeater $x $y]
      lappend repeaters $repeater
    }
    # the port budgets follow the tree, so the constraints are read again on the mended tree
    if {[llength $repeaters]} { source $::env(KOCHAB_SDC) }

    # Every output port is driven by a buffer (the flow's port buffers), bar the scan outputs, whose AND
    # with scan_mode (scan_out_gate.tcl) is added after the port buffers and drives its port directly; the
    # sign-off electrical check asks for a buffer between each port and the logic (run route-12: 16 scan
    # outputs without one; tie cells, which drive the constant outputs, it passes). Each other gate that
    # drives a port alone gets the port buffers' cell between it and the port, placed beside the gate;
    # legalisation below finds its site.
    set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      set net [$bterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} continue
      set driver [lindex [$net getITerms] 0]
      set gate [$driver getInst]
      if {[string match BUF* [[$gate getMaster] getName]] || [string match TIE* [[$gate getMaster] getName]]} continue
      set name eco_port_buffer_$port_buffers
      set buffered [odb::dbNet_create $block ${name}_net]
      set buffer [odb::dbInst_create $block $port_buffer_master $name]
      $bterm disconnect
      $bterm connect $buffered
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      utl::info FLW 932 "eco: [$bterm getName] gets port buffer $name after [$gate getName]"
      incr port_buffers
    }
    if {$port_buffers} { global_connect }

    repair_design -verbose
    # setup in rounds of ECO_SETUP_PASSES passes, until no endpoint misses, a round gains nothing, or
    # ECO_REPAIR_MINUTES are spent, so that the routing after it keeps its place in the run; then hold, which
    # leaves setup as it finds it
    set repair_started [clock seconds]
    set last_tns [sta::total_negative_slack_cmd max]
    while {[sta::worst_slack_cmd max] < 0} {
      repair_timing -setup -skip_last_gasp -max_passes $::env(ECO_SETUP_PASSES)
      set tns [sta::total_negative_slack_cmd max]
      utl::info FLW 912 [format "eco: setup round to %.1f ps worst, %.1f ns total, after %d s" \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {$tns * 1e9}] [expr {[clock seconds] - $repair_started}]]
      if {$tns <= $last_tns + 1e-12 || [clock seconds] - $repair_started > $::env(ECO_REPAIR_MINUTES) * 60} break
      set last_tns $tns
    }
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [eco_footprint $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }

  # the router keeps every wire it finds, so the touched nets lose theirs
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
  utl::info FLW 910 "eco: $touched nets rerouted"

  # Clock nets that detailed routing moved off the clock layers. Global routing keeps clock nets to M4
  # to M7 (grt_pre.tcl), but the router's marker passes do not follow the guides, and on route-12's
  # database leaf nets ran up to 76 um on M3, whose resistance is about twice M5's: 36 register clock
  # pins had over 60 ps of slew at TT, up to 89.7 ps, 34 of them on nets with 27 to 79 um of M2 and M3
  # wire beyond 5 um and 1 um a sink (probe of run route-12 with sign-off's TT parasitics). A clock net
  # with over 20 um of M2 and M3 wire beyond that allowance for its pins' access (539 of route-12's
  # 3,804 clock nets) loses its wires, and the first routing pass below, which follows the guides,
  # takes it back to the clock layers. The mend round leaves them as the eco round routed them, which is
  # what its timer read: in run mend-4 it rerouted 262 such nets that it had not changed, the tree's top
  # nets among them, and the port registers' skew moved by 0.6 ps
  proc eco_low_wire {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set length 0
    set previous {}
    while 1 {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} break
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        if {$previous ne "" && [[$decoder getLayer] getName] in {M2 M3}} {
          set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
      } elseif {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
        set previous {}
      }
    }
    return $length
  }
  set lowered 0
  set lowered_wire 0
  foreach net [$block getNets] {
    if {$mend || [$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set low [eco_low_wire $net]
    if {$low > (25 + [llength [$net getITerms]] - 1) * $dbu} {
      odb::dbWire_destroy [$net getWire]
      incr lowered
      set lowered_wire [expr {$lowered_wire + $low}]
    }
  }
  utl::info FLW 933 [format "eco: %d clock nets with %.1f um of M2 and M3 wire lose their wires" $lowered \
    [expr {$lowered_wire / double($dbu)}]]
  # Global routing of the changed nets, with its congestion rounds bounded and the overflow left to the
  # detailed router. Without -allow_congestion the incremental call keeps adding the nets that cross a
  # congested gcell and routing them all again: in run eco-1 it had not ended after 185 minutes on one
  # thread, where the whole layout's global routing takes 16 minutes
  set grt_started [clock seconds]
  global_route -end_incremental -allow_congestion -congestion_iterations $::env(ECO_GRT_ITERATIONS) \
    -congestion_report_file $::env(REPORTS_DIR)/${::eco_report}_congestion.rpt
  utl::info FLW 915 "eco: global routing of the changed nets took [expr {[clock seconds] - $grt_started}] s"
  # the repaired database, from which the stage can route again (ECO_REPAIRED=1) should the routing below
  # be stopped; written before anything else can fail
  orfs_write_db $::env(ECO_RESULTS)/6_0_eco_repaired.odb
  foreach name $repeaters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::warn FLW 916 "eco: clock repeater $name is no longer in the design"
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set guide 0
      foreach g [$net getGuides] { set guide [expr {$guide + max([[$g getBox] dx], [[$g getBox] dy])}] }
      set box [$net getTermBBox]
      utl::info FLW 914 [format "eco: %s, pins %.1f um apart, guides %.1f um" [$net getName] \
        [expr {([$box dx] + [$box dy]) / double($dbu)}] [expr {$guide / double($dbu)}]]
    }
  }
}
# pass by pass: the router's own call on a routed database spends three whole passes before it fixes
# anything (run route-8); the first pass here routes the nets that lost their wires
source [file join [file dirname [info script]] drt_steps.tcl]
set left [drt_steps $::env(REPORTS_DIR)/${::eco_report}_drc.rpt $::env(ECO_ROUTE_BUDGET) $::env(ECO_ROUTE_START)]
utl::info FLW 911 "eco: $left markers left"
if {$left == 0} {
  source [file join [file dirname [info script]] drt_post.tcl]
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc

# the final timing, from wires that nothing reads after this extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/6_eco_final.spef
read_spef $::env(ECO_RESULTS)/6_eco_final.spef
eco_timing
