# Timing ECO on the routed design
source flow/setup.tcl
source flow/report.tcl

# A round repairs 7_eco_in.odb, and the check step times the routed result
set step $::env(ECO_STEP)
set checking [expr {$step eq "check"}]
read_db $build_dir/[expr {$checking ? "7_eco.odb" : "7_eco_in.odb"}]
set_flow_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
  -clock $clock_bottom_layer-$signal_top_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $build_dir/[expr {$checking ? "7_eco_routed.spef" : "7_eco.spef"}]

# Extract the routed wires with the kit's rules. These sessions write no
# database, because extraction drops the router's patches.
if {$step in {extract check}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "eco: extraction gave no $spef"
  }
  puts "eco: wrote $spef"
  if {!$checking} {
    exit
  }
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

# The worst pin of a slew or capacitance check: pin, limit, value, slack and
# verdict, in the library's units. OpenSTA's violation counts take a slack
# within 1e-15 of zero for met, which is 1 fF of capacitance: flow run 25's ECO
# passed _61932_/Y at 23.49 fF against its limit of 23.04 fF, and sign-off
# failed it. report_check_types keeps the slack's sign, and a report that
# names no pin is an error.
proc worst_check {check} {
  sta::redirect_string_begin
  report_check_types -$check -digits 4
  set text [sta::redirect_string_end]
  if {![regexp -line {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $text line pin limit value slack verdict]} {
    error "eco: report_check_types -$check names no worst pin:\n$text"
  }
  puts "eco: worst $check $pin $value against $limit, slack $slack"
  return [list $pin $limit $value $slack $verdict]
}

# Count the slew and capacitance misses, one at least where a check's worst
# pin is over its limit
proc electrical_misses {} {
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach check {max_slew max_capacitance} {
    if {[lindex [worst_check $check] 4] eq "VIOLATED" && !$misses} {
      incr misses
    }
  }
  return $misses
}

# Register clock pins whose slew at the slow corner passes a limit, by net.
# Sign-off holds them to 60 ps at the typical corner, which these sessions do
# not load: flow run 25's worst pin read 71.28 ps at the slow corner here and
# 67.44 ps at the typical one in sign-off run 18, a ratio of 0.946.
proc slow_clock_pins {limit} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} continue
      dict lappend nets [[$iterm getNet] getName] $iterm
    }
  }
  return $nets
}

# Fail the check on any miss, which sends the flow into another round. A
# register clock pin over 63 ps at the slow corner stands for about 59.6 ps at
# the typical one.
if {$checking} {
  report_stage 7_eco_routed
  set setup [sta::worst_slack_scene [sta::find_scene slow] max]
  set hold [sta::worst_slack_scene [sta::find_scene fast] min]
  set electrical [electrical_misses]
  set clock_pins 0
  dict for {name iterms} [slow_clock_pins 63] {
    incr clock_pins [llength $iterms]
  }
  if {$setup < 0 || $hold < 0 || $electrical || $clock_pins} {
    error "eco: the routed ECO misses, setup [format %.2f [expr {1e12 * $setup}]] ps,\
      hold [format %.2f [expr {1e12 * $hold}]] ps, $electrical slew or capacitance violations,\
      $clock_pins register clock pins over 63 ps at the slow corner"
  }
  puts "eco: the routed ECO meets timing"
  exit
}
report_stage 7_eco_extracted
# Repair setup to a margin (in ps), because this session times the nets that
# the repair changes on placement estimates and pin swaps on the extraction
# from before them. The check step after the route gives the real figure. The
# margin is derived in the run record of release 1.1. OpenSTA gives slacks in
# seconds.
set setup_margin 20
set setup_misses [expr {1e12 * [sta::worst_slack_cmd max] < $setup_margin}]
set hold_misses [expr {1e12 * [sta::worst_slack_cmd min] < 0}]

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

set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# A driver within 5% of its capacitance limit gets a buffer halfway to its
# loads, after setup repair (below). Sign-off's extraction read flow run 25's
# worst pin 0.24 fF under this session's.
set capacitance_margin_pct 5
lassign [worst_check max_capacitance] capacitance_pin capacitance_limit capacitance capacitance_slack
set capacitance_near [expr {$capacitance_slack < $capacitance_margin_pct / 100.0 * $capacitance_limit}]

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
set slow_register_pins [slow_clock_pins $clock_slew_margin]
puts "eco: [dict size $slow_clock_nets] clock nets near the slew limit"

if {!$setup_misses && !$hold_misses && !$electrical_misses && !$capacitance_near && ![dict size $slow_clock_nets]} {
  puts "eco: nothing to repair"
  write_db $build_dir/7_eco.odb
  exit
}

# Note each cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set net_pins_before {}
foreach net [$block getNets] {
  dict set net_pins_before [$net getName] [net_pins $net]
}

global_route -start_incremental

# Repair on the extracted wires. repair_design skips a net held constant, so
# the case analysis on scan_en is lifted for it, and a bare scan_en port gets
# its buffer first.
if {$electrical_misses} {
  unset_case_analysis [get_ports scan_en]
  set scan_enable_port [$block findBTerm scan_en]
  if {[llength [[$scan_enable_port getNet] getITerms]] > 1} {
    lassign [$scan_enable_port getFirstPinLocation] found scan_enable_x scan_enable_y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets scan_en] \
      -location [list [expr {double($scan_enable_x) / $dbu}] [expr {double($scan_enable_y) / $dbu}]] \
      -buffer_name scan_enable_input -net_name scan_enable
  }
  repair_design
  read_sdc constraints/func.sdc
}

