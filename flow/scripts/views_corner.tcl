# parasitics, timing models and port figures of the final database at one corner, with that corner alone loaded
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set scripts [file dirname [info script]]
set libs [expr {$corner eq "ss" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libs { read_liberty $lib }
read_db $::env(VIEWS_SOURCE)

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/kochab_pwc_$corner.spef
read_spef $out/kochab_pwc_$corner.spef

# functional mode as sign-off times it: the flow's setting leaves scan_enable free, sign-off holds it low
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1

# the sdc's derates are noted as it sets them, to be folded into the models' delays
set derates [open $out/kochab_pwc_$corner.derates w]
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
  set kinds {}
  set values {}
  foreach arg $args {
    switch -- $arg {
      -early - -late { set edge [string range $arg 1 end] }
      -cell_delay { lappend kinds cell }
      -net_delay { lappend kinds net }
      default {
        if {[string match -* $arg]} { error "views_corner: set_timing_derate $arg is not folded into the models" }
        lappend values $arg
      }
    }
  }
  lassign $values factor objects
  if {![llength $kinds]} { set kinds {cell net} }
  set cells {}
  foreach object $objects {
    if {[sta::object_type $object] ne "LibertyCell" || "net" in $kinds} {
      error "views_corner: set_timing_derate on [get_full_name $object] is not folded into the models"
    }
    lappend cells [get_name $object]
  }
  foreach kind $kinds { puts $::derates "$kind $edge $factor $cells" }
  sdc_set_timing_derate {*}$args
}
source $::env(VIEWS_SDC)
rename set_timing_derate {}
rename sdc_set_timing_derate set_timing_derate
close $derates
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the block's own timing at some ports, for the read-back of the models; an input's budget refers to a
# register on the tree, whose common path with the capturing register would earn a credit that the
# model cannot have, so the figures are taken without it
sta::set_crpr_enabled 0
set figures [open $out/kochab_pwc_$corner.ports w]
foreach clock [all_clocks] {
  puts $figures "clock [get_name $clock] [get_property $clock period]"
}
foreach port $::env(VIEWS_PORTS) {
  set direction [get_property [get_ports $port] direction]
  foreach delay {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
      set clock_side endpoint_clock
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
      set clock_side startpoint_clock
    }
    if {![llength $ends]} {
      puts $figures "$port $delay $direction none"
      continue
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    puts $figures [format "%s %s %s %s %.2f %.2f %.2f" $port $delay $direction [get_name [get_property $end $clock_side]] \
      [get_property $end slack] [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival]]
  }
}
close $figures
sta::set_crpr_enabled 1

# write_timing_model sets the outputs' loads aside, but parasitics once reduced keep the load they were
# reduced with (rsp_data[0] stays 31 ps late at SS), so they are read again without it
set_load 0 [all_outputs]
read_spef $out/kochab_pwc_$corner.spef

# earliest and latest arrival at each output from each clock, with the derates
set arrivals [open $out/kochab_pwc_$corner.arrivals w]
foreach clock [all_clocks] {
  foreach delay {min max} {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -from $clock -${edge}_to [all_outputs] -path_delay $delay \
                     -group_path_count 100000 -endpoint_path_count 1] {
        puts $arrivals [format "%s %s %s %s %.4f" [get_full_name [get_property $end endpoint]] [get_name $clock] \
          $delay $edge [get_property [lindex [get_property $end points] end] arrival]]
      }
    }
  }
}
close $arrivals

# write_timing_model also sets the derates aside, so they go into the delays themselves: the block's
# delays are written out, scaled by the derates and read back, and the derates are removed
write_sdf -digits 6 -no_timestamp -no_version $out/kochab_pwc_$corner.block.sdf
exec python3 $scripts/views_sdf_derate.py $out/kochab_pwc_$corner.derates $out/kochab_pwc_$corner.block.sdf \
  $out/kochab_pwc_$corner.derated.sdf >@ stdout
read_sdf $out/kochab_pwc_$corner.derated.sdf
unset_timing_derate
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
file delete $out/kochab_pwc_$corner.block.sdf $out/kochab_pwc_$corner.derated.sdf

# the model holds one clock-to-output table, the latest arrival; the early model is that file with each
# table moved to the earliest arrival, for the top to read as its min library
write_timing_model -library_name kochab_pwc_$corner -cell_name kochab_pwc $out/kochab_pwc_$corner.lib
exec python3 $scripts/views_models.py $out/kochab_pwc_$corner.lib $out/kochab_pwc_$corner.arrivals \
  kochab_pwc_${corner}_early $out/kochab_pwc_${corner}_early.lib >@ stdout
