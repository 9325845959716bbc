# Chip-level trial of the block views

set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set build_dir $::env(VIEW_BUILD)
set chip_dir $::env(CHIP_DIR)
set output $::env(OUT)
set flavours $::env(VT_FLAVOURS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set work_dir [file dirname $output]

# Chip derate, the block's own figure
set chip_early 0.95
set chip_late 1.05

# Mend the clock gates in a run-time copy of the flip-flop library. OpenSTA
# passes no rising edge through an ICG whose SE is held high, which would
# leave the block's gated registers untimed in shift mode.
set flops $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
set mended [file rootname $output].seq.lib
set file [open $flops]
set text [read $file]
close $file
regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
set file [open $mended w]
puts -nonewline $file $text
close $file

# Read the corner's cells
suppress_msg 1212
suppress_msg 1140
foreach flavour [lsort -unique [concat LVT $flavours]] {
  foreach group {INVBUF AO OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
  }
}
read_liberty $mended
file delete $mended

# Read the block as its pair of views, or as its netlist and extraction
if {$side eq "views"} {
  read_liberty -max $::env(VIEW_LATE)
  read_liberty -min $::env(VIEW_EARLY)
  read_verilog $chip_dir/chip_trial.v
  link_design chip_trial
} else {
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram_256x64.lib
  read_verilog $build_dir/views/mahogany_tgp.v
  read_verilog $chip_dir/chip_trial.v
  link_design chip_trial
  read_spef -path u_block $build_dir/views/mahogany_tgp_$corner.spef

  # Read the port nets joined to the chip pins
  read_spef $::env(PORT_NETS)
  report_parasitic_annotation
}

# Open the result file
set table [open $output.new w]
proc row {args} {
  puts $::table [join $args \t]
}
row session $side $mode $corner $flavours $build_dir

# Read the port table written with the netlist
set port_rows {}
set file [open $chip_dir/chip_trial_ports.tsv]
foreach line [split [string trim [read $file]] \n] {
  lappend port_rows [split $line \t]
}
close $file

# Split the mode's constraints into whole commands
proc sdc_commands {path} {
  set file [open $path]
  set commands {}
  set command ""
  foreach line [split [read $file] \n] {
    append command $line \n
    if {[info complete $command]} {
      set command [string trim $command]
      if {$command ne "" && ![string match #* $command]} {
        lappend commands $command
      }
      set command ""
    }
  }
  close $file
  return $commands
}
set commands [sdc_commands $::env(SDC)]

# Take the mode's clocks and case analysis. The test inputs reach the block
# through their launching flip-flops, so each output pin is held as its port.
set held {}
foreach command $commands {
  if {[regexp {^create_clock\M} $command]} {
    eval $command
  }
  if {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $command -> value names]} {
    foreach name $names {
      set_case_analysis $value [get_ports $name]
      set_case_analysis $value [get_pins launch_$name/QN]
      dict set held $name $value
    }
  }
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Carry the block's exceptions between its clocks into the chip, and flat
# also those on its own pins. Exceptions on its ports are the chip's to set,
# from the list of ports without arcs.
proc on_block {patterns} {
  return [lmap pattern $patterns {string cat u_block/ $pattern}]
}
foreach command $commands {
  if {![regexp {^set_(false_path|max_delay|min_delay|multicycle_path)\M} $command]} continue
  set on_pins [string match *get_pins* $command]
  if {[string first "\$" $command] >= 0 || ([string match *get_ports* $command] && !$on_pins)} {
    puts "trial: left to the list of ports without arcs: $command"
    continue
  }
  if {$on_pins} {
    if {$side eq "views"} {
      puts "trial: inside the block, so not for the views: $command"
      continue
    }
    regsub -all {\[get_pins \{([^\}]*)\}\]} $command {[get_pins [on_block {\1}]]} command
    regsub -all {\-from \[get_ports \{([^\}]*)\}\]} $command {-through [get_pins [on_block {\1}]]} command
  }
  puts "trial: $command"
  eval $command
}
if {$side eq "flat"} {
  set file [open $::env(PORTS_WITHOUT_ARCS)]
  foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne $mode} continue
    foreach check [lindex $fields 2] {
      set_false_path -$check -through [get_pins [on_block [lindex $fields 1]]]
      puts "trial: no $check through [lindex $fields 1], as listed"
    }
  }
  close $file
}

# Pick a probe for the derates
set probe_flop ""
set probe_output ""
foreach port_row $port_rows {
  lassign $port_row bit direction clock register pin
  if {$direction eq "output" && $clock eq "clk" && $probe_output eq ""} {
    set probe_output $bit
    set probe_flop $register
  }
}