# Keep every move. A pin swap is timed on an extraction that has no node for
# the new pin, so its wire counts as gain (29 ps on one path of flow run 13),
# but sizing and cloning alone, without swaps and buffering, left flow run
# 13's routed result at -47 ps, and the buffering moves stop with RSZ-0074 or
# crash on this database once swaps are off.
if {$setup_misses} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}

# Mend the clock nets near the slew limit. A register hung on a net of the
# tree that also drives the buffers of the level below moves to the nearest
# of those buffers: flow run 25 left one at the far end of a level-5 net,
# 55 um from its driver, at 71.28 ps. It then sits at the depth of its
# neighbours. Of every other such net, the tree's dummy loads come off and a
# BUFx12f driver becomes a BUFx16f. This comes after setup repair, which
# repair_design or these moves ahead of it sent astray on flow run 25's
# database: its estimate fell from -6.1 ps to -20.2 ps on the BIST data
# broadcast, against +20.8 ps without them.
set moved_clock_pins 0
dict for {name net} $slow_clock_nets {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkbuf* [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend children $inst
    }
  }
  if {[llength $children] && [dict exists $slow_register_pins $name]} {
    foreach iterm [dict get $slow_register_pins $name] {
      set register [$iterm getInst]
      lassign [$register getLocation] x y
      set nearest ""
      foreach child $children {
        lassign [$child getLocation] child_x child_y
        set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $child
          set nearest_distance $distance
        }
      }
      set leaf [[$nearest findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $leaf
      puts "eco: [$register getName] clock from $name to [$leaf getName] of [$nearest getName],\
        [format %.1f [expr {double($nearest_distance) / $dbu}]] um away"
      incr moved_clock_pins
    }
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      odb::dbInst_destroy $inst
    } elseif {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq "BUFx12f_ASAP7_75t_L"} {
      $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    }
  }
}
puts "eco: $moved_clock_pins register clock pins moved down the tree"

# Buffer each driver within the margin of its capacitance limit, the worst
# first, halfway between the driver and its loads. repair_design stops here
# with RSZ-0074 once setup repair has swapped pins.
set capacitance_buffers 0
while {$capacitance_near} {
  if {$capacitance_buffers == 20} {
    error "eco: 20 capacitance buffers, and $capacitance_pin still within the margin"
  }
  set driver [sta::sta_to_db_pin [get_pins $capacitance_pin]]
  set net [$driver getNet]
  set loads 0
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr loads
    }
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set location [list [expr {($driver_x + double($x) / $loads) / 2 / $dbu}] [expr {($driver_y + double($y) / $loads) / 2 / $dbu}]]
  set name capacitance_buffer_$capacitance_buffers
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets -of_objects [get_pins $capacitance_pin]] -location $location \
    -buffer_name $name -net_name $name
  puts "eco: $name on the net of $capacitance_pin ($capacitance fF against $capacitance_limit fF, $loads loads) at $location"
  incr capacitance_buffers
  lassign [worst_check max_capacitance] capacitance_pin capacitance_limit capacitance capacitance_slack
  set capacitance_near [expr {$capacitance_slack < $capacitance_margin_pct / 100.0 * $capacitance_limit}]
}
puts "eco: $capacitance_buffers capacitance buffers"

# Delay each such port ahead of its input buffer, so that the input buffer
# keeps its wire and that wire is not routed again. Delay cells beside the far
# loads split the wire, and routed again it lost up to 24 ps of hold on the
# loads left on it. The stages are counted from what a BUFx2 adds at least
# there (18 ps at the slow corner, 9 ps at the fast one), and the setup check
# counts 22 ps a stage.
set stage_delays {slow 18 fast 9}
set stage_setup_delay 22
set hold_delays 0
foreach name $late_ports {
  set stages 0
  foreach corner {slow fast} {
    set slack [dict get $port_slacks $name hold $corner]
    if {$slack < $port_hold_margin} {
      set need [expr {int(ceil(($port_hold_margin - $slack) / [dict get $stage_delays $corner]))}]
      set stages [expr {max($stages, $need)}]
    }
  }
  set setup [dict get $port_slacks $name setup]
  while {$stages && $setup ne "none" && $setup - $stages * $stage_setup_delay < $port_setup_margin} {
    incr stages -1
  }
  set input_pin [lindex [get_pins -of_objects [get_nets $name] -filter "direction == input"] 0]
  set box [[[sta::sta_to_db_pin $input_pin] getInst] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  regsub -all {[^A-Za-z0-9]} $name _ label
  for {set stage 1} {$stage <= $stages} {incr stage} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $input_pin -location $location \
      -buffer_name hold_delay_${label}_$stage -net_name hold_delay_${label}_$stage
    incr hold_delays
  }
  puts "eco: $name, hold [dict get $port_slacks $name hold slow] ps slow and [dict get $port_slacks $name hold fast] ps fast,\
    setup [expr {$setup eq "none" ? "unconstrained" : "$setup ps"}], $stages delay cells"
}
puts "eco: $hold_delays hold delay cells"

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

# Remove the wires of every net on a changed cell or whose pins changed, pin
# swaps included, and route them again
set nets {}
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $net_pins_before $name] || [net_pins $net] ne [dict get $net_pins_before $name]} {
    incr rewired
    if {[$net getWire] ne "NULL"} {
      dict set nets $name $net
    }
  }
}
puts "eco: $rewired nets with changed pins"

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

# Route in detail. The router routes again every net that has guides, and the
# incremental global route hands guides for every net, so this route covers
# the whole die. Routing the changed nets alone, with every other net held as
# fixed shapes, left flow run 13's ECO at -35.9 ps where this route gave
# +5.7 ps (run record of release 1.1).
detailed_route -output_drc $build_dir/7_eco_drc.rpt -verbose 1
check_placement
global_connect
puts "eco: [drt::detailed_route_num_drvs] markers after the route"
write_db $build_dir/7_eco.odb
