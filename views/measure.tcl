# Port timing over the view's table points

# One mode at one corner a session, on the routed block with the corner's
# extraction and the mode's constraints, as sign-off times it
set mode $::env(MODE)
set corner $::env(CORNER)
set design mahogany_tgp
set build_dir $::env(VIEW_BUILD)
set output $::env(OUT)
set flavours [expr {[info exists ::env(VT_FLAVOURS)] ? $::env(VT_FLAVOURS) : "LVT"}]
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set work_dir [file dirname $output]
file mkdir $work_dir

# Table points, in ps and fF
set transitions {5 10 20 30 40 60 80}
set loads {0.72 1.44 2.88 5.76 11.52 23.04 46.08}

# Mend the clock gates in a run-time copy of the flip-flop library. OpenSTA
# passes no rising edge through an ICG whose SE is held high, which would
# leave every gated register untimed in shift mode; sign-off times them.
set flops $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
set mended $work_dir/[file tail $flops]
set file [open $flops]
set text [read $file]
close $file
regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
set file [open $mended w]
puts -nonewline $file $text
close $file

# Read the corner's cells, the SRAM views and the routed block
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1010
foreach flavour $flavours {
  foreach group {INVBUF AO OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
  }
}
read_liberty $mended
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $build_dir/final.odb
set spef $build_dir/views/${design}_$corner.spef
read_spef $spef

# Read the mode's constraints without their input drivers and output loads,
# which the chip supplies through the tables
set source [open constraints/$mode$sdc_suffix.sdc]
set undriven_path $work_dir/${mode}_$corner.sdc
set undriven [open $undriven_path w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line] && ![string match set_load* $line]} {
    puts $undriven $line
  }
}
close $source
close $undriven
set ::clock_tree_built 1
read_sdc $undriven_path
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# Leave the clock uncertainty to the chip, which applies its own once
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
puts "measure: $build_dir, $mode, $corner, $flavours"

# Sort the ports
set clock_ports {clk ring_clk}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} {
    lappend inputs $name
  }
}
set outputs [lmap port [all_outputs] {get_full_name $port}]

# Open the table file
set table [open $output.new w]
proc row {args} {
  puts $::table [join $args \t]
}
row session $build_dir $mode $corner $flavours $spef

# Record each port's load on the chip: pins and wire of its net in the block
foreach name [concat $clock_ports $inputs] {
  set capacitance [sta::format_capacitance [[sta::find_net $name] capacitance [sta::cmd_scene] max] 4]
  row capacitance $name $capacitance
}
foreach clock [all_clocks] {
  row clock [get_full_name $clock] [get_property $clock period]
}

proc finite {value} {
  return [expr {$value ne "" && abs($value) < 1e20}]
}

# Name the kind of a port's worst path and its clock at the comparison's
# point, where each table value is also taken from the path itself. A view
# arc stands only for a plain check against the port's own clock edge.
proc path_kind {path_end} {
  if {[$path_end is_path_delay]} {
    return path_delay
  }
  if {[$path_end is_check]} {
    return check
  }
  if {[$path_end is_output_delay]} {
    return output
  }
  return other
}

proc clock_name {clock} {
  return [expr {$clock eq "NULL" ? "-" : [get_full_name $clock]}]
}

proc input_path {name edge side {to {}}} {
  set paths [find_timing_paths -${edge}_from [get_ports $name] {*}$to -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set path_end [lindex $paths 0]
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] arrival]
  set delay [expr {[get_property [lindex $points end] arrival] - $start}]
  set latency [expr {1e12 * [$path_end target_clk_delay]}]
  set margin [expr {1e12 * [$path_end margin]}]
  set value [expr {$side eq "max" ? $delay - $latency + $margin : $latency - $delay + $margin}]
  set clock [clock_name [get_property $path_end endpoint_clock]]
  return [list [path_kind $path_end] $clock $value [get_full_name [get_property $path_end endpoint]]]
}

