# Timing ECO on the routed design
source flow/setup.tcl
source flow/report.tcl

read_db $build_dir/6_route.odb
set_flow_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
  -clock $clock_bottom_layer-$signal_top_layer
set block [ord::get_db_block]
set spef $build_dir/7_eco.spef

# Extract the routed wires with the kit's rules in a session of its own.
# That session writes no database, because extraction drops the router's
# patches.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "eco: extraction gave no $spef"
  }
  puts "eco: wrote $spef"
  exit
}

# Time both corners on the extracted wires. The placement estimates go in
# first, so that each net that repair changes is estimated again rather than
# timed on wire-load models, which this kit lacks.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Read the constraints only now, so that the port budgets count from a
# register chosen on the extracted clock wires, and read the extraction again
# for the port loads that they set. Read before the wires, they chose a
# register that put the hold slack of every clk port 36 ps above sign-off's
# at the slow corner.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_stage 7_eco_extracted
set setup_misses [expr {[sta::worst_slack_cmd max] < 0}]
set hold_misses [expr {[sta::worst_slack_cmd min] < 0}]

# Take each input port's hold and setup slack from the port sessions, which
# load one corner each as sign-off does. The margins (in ps, the library's
# unit) are derived in the run record of the ECO.
set port_hold_margin 5
set port_setup_margin 5
set port_slacks {}
foreach corner {slow fast} {
  set file [open $build_dir/7_eco_ports_$corner.txt]
  foreach line [split [read -nonewline $file] \n] {
    lassign $line name hold hold_endpoint setup setup_endpoint
    dict set port_slacks $name hold $corner $hold
    if {$corner eq "slow"} {
      dict set port_slacks $name setup $setup
    }
  }
  close $file
}
set late_ports {}
dict for {name slacks} $port_slacks {
  if {min([dict get $slacks hold slow], [dict get $slacks hold fast]) < $port_hold_margin} {
    lappend late_ports $name
  }
}
puts "eco: [llength $late_ports] input ports within the hold margin"
if {[llength $late_ports]} {
  set hold_misses 1
}

# Note how far this session's own figure for each such port lies from the
# port sessions'. The offset comes from the reference register for the port
# budgets, which a session with two corners may choose otherwise, so it
# applies to every path from the port.
proc port_slack {name side corner {through {}}} {
  set options [expr {[llength $through] ? [list -through $through] : {}}]
  set path [lindex [find_timing_paths -from [get_ports $name] {*}$options -path_delay $side -corner $corner -sort_by_slack] 0]
  if {$path eq ""} {
    return 1e30
  }
  return [get_property $path slack]
}
set port_offsets {}
foreach name $late_ports {
  foreach corner {slow fast} {
    dict set port_offsets $name hold $corner \
      [expr {[dict get $port_slacks $name hold $corner] - [port_slack $name min $corner]}]
  }
  set setup [dict get $port_slacks $name setup]
  if {$setup ne "none"} {
    dict set port_offsets $name setup [expr {$setup - [port_slack $name max slow]}]
  }
}
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# Find the clock nets whose sinks come near the clock slew limit, 60 ps at the
# typical corner, which this session does not load. A slew of 62 ps at the slow
# corner stands for about 59 ps at the typical one (run 10: 65.9 ps slow against
# 62.6 ps in sign-off at the typical corner).
set clock_slew_margin 62
set slow_clock_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $clock_slew_margin} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set slow_clock_nets [$net getName] $net
  }
}
puts "eco: [dict size $slow_clock_nets] clock nets near the slew limit"

if {!$setup_misses && !$hold_misses && !$electrical_misses && ![dict size $slow_clock_nets]} {
  puts "eco: nothing to repair"
  report_stage 7_eco
  write_db $build_dir/7_eco.odb
  exit
}

