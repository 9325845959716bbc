# BIST compare ECO: repair by sizing of the routed result, for the endpoints
# that the route left below the setup goal. A resized cell keeps its origin
# and stands only where its new outline overlaps no other cell, so no cell
# of the start moves; the nets on a resized cell are routed again.
# (The flow reads one threshold flavour, so there is no threshold swap to
# make, and sizing is the only repair that moves nothing.)
source flow/setup.tcl

set db_in [expr {[info exists ::env(ECO_REPAIR_IN)] ? $::env(ECO_REPAIR_IN) : "$build_dir/7_eco.odb"}]
set db_out [expr {[info exists ::env(ECO_REPAIR_OUT)] ? $::env(ECO_REPAIR_OUT) : "$build_dir/7_eco.odb"}]
set spef [expr {[info exists ::env(ECO_REPAIR_SPEF)] ? $::env(ECO_REPAIR_SPEF) : "$build_dir/7_eco_routed.spef"}]
set sdc [expr {[info exists ::env(ECO_REPAIR_SDC)] ? $::env(ECO_REPAIR_SDC) : "constraints/func.sdc"}]
set goal $::env(ECO_SETUP_GOAL_PS)

read_db $db_in
set_flow_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
  -clock $clock_bottom_layer-$signal_top_layer
set block [ord::get_db_block]

# Time on the check step's extraction, read again after the constraints as
# the check step does
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $sdc
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
proc worst_setup_ps {} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
}
puts "eco repair: worst setup [format %.3f [worst_setup_ps]] ps before, goal $goal ps"

# Cells of the start, their masters and places, and each row's occupied
# spans, against which a wider master is judged
set before {}
set spans {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc fits_in_place {inst} {
  set box [$inst getBBox]
  set y [$box yMin]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set inside 0
  if {[dict exists $::row_spans $y]} {
    foreach span [dict get $::row_spans $y] {
      if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
        set inside 1
      }
    }
  }
  if {!$inside} {
    return 0
  }
  foreach span [dict get $::spans $y] {
    lassign $span s0 s1 name
    if {$name ne [$inst getName] && $s0 < $x1 && $s1 > $x0} {
      return 0
    }
  }
  return 1
}

# The resizer's callbacks need the global router's state
global_route -start_incremental
set kept {}
for {set pass 1} {$pass <= 4 && [worst_setup_ps] < $goal} {incr pass} {
  repair_timing -setup -setup_margin $goal -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down -skip_vt_swap
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "eco repair: the repair added $name"
    }
    set was [lindex [dict get $before $name] 0]
    if {$was eq [[$inst getMaster] getName]} {
      continue
    }
    if {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      error "eco repair: the repair moved $name"
    }
    if {[fits_in_place $inst]} {
      dict set kept $name [[$inst getMaster] getName]
      set box [$inst getBBox]
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $name]
      continue
    }
    # Put the start's master back, and keep the resizer off the cell
    puts "eco repair: [[$inst getMaster] getName] does not fit at $name, kept $was"
    $inst swapMaster [[ord::get_db] findMaster $was]
    dict unset kept $name
    $inst setDoNotTouch 1
    incr reverted
  }
  puts "eco repair: pass $pass, [dict size $kept] cells resized in place, $reverted put back,\
    worst setup [format %.3f [worst_setup_ps]] ps"
  if {!$reverted} {
    break
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    error "eco repair: the repair added [$inst getName]"
  }
}
if {[llength [dict keys $kept]] != [llength [lsort -unique [dict keys $kept]]]} {
  error "eco repair: a cell counted twice"
}
dict for {name master} $kept {
  puts "eco repair: resized $name [lindex [dict get $before $name] 0] -> $master (setup below the goal of $goal ps)"
}

# Route the nets on each resized cell again
set touched {}
dict for {name master} $kept {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set destroyed 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
# (The resizer may have taken a resized cell's wires already.)
puts "eco repair: [dict size $touched] nets to route again, $destroyed wires removed here"
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
global_route -end_incremental
if {[dict size $touched]} {
  detailed_route -output_drc $build_dir/eco_repair_drc.rpt -verbose 1
  puts "eco repair: [drt::detailed_route_num_drvs] markers after the route"
}
check_placement
global_connect
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lindex [dict get $before $name] 1] ne [$inst getLocation]
      || [lindex [dict get $before $name] 2] ne [$inst getOrient]} {
    incr moved
  }
}
if {$moved} {
  error "eco repair: $moved cells moved"
}
puts "eco repair: [dict size $kept] cells resized, worst setup [format %.3f [worst_setup_ps]] ps on the\
  extraction from before the repair and the changed cells"
write_db $db_out