proc output_path {name edge side} {
  set paths [find_timing_paths -${edge}_to [get_ports $name] -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set path_end [lindex $paths 0]
  set points [get_property $path_end points]
  set value [get_property [lindex $points end] arrival]
  set clock [clock_name [get_property $path_end startpoint_clock]]
  return [list [path_kind $path_end] $clock $value [get_full_name [get_property $path_end startpoint]]]
}

# Check that no input reaches an output without a register between them,
# which a view of launch and capture arcs alone would miss
set through [find_timing_paths -from [get_ports $inputs] -to [get_ports $outputs] -unconstrained -group_path_count 1]
if {[llength $through]} {
  error "measure: [get_full_name [get_property [lindex $through 0] startpoint]] reaches\
    [get_full_name [get_property [lindex $through 0] endpoint]] without a register"
}

# Fail where a table value at the comparison's point differs from its path by
# more than the two searches' rounding (0.011 ps seen)
proc same_as_path {name kind edge clock_transition second value} {
  if {$clock_transition != 20 || $second != ($kind in {setup hold} ? 20 : 11.52)} {
    return
  }
  set path_value [lindex [dict get $::related $name,$kind,$edge] 1]
  if {$path_value eq "-"} {
    return
  }
  if {abs($value - $path_value) > 0.05} {
    error "measure: $name $kind $edge is [format %.3f $value] ps by its slack and [format %.3f $path_value] ps by its path"
  }
}

# Check that every input reaches registers of one clock only, as its arcs
# name one related clock
set_input_transition 20 [get_ports $clock_ports]
set_input_transition 20 [get_ports $inputs]
set_load 11.52 [get_ports $outputs]
read_spef $spef
foreach name $inputs {
  set clocks {}
  foreach path_end [find_timing_paths -from [get_ports $name] -path_delay min_max -group_path_count 4] {
    if {[$path_end is_check]} {
      set clock [clock_name [get_property $path_end endpoint_clock]]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
    }
  }
  if {[llength $clocks] > 1} {
    error "measure: $name reaches registers of [join $clocks { and }]"
  }
}

# Take each port's path kind and clock at the comparison's point
set related {}
foreach name $inputs {
  foreach side {max min} kind {setup hold} {
    foreach edge {rise fall} {
      set found [input_path $name $edge $side]
      if {![llength $found]} {
        row none $name $kind $edge unconstrained
        continue
      }
      lassign $found path clock value endpoint
      if {$path ne "check" || $clock eq "-"} {
        row none $name $kind $edge $path $endpoint
        continue
      }
      dict set related $name,$kind,$edge [list $clock $value]
      row path $name $kind $edge $clock [format %.3f $value] $endpoint
    }
  }
}
foreach name $outputs {
  foreach side {max min} kind {late early} {
    foreach edge {rise fall} {
      set found [output_path $name $edge $side]

      # An output whose setup the mode's exceptions drop (scan_out in func)
      # still drives the chip: take its latest arrival from the pin, with the
      # clock of its earliest path
      if {![llength $found] && $kind eq "late"} {
        set early [output_path $name $edge min]
        if {[llength $early]} {
          set found [list check [lindex $early 1] - [lindex $early 3]]
        }
      }
      if {![llength $found]} {
        row none $name $kind $edge unconstrained
        continue
      }
      lassign $found path clock value startpoint
      if {$clock eq "-"} {
        error "measure: $name has a $kind path from $startpoint, which no clock launches"
      }
      dict set related $name,$kind,$edge [list $clock $value]
      row path $name $kind $edge $clock [expr {$value eq "-" ? "-" : [format %.3f $value]}] $startpoint
    }
  }
}

# Time every table point. The reduced wire models keep the output load that
# they were built with, so the extraction is read again after each change of
# load, and each data transition steps together with a load.
if {[llength $transitions] != [llength $loads]} {
  error "measure: the tables need as many transitions as loads"
}
foreach data_transition $transitions load $loads {
  set_input_transition $data_transition [get_ports $inputs]
  set_load $load [get_ports $outputs]
  read_spef $spef
  foreach clock_transition $transitions {
    set_input_transition $clock_transition [get_ports $clock_ports]

    # Inputs: the check's required time at the port, from its slack and
    # arrival, against the capture edge one period after the launch
    foreach name $inputs {
      set pin [sta::find_pin $name]
      foreach side {max min} kind {setup hold} {
        foreach edge {rise fall} {
          if {![dict exists $related $name,$kind,$edge]} continue
          lassign [dict get $related $name,$kind,$edge] clock
          set slack [get_property $pin slack_${side}_$edge]
          set arrival [get_property $pin arrival_${side}_$edge]
          if {![finite $slack] || ![finite $arrival]} {
            error "measure: $name has no $kind slack at $clock_transition/$data_transition ps"
          }
          if {$kind eq "setup"} {
            set value [expr {[get_property [get_clocks $clock] period] - ($slack + $arrival)}]
          } else {
            set value [expr {$arrival - $slack}]
          }
          same_as_path $name $kind $edge $clock_transition $data_transition $value
          row arc $name $kind $edge $clock $clock_transition $data_transition [format %.3f $value]
        }
      }
    }

    # Outputs: the latest and earliest arrival and transition at the port
    foreach name $outputs {
      set pin [sta::find_pin $name]
      foreach side {max min} kind {late early} {
        foreach edge {rise fall} {
          if {![dict exists $related $name,$kind,$edge]} continue
          lassign [dict get $related $name,$kind,$edge] clock
          set arrival [get_property $pin arrival_${side}_$edge]
          set slew [get_property $pin slew_${side}_$edge]
          if {![finite $arrival]} {
            error "measure: $name has no $kind arrival at $clock_transition ps and $load fF"
          }
          same_as_path $name $kind $edge $clock_transition $load $arrival
          row arc $name $kind $edge $clock $clock_transition $load [format %.3f $arrival] [format %.3f $slew]
        }
      }
    }
  }
}
puts "measure: ports timed at [llength $transitions] clock transitions"

# In shift mode, time scan_en and test_mode too, each with its own case
# analysis removed while the other stays held, because scan test changes
# them one at a time. The constraints give them no port delay, and they
# reach registers of both clocks, so each clock is timed from a delay of
# its own, by paths.
if {$mode eq "shift"} {
  set_load 11.52 [get_ports $outputs]
  read_spef $spef
  foreach name {scan_en test_mode} {
    unset_case_analysis [get_ports $name]
    foreach clock {clk ring_clk} {
      set_input_delay 0 -clock $clock [get_ports $name]
      set to [list -to [get_clocks $clock]]
      foreach clock_transition $transitions {
        set_input_transition $clock_transition [get_ports $clock_ports]
        foreach data_transition $transitions {
          set_input_transition $data_transition [get_ports $name]
          foreach side {max min} kind {setup hold} {
            foreach edge {rise fall} {
              set found [input_path $name $edge $side $to]
              if {![llength $found]} {
                if {$clock_transition == 20 && $data_transition == 20} {
                  row none $name $kind $edge unconstrained $clock
                }
                continue
              }
              lassign $found path endpoint_clock value endpoint
              if {$path ne "check" || $endpoint_clock ne $clock} {
                error "measure: $name reaches $endpoint by a $path path of $endpoint_clock"
              }
              row arc $name $kind $edge $clock $clock_transition $data_transition [format %.3f $value]
            }
          }
        }
      }
      unset_input_delay -clock $clock [get_ports $name]
    }
    set_case_analysis 1 [get_ports $name]
    puts "measure: $name timed with its case analysis removed"
  }
}
close $table
file rename -force $output.new $output
puts "measure: wrote $output"