# Bring arrivals and slacks up to date, which get_property alone does not
proc update {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

proc probe {} {
  update
  set flop [get_property [get_pins $::probe_flop/CLK] arrival_max_rise]
  if {$::side ne "views"} {
    return [list $flop {}]
  }
  set clock_pin [get_property [get_pins u_block/clk] arrival_max_rise]
  set arc [expr {[get_property [get_pins u_block/$::probe_output] arrival_max_rise] - $clock_pin}]
  return [list $flop $arc]
}

# Derate the chip's own cells and nets. With the views, u_block keeps its
# arcs as written, since they hold the block's OCV already. Flat, the
# constraints' derates serve the block and the chip alike.
if {$side eq "views"} {
  lassign [probe] flop_before arc_before
  set chip_cells {}
  foreach cell [get_cells *] {
    if {[get_full_name $cell] ne "u_block"} {
      lappend chip_cells $cell
    }
  }
  set_timing_derate -early $chip_early $chip_cells
  set_timing_derate -late $chip_late $chip_cells
  set_timing_derate -early $chip_early [get_nets *]
  set_timing_derate -late $chip_late [get_nets *]
  lassign [probe] flop_after arc_after
  set ratio [expr {$flop_after / $flop_before}]
  row derate "[llength $chip_cells] chip cells and [llength [get_nets *]] nets derated:" \
    "$probe_flop/CLK late [format %.2f $flop_before] to [format %.2f $flop_after] ps (x[format %.4f $ratio])," \
    "u_block clk to $probe_output [format %.3f $arc_before] to [format %.3f $arc_after] ps"
  if {abs($ratio - $chip_late) > 1e-3 || abs($arc_after - $arc_before) > 1e-3} {
    error "trial: the instance derates did not apply as set"
  }
} else {
  foreach command $commands {
    if {[regexp {^set_timing_derate\M} $command]} {
      eval $command
    }
  }
  row derate "constraints' derates on every cell and net: $probe_flop/CLK late [format %.2f [lindex [probe] 0]] ps"
}
puts "trial: $side, $mode, $corner, $flavours, $build_dir"

# Record the transitions at the block's pins, from their drivers
proc finite {value} {
  return [expr {$value ne "" && abs($value) < 1e20}]
}
update
foreach clock {clk ring_clk} {
  set pin [get_pins ${clock}_block_buffer/Y]
  set slews [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  row transition clock $clock [format %.2f [tcl::mathfunc::min {*}$slews]] [format %.2f [tcl::mathfunc::max {*}$slews]]
}
set slews {}
foreach port_row $port_rows {
  lassign $port_row bit direction clock register pin
  if {$direction eq "input"} {
    foreach edge {rise fall} {
      set slew [get_property [get_pins $pin] slew_max_$edge]
      if {[finite $slew]} {
        lappend slews $slew
      }
    }
  }
}
row transition data inputs [format %.2f [tcl::mathfunc::min {*}$slews]] [format %.2f [tcl::mathfunc::max {*}$slews]]
set flop_cell [get_property [get_cells $probe_flop] ref_name]
row load "outputs load [format %.3f [get_property [lindex [get_lib_pins */$flop_cell/D] 0] capacitance]] fF"

# Record each group's worst slack over its chip registers, from the paths
# themselves, since a pin's own slack property also counts paths that an
# exception through a block pin has taken out. Checks and bounds set by
# set_max_delay are kept apart: a view arc stands only for a check.
proc record {label names} {
  set groups {}
  foreach port_row $::port_rows {
    lassign $port_row bit direction clock register pin group
    if {[llength $names] && $bit ni $names} continue
    dict lappend groups $group $port_row
    dict set ::bit_of $register $bit
  }
  dict for {group port_rows} $groups {
    set direction [lindex $port_rows 0 1]
    set registers [lmap port_row $port_rows {lindex $port_row 3}]
    foreach side {max min} check {setup hold} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from [get_pins [lmap register $registers {string cat $register /CLK}]] \
          -path_delay $side -group_path_count 100000 -sort_by_slack]
      } else {
        set paths [find_timing_paths -to [get_pins [lmap register $registers {string cat $register /D}]] \
          -path_delay $side -group_path_count 100000 -sort_by_slack]
      }
      set worst {check {} path_delay {}}
      foreach path_end $paths {
        set slack [expr {1e12 * [$path_end slack]}]
        set kind [expr {[$path_end is_path_delay] ? "path_delay" : "check"}]
        set previous [dict get $worst $kind]
        if {![finite $slack] || ([llength $previous] && $slack >= [lindex $previous 0])} continue
        set end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
        regsub {/[^/]*$} [get_full_name [get_property $path_end $end]] {} register
        dict set worst $kind [list $slack [dict get $::bit_of $register]]
      }
      dict for {kind found} $worst {
        if {[llength $found]} {
          row slack $label $group $check [format %.3f [lindex $found 0]] [lindex $found 1] $kind
        } elseif {$kind eq "check"} {
          row slack $label $group $check none - $kind
        }
      }
    }
  }
}
record all {}

# Time each held test input once with its own case analysis removed, as scan
# test changes one while the other stays steady
if {$mode eq "shift"} {
  dict for {name value} $held {
    unset_case_analysis [get_ports $name]
    unset_case_analysis [get_pins launch_$name/QN]
    record $name [list $name]
    set_case_analysis $value [get_ports $name]
    set_case_analysis $value [get_pins launch_$name/QN]
    puts "trial: $name timed with its case analysis removed"
  }
}

row end
close $table
file rename -force $output.new $output
puts "trial: wrote $output"
