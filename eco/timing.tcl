# ECO timing

# Each session times one mode at one corner the way sign-off does, on the
# ECO's database with the extraction that its views wrote
set step [expr {[info exists ::env(TIMING_STEP)] ? $::env(TIMING_STEP) : "time"}]
set mode [expr {$step eq "liberty" ? "func" : $::env(MODE)}]
set corner $::env(CORNER)
set design mahogany_tgp
set build_dir [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/eco"}]
set views_dir $build_dir/views
set timing_dir $build_dir/timing
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Threshold flavours and constraint files of the build, release 1.2's unless
# the 1.0 GHz grade names its own
set flavours [expr {[info exists ::env(VT_FLAVOURS)] ? $::env(VT_FLAVOURS) : "LVT"}]
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
file mkdir $timing_dir $build_dir/lib

# Mend the clock gates in a run-time copy of the flip-flop library, as the
# flow and sign-off do. The timing model is written from the kit's own copy,
# as the hand-off views are.
set flops $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
set mended $build_dir/lib/[file tail $flops]
if {$step eq "time" && ![file exists $mended]} {
  set file [open $flops]
  set text [read $file]
  close $file
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set file [open $mended.new w]
  puts -nonewline $file $text
  close $file
  file rename -force $mended.new $mended
}

# Read the corner's cells and the SRAM views
suppress_message STA 1212
suppress_message STA 1140
foreach flavour $flavours {
  foreach group {INVBUF AO OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
  }
}
read_liberty [expr {$step eq "time" ? $mended : $flops}]
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $build_dir/final.odb

# Read the extraction before the constraints, which measure clock arrivals
set spef $views_dir/${design}_$corner.spef
if {![file exists $spef]} {
  error "eco timing: no $spef; make the views first"
}
read_spef $spef
set ::clock_tree_built 1
suppress_message STA 1010

# With TIMING_STEP=liberty, write the timing model from the functional
# constraints without their input drivers and output loads, as the hand-off
# views do, but with OCV analysis and the constraints' derates in force.
# write_timing_model sets the derates aside while it builds the model, so the
# model comes out nominal all the same, and eco-liberty-derate shows by how
# much against the block timed flat.
if {$step eq "liberty"} {
  set constraints $views_dir/func_undriven.sdc
  if {![file exists $constraints]} {
    error "eco timing: no $constraints; make the views first"
  }
  read_sdc $constraints
  set_operating_conditions -analysis_type on_chip_variation
  set derated_dir $build_dir/views_derated
  file mkdir $derated_dir
  puts "eco timing: $corner worst setup [format %.2f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps with the derates"
  write_timing_model -library_name ${design}_$corner -cell_name $design $derated_dir/${design}_$corner.lib
  puts "eco timing: wrote $derated_dir/${design}_$corner.lib"
  exit
}

# Time the mode with propagated clocks, OCV, and the recovery, removal and
# clock-gating checks of sign-off
read_sdc constraints/$mode$sdc_suffix.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the extraction again, because the reduced wire models kept from the
# arrival search of the constraints leave out the output loads set after it
read_spef $spef

# Open the facts file
set facts_path $timing_dir/${mode}_$corner.tsv
set facts [open $facts_path.new w]
proc fact {args} {
  puts $::facts [join $args \t]
}
proc ps {value} {
  return [format %.3f $value]
}
proc name {object} {
  return [get_full_name $object]
}
fact session $mode $corner $build_dir/final.odb $spef

# Record the worst setup and hold slack with their paths. A path found
# earlier is gone once the timer searches again, so read each one at once.
proc path_ends {path} {
  return [list [name [get_property $path endpoint]] [name [get_property $path startpoint]]]
}
foreach side {max min} kind {setup hold} {
  set ends [path_ends [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]]
  fact worst $kind [ps [expr {1e12 * [sta::worst_slack_cmd $side]}]] {*}$ends
}

# Find the nine BIST fail flags, the registers of the compare's first cycle,
# and their data pins
set flags {}
set compare {}
foreach cell [all_registers -cells] {
  if {[regexp {\.(cdf_even|cdf_odd|u_tile_buffer|tile_buf)\.(bist_fail|fail_q)\M} [name $cell]]} {
    lappend flags $cell
  } elseif {[regexp {\.(cdf_even|cdf_odd|u_tile_buffer|tile_buf)\.(any_q|all_q|invert_q|check_q)\M} [name $cell]]} {
    lappend compare $cell
  }
}
if {[llength $flags] != 9} {
  error "eco timing: [llength $flags] BIST fail flags found, not 9"
}
# Synthesis merges the wrappers' equal enable and inversion registers, so
# only the group registers are counted
set groups [llength [lsearch -all -regexp [lmap cell $compare {name $cell}] {\.(any_q|all_q)\M}]]
if {$groups != 2 * (6 * 8 + 3 * 4)} {
  error "eco timing: $groups compare group registers found, not [expr {2 * (6 * 8 + 3 * 4)}]"
}
set flags [concat $flags $compare]
set flag_pins {}
foreach cell $flags {
  fact flag [name $cell]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend flag_pins $pin
    }
  }
}
if {[llength $flag_pins] != [llength $flags]} {
  error "eco timing: the fail flags and compare registers have [llength $flag_pins] D pins, not [llength $flags]"
}
set flag_names [lmap pin $flag_pins {name $pin}]

