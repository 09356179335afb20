# probe: a global-routed database cut down to a window of the core, routed globally again, so that detailed
# routing settings can be compared in minutes rather than hours. Cells whose centre lies outside the window,
# block pins outside it and nets left with fewer than two pins are removed; the macros, the rows and the
# supply grid stay whole. With PROBE_GRID set to a grid script, the grid is removed and built again from it.
#   PROBE_IN, PROBE_OUT   databases read and written
#   PROBE_X0, PROBE_X1    the window's left and right edges (um); PROBE_Y0, PROBE_Y1 optional (um)
#   PROBE_GRID            "keep" or a grid script such as flow/scripts/pdn.tcl
#   PROBE_THREADS         threads
#   PROBE_PAD_MASTERS     optional: master patterns given PROBE_PAD_SITES of padding each side, legalised again
#   PROBE_ADJUST          optional: global routing's layer adjustments (grt_pre.tcl's by default)
# The routing layers are those of grt_pre.tcl.
set_thread_count $::env(PROBE_THREADS)
read_db $::env(PROBE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc edge {name default} {
  expr {round(([info exists ::env($name)] ? $::env($name) : $default) * $::dbu)}
}
set x0 [edge PROBE_X0 0]
set x1 [edge PROBE_X1 0]
set y0 [edge PROBE_Y0 0]
set y1 [edge PROBE_Y1 100000]
proc inside {box} {
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {$cx >= $::x0 && $cx < $::x1 && $cy >= $::y0 && $cy < $::y1}
}

set kept 0
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [inside [$inst getBBox]]} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set terms 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isSpecial]} continue
  set in 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { if {[inside $box]} { set in 1 } }
  }
  if {!$in} {
    odb::dbBTerm_destroy $bterm
    incr terms
  }
}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    odb::dbNet_destroy $net
    incr nets
  }
}
puts "probe_window: $kept instances kept, $removed removed, $terms block pins and $nets nets removed,\
  [llength [$block getNets]] nets left"

if {$::env(PROBE_GRID) ne "keep"} {
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] { odb::dbSWire_destroy $swire }
  }
  source $::env(PROBE_GRID)
  pdngen
  puts "probe_window: grid built again from $::env(PROBE_GRID)"
}

# optional: padding in sites on each side of the cells of PROBE_PAD_MASTERS (patterns), then legalised again
if {[info exists ::env(PROBE_PAD_MASTERS)] && $::env(PROBE_PAD_MASTERS) ne ""} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $::env(PROBE_PAD_MASTERS) {
        if {[string match $pattern [$master getName]]} { lappend masters [$master getName] }
      }
    }
  }
  set_placement_padding -masters $masters -left $::env(PROBE_PAD_SITES) -right $::env(PROBE_PAD_SITES)
  detailed_placement
  check_placement
  puts "probe_window: $::env(PROBE_PAD_SITES) sites of padding each side of [llength $masters] masters"
}

# optional: global routing's adjustments, as "M2-M3 0.25 M4-M7 0.15" (grt_pre.tcl's by default)
set adjustments [expr {[info exists ::env(PROBE_ADJUST)] && $::env(PROBE_ADJUST) ne "" ?
  $::env(PROBE_ADJUST) : "M2-M3 0.25 M4-M7 0.15"}]
foreach {layers adjustment} $adjustments { set_global_routing_layer_adjustment $layers $adjustment }
puts "probe_window: layer adjustments $adjustments"
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30 -verbose
write_db $::env(PROBE_OUT)
