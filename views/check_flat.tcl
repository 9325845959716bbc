# Flat port timing at the views' check points

set database $::env(ODB)
set spef $::env(SPEF)
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)
set output $::env(OUT)
set flavours [expr {[info exists ::env(VT_FLAVOURS)] ? $::env(VT_FLAVOURS) : "LVT"}]
set list_path [expr {[info exists ::env(WITHOUT_ARCS)] ? $::env(WITHOUT_ARCS) : "views/ports_without_arcs.tsv"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set work_dir [file dirname $output]
file mkdir $work_dir
set started [clock milliseconds]

proc say {text} {
  puts "check_flat: $text"
  flush stdout
}

foreach path [list $database $spef $sdc $list_path] {
  if {![file readable $path]} {
    error "check_flat: cannot read $path"
  }
}

# Check points, in ps and fF. The comparison's point takes the loads of the
# mode's own set_load lines.
set comparison {20 20 sdc}
set grid_transitions {5 42.5 80}
set grid_loads {0.72 23.4 46.08}

# Read the ports without arcs in this mode
proc glob_pattern {glob} {
  set pattern ""
  foreach char [split $glob ""] {
    switch -- $char {
      "*" { append pattern ".*" }
      "?" { append pattern "." }
      default {
        if {[string is alnum $char] || $char eq "_"} {
          append pattern $char
        } else {
          append pattern "\\$char"
        }
      }
    }
  }
  return "^$pattern\$"
}

set without_arcs {}
set file [open $list_path]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  set fields [split $line \t]
  if {[lindex $fields 0] eq "mode"} continue
  lassign $fields list_mode globs kinds reason
  if {[llength $fields] != 4 || $list_mode ni {func shift} || ![llength $kinds] || [string trim $reason] eq ""} {
    error "check_flat: $list_path line $number is not 'mode, ports, arcs, reason': $line"
  }
  foreach kind $kinds {
    if {$kind ni {setup hold}} {
      error "check_flat: $list_path line $number names arc '$kind', not setup or hold"
    }
  }
  if {$list_mode ne $mode} continue
  foreach glob $globs {
    lappend without_arcs [list [glob_pattern $glob] $kinds]
  }
}
close $file

proc listed {name kind} {
  foreach entry $::without_arcs {
    lassign $entry pattern kinds
    if {[regexp $pattern $name] && $kind in $kinds} {
      return 1
    }
  }
  return 0
}

# Mend the clock gates in a run-time copy of the flip-flop library. With SE
# or ENA held at 1, OpenSTA takes the gate's conditional fall arc as active
# and drops its unconditional rise arc, so no register behind a gate would be
# timed in shift mode. Sign-off times them.
set flops $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
set file [open $flops]
set text [read $file]
close $file
set mended_count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
if {!$mended_count} {
  error "check_flat: no clock gate arc to mend in $flops"
}
set mended $work_dir/[file rootname [file tail $flops]]_ungated.lib
set file [open $mended w]
puts -nonewline $file $text
close $file
say "dropped the condition of $mended_count clock gate arcs in $mended"

# Read the corner's cells, the SRAM views and the routed block
suppress_message STA 1212
suppress_message STA 1140
foreach flavour $flavours {
  foreach group {INVBUF AO OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
  }
}
read_liberty $mended
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $database
read_spef $spef

# Read the mode's constraints without input drivers and output loads
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set undriven_path $work_dir/${mode}_${corner}_undriven.sdc
set undriven [open $undriven_path w]
set load_lines {}
foreach line $lines {
  if {[string match set_load* $line]} {
    lappend load_lines $line
  } elseif {![string match set_driving_cell* $line]} {
    puts $undriven $line
  }
}
close $undriven
if {![llength $load_lines]} {
  error "check_flat: $sdc has no set_load line"
}
set ::clock_tree_built 1
read_sdc $undriven_path
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Copy the nets of the output ports from the extraction. A load set after the
# SPEF is read is timed with the reduced network of the earlier load, so this
# small file is read again after each change of load.
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
set port_spef $work_dir/${mode}_${corner}_output_nets.spef
set source [open $spef]
set copy [open $port_spef w]
set net_text ""
set in_net 0
set keep 0
set kept 0
while {[gets $source line] >= 0} {
  if {[string match "\*D_NET *" $line] || [string match "\*R_NET *" $line]} {
    set in_net 1
    set keep 0
    set net_text ""
  }
  if {!$in_net} {
    puts $copy $line
    continue
  }
  append net_text $line \n
  if {[regexp {^\*P\s+\S+\s+O} $line]} {
    set keep 1
  }
  if {[string match "\*END*" $line]} {
    if {$keep} {
      puts -nonewline $copy $net_text
      incr kept
    }
    set in_net 0
  }
}
close $source
close $copy
if {$kept != [llength $outputs]} {
  error "check_flat: $spef holds $kept output port nets for [llength $outputs] outputs"
}
say "$database, $mode, $corner, $flavours; $kept output nets copied to $port_spef"

# Sort the ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} {
    lappend inputs $name
  }
}
set inputs [lsort $inputs]

