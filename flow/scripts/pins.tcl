set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# port groups in edge order, each signal by ascending bit
set south_groups {
  {req_valid req_opcode req_addr req_host req_tag req_be req_data req_ready}
  {rsp_valid rsp_ready rsp_opcode rsp_status rsp_tag rsp_host rsp_data}
  {mrd_valid mrd_id mrd_poison mrd_data mrd_credit}
  {mreq_valid mreq_write mreq_addr mreq_id mreq_poison mreq_data mreq_credit}
}
set west_groups {
  {axil_awvalid axil_awready axil_awaddr axil_wvalid axil_wready axil_wdata axil_wstrb axil_bvalid axil_bready
   axil_bresp axil_arvalid axil_arready axil_araddr axil_rvalid axil_rready axil_rdata axil_rresp irq}
  {clk aclk}
  {rst_n aresetn}
  {scan_enable scan_mode scan_in scan_out}
}

# bits of every port, by signal name
set bits {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![regexp {^([A-Za-z0-9_]+)(?:\[([0-9]+)\])?$} $name -> base index]} {
    error "pins: unexpected port name $name"
  }
  if {$index eq ""} { set index -1 }
  dict lappend bits $base [list $index $name]
}

proc ordered_ports {groups} {
  upvar bits bits
  set names {}
  foreach group $groups {
    foreach signal $group {
      if {![dict exists $bits $signal]} { error "pins: no port $signal" }
      foreach bit [lsort -integer -index 0 [dict get $bits $signal]] { lappend names [lindex $bit 1] }
      dict unset bits $signal
    }
  }
  return $names
}

set south [ordered_ports $south_groups]
set west [ordered_ports $west_groups]
if {[dict size $bits]} { error "pins: ports on no edge: [dict keys $bits]" }

proc layer_geometry {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set pitch [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set pitch [lindex [$grid getGridPatternY 0] 2]
  }
  return [list $width [expr {$origin / double($dbu)}] [expr {$pitch / double($dbu)}]]
}

# spread a list of pins along one edge, alternating two layers, each pin on a track of its layer
proc spread {names layers start end fixed side} {
  set count [llength $names]
  set step [expr {($end - $start) / double($count - 1)}]
  set geometry {}
  foreach layer $layers { dict set geometry $layer [layer_geometry $layer] }
  set depth 0.3
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    lassign [dict get $geometry $layer] width origin pitch
    set along [expr {$start + $i * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    if {$side eq "south"} {
      set location [list $along [expr {$fixed + $depth / 2}]]
      set size [list $width $depth]
    } else {
      set location [list [expr {$fixed + $depth / 2}] $along]
      set size [list $depth $width]
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set corner_gap 4.0

# south edge, west to east
spread $south {M5 M7} [expr {$die_lx + $corner_gap}] [expr {$die_ux - $corner_gap}] $die_ly south

# west edge, north to south
spread $west {M4 M6} [expr {$die_uy - $corner_gap}] [expr {$die_ly + $corner_gap}] $die_lx west

utl::info FLW 900 "pins: [llength $south] south on M5 and M7, [llength $west] west on M4 and M6"