# Note each cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# Repair on the extracted wires. repair_design skips a net held constant, so
# the case analysis on scan_en is lifted for it, and a bare scan_en port gets
# its buffer first.
global_route -start_incremental
if {$electrical_misses} {
  unset_case_analysis [get_ports scan_en]
  set scan_enable_port [$block findBTerm scan_en]
  if {[llength [[$scan_enable_port getNet] getITerms]] > 1} {
    lassign [$scan_enable_port getFirstPinLocation] found scan_enable_x scan_enable_y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets scan_en] \
      -location [list [expr {double($scan_enable_x) / $dbu}] [expr {double($scan_enable_y) / $dbu}]] \
      -buffer_name scan_enable_input -net_name scan_enable
  }
  repair_design
  read_sdc constraints/func.sdc
}
if {$setup_misses} {
  repair_timing -setup -repair_tns 100
}

# Delay each such port's late loads behind its input buffer, at their centre,
# so that the input buffer keeps the long wire and each delay cell drives only
# a short one. Loads on the port's setup paths stay on the input buffer. The
# stages are counted from what a BUFx2 adds at least when a short wire drives
# it (18 ps at the slow corner, 9 ps at the fast one), and the setup check
# counts what one adds at most after a long wire (56 ps). The session's own
# figures after the edit would mislead, because the long wire is then timed on
# the placement estimate, about twice its extracted delay.
set stage_delays {slow 18 fast 9}
set stage_setup_delay 56
set dbu [$block getDbUnitsPerMicron]
set hold_delays 0
foreach name $late_ports {
  set driver [lindex [get_pins -of_objects [get_nets $name] -filter "direction == input"] 0]
  set cell [get_cells -of_objects $driver]
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set late_loads {}
  set stages 0
  set worst 1e30
  set x 0
  set y 0
  foreach pin $loads {
    set load_stages 0
    foreach corner {slow fast} {
      set slack [expr {[port_slack $name min $corner $pin] + [dict get $port_offsets $name hold $corner]}]
      set worst [expr {min($worst, $slack)}]
      if {$slack < $port_hold_margin} {
        set need [expr {int(ceil(($port_hold_margin - $slack) / [dict get $stage_delays $corner]))}]
        set load_stages [expr {max($load_stages, $need)}]
      }
    }
    if {!$load_stages} continue
    set stages [expr {max($stages, $load_stages)}]
    lappend late_loads $pin
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {![llength $late_loads]} continue
  set setup 1e30
  if {[dict exists $port_offsets $name setup]} {
    set setup [expr {[port_slack $name max slow $late_loads] + [dict get $port_offsets $name setup]}]
  }
  while {$stages && $setup - $stages * $stage_setup_delay < $port_setup_margin} {
    incr stages -1
  }
  set location [list [expr {$x / [llength $late_loads] / $dbu}] [expr {$y / [llength $late_loads] / $dbu}]]
  regsub -all {[^A-Za-z0-9]} $name _ label
  for {set stage 1} {$stage <= $stages} {incr stage} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $late_loads -location $location \
      -buffer_name hold_delay_${label}_$stage -net_name hold_delay_${label}_$stage
    incr hold_delays
  }
  puts "eco: $name, [llength $late_loads] of [llength $loads] loads, hold [format %.1f $worst] ps,\
    setup [expr {$setup < 1e29 ? [format "%.1f ps" $setup] : "unconstrained"}], $stages delay cells at $location"
}
puts "eco: $hold_delays hold delay cells"

# Take the tree's dummy loads off each such net and upsize its driver
dict for {name net} $slow_clock_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      odb::dbInst_destroy $inst
    } elseif {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq "BUFx12f_ASAP7_75t_L"} {
      $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    }
  }
}
repair_timing -hold -hold_margin 5

# Lock the cells that kept their master, so that legalization moves only the
# new and resized ones, and free them again after it
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    dict set changed $name 1
  }
}
puts "eco: [dict size $changed] cells new, resized or moved"

# Remove the wires of every net on a changed cell or with a changed pin
# count, and route them again
set nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {![dict exists $pin_counts $name] || [llength [$net getITerms]] != [dict get $pin_counts $name]} {
    dict set nets $name $net
  }
}
dict for {name flag} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/7_eco_congestion.rpt
detailed_route -output_drc $build_dir/7_eco_drc.rpt -verbose 1
check_placement
global_connect

# Report on the router's estimates; the next extraction gives the real figures
estimate_parasitics -global_routing
report_stage 7_eco [list drc_markers [drt::detailed_route_num_drvs]]

write_db $build_dir/7_eco.odb