# Time scan_en and test_mode in shift mode each with its own case analysis
# removed, since scan test changes one while the other is steady. The
# constraints give them no port delay and they reach registers of both
# clocks, so each is launched from a zero delay on one clock at a time, and
# only the checks of that clock count in its pass.
set passes [list [list all {} {}]]
if {$mode eq "shift"} {
  foreach name {scan_en test_mode} {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      lappend passes [list $name:$clock $name $clock]
    }
  }
}
set pass_clock {}

proc in_ps {seconds} {
  return [expr {1e12 * $seconds}]
}

# Clock and edge of a path's launch from its tag
proc launch {path} {
  if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) clk_src } [$path tag] -> clock mark]} {
    return {}
  }
  return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
}

# A plain check is a register's (or macro's) own setup, hold, recovery or
# removal against the clock that launched the data
proc plain_check {path_end} {
  if {![$path_end is_check] || [$path_end is_latch_check] || [$path_end is_gated_clock] || [$path_end is_data_check]} {
    return 0
  }
  set launch_clock [get_property $path_end startpoint_clock]
  set capture_clock [get_property $path_end endpoint_clock]
  return [expr {$launch_clock ne "" && $capture_clock ne "" && [get_name $launch_clock] eq [get_name $capture_clock]}]
}

proc describe {path_end} {
  set type other
  foreach {test label} {is_path_delay path_delay is_latch_check latch is_gated_clock gated_clock is_data_check data_check
                        is_output_delay output_delay is_unconstrained unconstrained is_check check} {
    if {[$path_end $test]} {
      set type $label
      break
    }
  }
  set from [get_property $path_end startpoint_clock]
  set to [get_property $path_end endpoint_clock]
  set from [expr {$from eq "" ? "-" : [get_name $from]}]
  set to [expr {$to eq "" ? "-" : [get_name $to]}]
  return "$type [$path_end check_role] $from to $to at [get_full_name [get_property $path_end endpoint]]"
}

set problems {}
proc problem {text} {
  if {$text ni $::problems} {
    lappend ::problems $text
  }
}

