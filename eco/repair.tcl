# BIST compare ECO: repair of the routed result, for what the route left
# below the setup goal or over a limit.
# - Setup: repair_timing sizes up. A cell of the start keeps its origin and
#   stands only where its new outline overlaps no other cell, else it is put
#   back and left alone; the ECO's own cells (eco_*_cell) may be legalized
#   elsewhere. (The flow reads one threshold flavour, so there is no
#   threshold swap to make.)
# - Slew: the driver of a net over the limit takes the next larger drive of
#   its cell that fits in place.
# - Hold: delay buffers, new cells legalized with the start's cells locked.
# The nets on every resized or added cell are routed again, and the stage
# fails if a cell of the start moved.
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
    if {[fits_in_place $inst] || [string match eco_*_cell $name]} {
      # The ECO's own cells may be legalized elsewhere; the start's must fit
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
set rules {}
dict for {name master} $kept {
  dict set rules $name "setup below the goal of $goal ps"
}

# Slew: the driver of each net over the limit takes the next larger drive of
# its cell that fits in place
proc larger_masters {master} {
  if {![regexp {^(.*x)([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_L$} [$master getName] -> stem drive fraction]} {
    return {}
  }
  set now [expr {$drive + ($fraction eq "" ? 0.0 : double("0.[string range $fraction 1 end]"))}]
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp {^(.*x)([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_L$} $name -> other_stem other_drive other_fraction]
          || $other_stem ne $stem} {
        continue
      }
      set size [expr {$other_drive + ($other_fraction eq "" ? 0.0 : double("0.[string range $other_fraction 1 end]"))}]
      set barred 0
      foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {$size > $now && !$barred && [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] eq $pins} {
        lappend found [list $size $other]
      }
    }
  }
  return [lmap pair [lsort -real -index 0 $found] {lindex $pair 1}]
}
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "eco repair: read [llength $pins] slew violators, the count is [sta::max_slew_violation_count]"
  }
  return $pins
}
foreach pin [slew_violators] {
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
    error "eco repair: cannot read the slew violator $pin"
  }
  set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [dict exists $rules [$driver getName]]} {
    continue
  }
  set was [[$driver getMaster] getName]
  foreach candidate [larger_masters [$driver getMaster]] {
    $driver swapMaster $candidate
    if {[fits_in_place $driver]} {
      break
    }
    $driver swapMaster [[ord::get_db] findMaster $was]
  }
  if {[[$driver getMaster] getName] ne $was} {
    set name [$driver getName]
    dict set kept $name [[$driver getMaster] getName]
    dict set rules $name "slew over the limit at $pin"
    set box [$driver getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $name]
  } else {
    puts "eco repair: no larger drive fits at [$driver getName] for the slew at $pin"
  }
}
puts "eco repair: [sta::max_slew_violation_count] slew violations left"

# Hold: delay buffers where the route took hold below zero. They are new
# cells, legalized with every other cell locked.
set hold_before [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
if {$hold_before < 0} {
  repair_timing -hold -hold_margin 3 -skip_pin_swap -skip_gate_cloning
}
set resized_own [llength [lsearch -all -glob [dict keys $kept] eco_*_cell]]
if {$hold_before < 0 || $resized_own} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![string match eco_*_cell [$inst getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set added [$inst getName] [[$inst getMaster] getName]
    dict set rules [$inst getName] "hold [format %.2f $hold_before] ps after the route"
  }
}
puts "eco repair: hold [format %.3f $hold_before] ps before, [dict size $added] delay buffers added"
dict for {name master} $kept {
  puts "eco repair: resized $name [lindex [dict get $before $name] 0] -> $master ([dict get $rules $name])"
}
dict for {name master} $added {
  puts "eco repair: added $name $master ([dict get $rules $name])"
}

# Route the nets on each resized or added cell again
set touched {}
dict for {name master} [dict merge $kept $added] {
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
  if {![dict exists $before $name] || [string match eco_*_cell $name]} {
    continue
  }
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
