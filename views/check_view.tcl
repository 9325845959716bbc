# View port timing at the check points

set late $::env(LATE)
set early $::env(EARLY)
set wrapper $::env(WRAPPER)
set top $::env(TOP)
set instance $::env(INSTANCE)
set sdc $::env(SDC)
set output $::env(OUT)
set started [clock milliseconds]

proc say {text} {
  puts "check_view: $text"
  flush stdout
}

foreach path [list $late $early $wrapper $sdc] {
  if {![file readable $path]} {
    error "check_view: cannot read $path"
  }
}

# Check points, as in check_flat.tcl
set comparison {20 20 sdc}
set grid_transitions {5 42.5 80}
set grid_loads {0.72 23.4 46.08}

# Read the pair of views as the chip does, the late file for setup and the
# latest output and the early file for hold and the earliest output
read_liberty -max $late
read_liberty -min $early
read_verilog $wrapper
link_design $top

# Create the mode's clocks and take its port loads. The wrapper has no wire,
# so a propagated clock reaches the view's clock pin at the port's own
# transition and with no latency.
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set load_lines {}
set clock_count 0
foreach line $lines {
  if {[string match create_clock* $line]} {
    eval $line
    incr clock_count
  } elseif {[string match set_load* $line]} {
    lappend load_lines $line
  }
}
if {!$clock_count || ![llength $load_lines]} {
  error "check_view: $sdc has no create_clock or no set_load line"
}
set_propagated_clock [all_clocks]
set groups {}
set clock_of_port {}
foreach clock [all_clocks] {
  lappend groups -group $clock
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}
set_clock_groups -asynchronous {*}$groups
set clock_ports [dict keys $clock_of_port]

set problems {}
proc problem {text} {
  if {$text ni $::problems} {
    lappend ::problems $text
  }
}

# Launch and capture each port against the clocks of its own arcs, with zero
# input and output delay. Setup is then the period less the slack, hold the
# negated slack, and an output's arc its arrival. check.py compares each
# row's clock with the flat timing's, so a wrong related pin still fails.
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set pin [get_pins $instance/$name]
  set related {}
  foreach edge [get_timing_edges -to $pin] {
    set from [get_full_name [get_property $edge from_pin]]
    if {![string match $instance/* $from]} continue
    set clock_port [string range $from [string length $instance/] end]
    if {![dict exists $clock_of_port $clock_port]} {
      problem "$name: an arc from $clock_port, which is no clock of this mode"
      continue
    }
    set clock [dict get $clock_of_port $clock_port]
    if {$clock ni $related} {
      lappend related $clock
    }
  }
  set add {}
  if {[get_property $port direction] eq "input"} {
    lappend inputs $name
    foreach clock $related {
      set_input_delay 0 -clock $clock {*}$add $port
      set add -add_delay
    }
  } else {
    lappend outputs $name
    foreach clock $related {
      set_output_delay 0 -clock $clock {*}$add $port
      set add -add_delay
    }
  }
}
set inputs [lsort $inputs]
set outputs [lsort $outputs]
say "$late and $early: [llength $inputs] data inputs, [llength $outputs] outputs"

proc in_ps {seconds} {
  return [expr {1e12 * $seconds}]
}

proc port_rows {name edge direction} {
  set rows {}
  set from_to [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  foreach path_end [find_timing_paths $from_to [get_ports $name] -path_delay min_max -group_path_count 100 -endpoint_path_count 100] {
    set side [$path_end min_max]
    if {$direction eq "input"} {
      if {![$path_end is_check]} {
        problem "$name $edge: a path from the port ends at [get_full_name [get_property $path_end endpoint]], not at a check"
        continue
      }
      set clock [get_property $path_end endpoint_clock]
      set slack [in_ps [$path_end slack]]
      if {$side eq "max"} {
        lappend rows [list $name setup $edge [get_name $clock] [format %.3f [expr {[get_property $clock period] - $slack}]]]
      } else {
        lappend rows [list $name hold $edge [get_name $clock] [format %.3f [expr {-$slack}]]]
      }
    } else {
      if {![$path_end is_output_delay] || [get_property $path_end startpoint_clock] eq ""} {
        problem "$name $edge: the path to the port starts at [get_full_name [get_property $path_end startpoint]], not at a clock"
        continue
      }
      set clock [get_name [get_property $path_end startpoint_clock]]
      set kind [expr {$side eq "max" ? "late" : "early"}]
      lappend rows [list $name $kind $edge $clock [format %.3f [in_ps [$path_end data_arrival_time]]]]
    }
  }
  return $rows
}

# Open the table
set table [open $output.new w]
puts $table "session\tview\t$late\t$early"
foreach name $inputs {
  puts $table "port\t$name\tinput"
}
foreach name $outputs {
  puts $table "port\t$name\toutput"
}
set row_count 0

# Time every point
set points [list $comparison]
foreach clock_transition $grid_transitions {
  foreach data_transition $grid_transitions {
    foreach load $grid_loads {
      lappend points [list $clock_transition $data_transition $load]
    }
  }
}
foreach point $points {
  lassign $point clock_transition data_transition load
  set_input_transition $clock_transition [get_ports $clock_ports]
  set_input_transition $data_transition [get_ports $inputs]
  if {$load eq "sdc"} {
    foreach line $load_lines {
      eval $line
    }
  } else {
    set_load $load [get_ports $outputs]
  }
  set rows {}
  foreach name $inputs {
    foreach edge {rise fall} {
      lappend rows {*}[port_rows $name $edge input]
    }
  }
  foreach name $outputs {
    foreach edge {rise fall} {
      lappend rows {*}[port_rows $name $edge output]
    }
  }
  foreach row $rows {
    puts $table [join [list row $clock_transition $data_transition $load {*}$row view] \t]
  }
  puts $table [join [list point all $clock_transition $data_transition $load] \t]
  incr row_count [llength $rows]
}
foreach text $problems {
  puts $table "fail\t$text"
}
puts $table "end\t$row_count"
close $table
file rename -force $output.new $output
say "wrote $row_count rows at [llength $points] points to $output in [expr {([clock milliseconds] - $started) / 1000.0}] s"