# Input: the worst setup and hold over every endpoint that the edge reaches.
# The endpoints do not change with the transitions and loads, so the first
# point of a pass searches from the port alone and the later points only to
# its endpoints, which takes about a hundredth of the time.
set endpoints {}
proc input_rows {name edge} {
  set key $name,$edge
  if {![dict exists $::endpoints $key]} {
    set path_ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay min_max \
      -group_path_count 1000000 -endpoint_path_count 1]
    set pins {}
    foreach path_end $path_ends {
      set pin [get_property $path_end endpoint]
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
    dict set ::endpoints $key $pins
  } else {
    set pins [dict get $::endpoints $key]
    if {![llength $pins]} {
      return {}
    }
    set path_ends [find_timing_paths -${edge}_from [get_ports $name] -to $pins -path_delay min_max \
      -group_path_count 1000000 -endpoint_path_count 1]
  }
  set worst {}
  foreach path_end $path_ends {
    set kind [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
    set capture_clock [get_property $path_end endpoint_clock]
    if {$::pass_clock ne "" && ($capture_clock eq "" || [get_name $capture_clock] ne $::pass_clock)} continue
    if {![plain_check $path_end]} {
      if {![listed $name $kind]} {
        problem "$name $kind $edge: [describe $path_end]"
      }
      continue
    }
    set path [$path_end path]
    set delay [in_ps [expr {[$path arrival] - [[$path start_path] arrival]}]]
    set latency [in_ps [$path_end target_clk_delay]]
    set margin [in_ps [$path_end margin]]
    set value [expr {$kind eq "setup" ? $delay - $latency + $margin : $latency - $delay + $margin}]
    set clock [get_name [get_property $path_end endpoint_clock]]
    if {![dict exists $worst $kind $clock] || $value > [lindex [dict get $worst $kind $clock] 0]} {
      dict set worst $kind $clock [list $value [get_full_name [get_property $path_end endpoint]]]
    }
  }
  set rows {}
  foreach kind {setup hold} {
    if {![dict exists $worst $kind]} continue
    dict for {clock found} [dict get $worst $kind] {
      lassign $found value endpoint
      lappend rows [list $name $kind $edge $clock [format %.3f $value] $endpoint]
    }
  }
  return $rows
}

# Output: the latest and earliest arrival at the port after the launching
# clock edge. Where an exception leaves no path end (a setup false path to the
# port), the arrival comes from the port's own timing tags.
proc output_rows {name edge} {
  set rows {}
  foreach side {max min} kind {late early} {
    set found {}
    set path_ends [find_timing_paths -${edge}_to [get_ports $name] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1]
    set paths {}
    foreach path_end $path_ends {
      if {![$path_end is_output_delay] || [get_property $path_end startpoint_clock] eq ""
          || [get_name [get_property $path_end startpoint_clock]] ne [get_name [get_property $path_end endpoint_clock]]} {
        problem "$name $kind $edge: [describe $path_end]"
        continue
      }
      lappend paths [list [$path_end path] [get_full_name [get_property $path_end startpoint]]]
    }
    if {![llength $path_ends]} {
      set vertex [lindex [[sta::find_pin $name] vertices] 0]
      set iterator [$vertex path_iterator $edge $side]
      while {[$iterator has_next]} {
        lappend paths [list [$iterator next] tags]
      }
      $iterator finish
    }
    foreach entry $paths {
      lassign $entry path start
      set clock_edge [launch $path]
      if {![llength $clock_edge]} continue
      lassign $clock_edge clock clock_edge
      if {$clock_edge ne "rise"} {
        problem "$name $kind $edge: launched by the falling edge of $clock"
        continue
      }
      set value [in_ps [$path arrival]]
      if {![dict exists $found $clock] || ($kind eq "late") == ($value > [lindex [dict get $found $clock] 0])} {
        dict set found $clock [list $value $start]
      }
    }
    dict for {clock entry} $found {
      lassign $entry value start
      lappend rows [list $name $kind $edge $clock [format %.3f $value] $start]
    }
  }
  return $rows
}

# Open the table
set table [open $output.new w]
puts $table "session\t$database\t$mode\t$corner\t$flavours\t$spef"
foreach name $inputs {
  puts $table "port\t$name\tinput"
}
foreach name $outputs {
  puts $table "port\t$name\toutput"
}
set row_count 0

proc set_point {clock_transition data_transition load} {
  set_input_transition $clock_transition [get_ports $::clock_ports]
  set_input_transition $data_transition [get_ports $::inputs]
  if {$load eq "sdc"} {
    foreach line $::load_lines {
      eval $line
    }
  } else {
    set_load $load [get_ports $::outputs]
  }
  read_spef $::port_spef
}

# Time every point, the clock transition outermost, so that the clock tree
# is timed again only once for each
set points [list $comparison]
foreach clock_transition $grid_transitions {
  foreach data_transition $grid_transitions {
    foreach load $grid_loads {
      lappend points [list $clock_transition $data_transition $load]
    }
  }
}
foreach pass $passes {
  lassign $pass label freed pass_clock
  if {$freed ne ""} {
    unset_case_analysis [get_ports $freed]
    set_input_delay 0 -clock $pass_clock [get_ports $freed]
    set pass_inputs [list $freed]
    set pass_outputs {}
  } else {
    set pass_inputs {}
    foreach name $inputs {
      if {$mode ne "shift" || $name ni {scan_en test_mode}} {
        lappend pass_inputs $name
      }
    }
    set pass_outputs $outputs
  }
  set endpoints {}
  set index 0
  set timed {}
  foreach point $points {
    incr index
    lassign $point clock_transition data_transition load

    # Reuse the rows of the last point in a pass that times no output, when
    # only the load has changed, since no input reaches a register through an
    # output's net
    if {![llength $pass_outputs] && [lrange $timed 0 1] eq [list $clock_transition $data_transition]} {
      set rows [lindex $timed 2]
    } else {
      set_point $clock_transition $data_transition $load
      set rows {}
      foreach name $pass_inputs {
        foreach edge {rise fall} {
          lappend rows {*}[input_rows $name $edge]
        }
      }
      set timed [list $clock_transition $data_transition $rows]
    }
    foreach name $pass_outputs {
      foreach edge {rise fall} {
        lappend rows {*}[output_rows $name $edge]
      }
    }
    foreach row $rows {
      puts $table [join [list row $clock_transition $data_transition $load {*}$row] \t]
    }
    puts $table [join [list point $label $clock_transition $data_transition $load] \t]
    incr row_count [llength $rows]
    say "pass $label, point $index of [llength $points] (clock $clock_transition ps, data $data_transition ps,\
      load $load): [llength $rows] rows, [expr {([clock milliseconds] - $started) / 1000}] s"
  }
  if {$freed ne ""} {
    unset_input_delay -clock $pass_clock [get_ports $freed]
    set_case_analysis 1 [get_ports $freed]
  }
}

# Record what no view arc can stand for
foreach text $problems {
  puts $table "fail\t$text"
}
puts $table "end\t$row_count"
close $table
file rename -force $output.new $output
say "wrote $row_count rows to $output in [expr {([clock milliseconds] - $started) / 1000}] s"
if {[llength $problems]} {
  foreach text [lrange $problems 0 19] {
    say "FAIL $text"
  }
  say "FAIL [llength $problems] port edges reach something other than a plain register check"
  exit 1
}