# List the worst setup endpoints, and take the worst one that is no fail flag.
# The flags and the compare registers may fill a group's first endpoints.
set rank 0
set aside {- - -}
set flag_worst {- - -}
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  set line [list [ps [get_property $path slack]] {*}[path_ends $path]]
  set flagged [expr {[lindex $line 1] in $flag_names}]
  if {[incr rank] <= 10} {
    fact endpoint $rank [lindex $line 0] $flagged {*}[lrange $line 1 end]
  }
  if {$flagged && [lindex $flag_worst 0] eq "-"} {
    set flag_worst $line
  }
  if {!$flagged && [lindex $aside 0] eq "-"} {
    set aside $line
  }
}
fact flag_worst {*}$flag_worst
fact aside {*}$aside

# Report the worst path with the flags set aside
set report $timing_dir/${mode}_${corner}_aside.rpt
file delete $report
if {[lindex $aside 0] ne "-"} {
  report_checks -path_delay max -to [get_pins [lindex $aside 1]] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > $report
}

# Sort the registers: the flags, the SRAM macros, those inside the lanes, and
# the rest, which hold the BIST controller
proc kind_of {cell} {
  if {$cell in $::flags} {
    return flag
  }
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return macro
  }
  if {[string match {g_lane\[*} [name $cell]]} {
    return lane
  }
  return other
}
set lane_registers {}
foreach cell [all_registers -cells] {
  if {[kind_of $cell] eq "lane"} {
    lappend lane_registers $cell
  }
}
fact lane_registers [llength $lane_registers]

# Find the functional write data: the lane registers that reach a write-data
# pin of an SRAM macro through any arc
set data_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] {
  foreach pin [get_pins -of_objects $macro] {
    if {[string match wd_in* [get_property $pin lib_pin_name]]} {
      lappend data_pins $pin
    }
  }
}
set write_data {}
foreach cell [get_fanin -to $data_pins -flat -startpoints_only -only_cells -trace_arcs all] {
  if {[kind_of $cell] eq "lane"} {
    dict set write_data [name $cell] 1
  }
}
fact write_data_pins [llength $data_pins]
fact write_data_registers [dict size $write_data]

# Count what reaches a flag's D pin through any arc, case analysis and
# disabled arcs included, and through the arcs enabled in this mode
set starts {}
foreach trace {all enabled} {
  set counts {flag 0 macro 0 lane 0 other 0 port 0 write_data 0}
  foreach pin [get_fanin -to $flag_pins -flat -startpoints_only -trace_arcs $trace] {
    if {[$pin is_top_level_port]} {
      dict incr counts port
      continue
    }
    set cell [get_cells -of_objects $pin]
    set kind [kind_of $cell]
    dict incr counts $kind
    if {$trace eq "all"} {
      dict lappend starts $kind $cell
    }
    if {$kind eq "lane" && [dict exists $write_data [name $cell]]} {
      dict incr counts write_data
    }
  }
  fact flag_fanin $trace {*}$counts
}

# Name the start points outside the lanes, each with its worst setup slack
# into a flag, since the new compare keeps the test word's paths
if {[dict exists $starts other]} {
  set others {}
  foreach cell [dict get $starts other] {
    dict set others [name $cell] $cell
  }
  foreach cell_name [lsort [dict keys $others]] {
    set path [lindex [find_timing_paths -from [dict get $others $cell_name] -to $flag_pins -path_delay max \
                        -group_path_count 1] 0]
    set slack [expr {$path eq "" ? "-" : [ps [get_property $path slack]]}]
    fact flag_start_other $cell_name $slack
  }
}

# Search timing paths to the flags' D pins from every lane register, and
# from the start points of the other kinds, which the compare keeps
set sources [list lane $lane_registers]
foreach kind {macro other} {
  if {[dict exists $starts $kind]} {
    lappend sources $kind [dict get $starts $kind]
  }
}
foreach {source cells} $sources {
  foreach side {max min} kind {setup hold} {
    set paths [find_timing_paths -from $cells -to $flag_pins -path_delay $side \
                 -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      fact flag_paths $source $kind [llength $paths] [ps [get_property $path slack]] {*}[path_ends $path]
    } else {
      fact flag_paths $source $kind 0 - - -
    }
  }
}

fact end
close $facts
file rename -force $facts_path.new $facts_path
puts "eco timing: wrote $facts_path"
