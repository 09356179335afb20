# the hand-off timing models, late and early, read back in OpenSTA against the block's own timing at some ports
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# the late model for setup and the early one for hold, as a top reads them
read_liberty -max $::env(VIEWS_LIB)
read_liberty -min $::env(VIEWS_LIB_EARLY)
read_verilog $::env(VIEWS_WRAPPER)
link_design views_top

set records [split [string trim [read [open $::env(VIEWS_PORT_FIGURES)]]] "\n"]
foreach record $records {
  if {[lindex $record 0] eq "clock"} {
    lassign $record - name period
    create_clock -name $name -period $period [get_ports $name]
  }
}
source $::env(VIEWS_UNCERTAINTY)
set_load 10 [all_outputs]

# as at a top with its tree built: with ideal clocks OpenSTA takes the model's clock tree delay off
# every arc, which the arcs already hold
set_propagated_clock [all_clocks]

# inputs arrive at the clock edge and outputs are due at it, so that slack and arrival read the arcs
foreach record $records {
  lassign $record port delay direction clock
  if {$port eq "clock" || $clock eq "none"} continue
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# the block's figure moved to the same constraint: an input at the clock edge gains its setup slack and
# loses its hold slack by the input delay it had
set compared 0
foreach record $records {
  lassign $record port delay direction clock slack start end
  if {$port eq "clock"} continue
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
  }
  if {$clock eq "none"} {
    if {[llength $ends]} { fail "$port $delay: the model has an arc where the block has no path" }
    continue
  }
  if {![llength $ends]} {
    fail "$port $delay: no arc in the model"
    continue
  }
  set path [lindex $ends 0]
  if {$direction eq "input"} {
    set model [get_property $path slack]
    set block [expr {$delay eq "max" ? $slack + $start : $slack - $start}]
    set what "slack with the input at the edge"
  } else {
    set model [get_property [lindex [get_property $path points] end] arrival]
    set block $end
    set what "arrival"
  }
  set line [format "%s %s %s: model %.1f ps, block %.1f ps" $port $delay $what $model $block]
  if {abs($model - $block) > max(2.0, 0.02 * abs($block))} { fail $line } else { puts "ok   $line" }
  incr compared
}

if {$failures} {
  puts "views_lib: $failures failures"
  exit 1
}
puts "views_lib: $compared figures agree"
