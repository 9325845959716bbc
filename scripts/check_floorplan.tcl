# Floorplan and scan targets
source flow/setup.tcl

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/4_place.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
puts "check_floorplan: $odb_file"

proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# Check utilization and aspect against the synthesized area
set record [open $build_dir/2_floorplan.txt]
set figures [dict create {*}[string map {\n " "} [read $record]]]
close $record
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {([dict get $figures cell_area_um2] + [dict get $figures macro_area_um2]) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "check_floorplan: core %.3f x %.3f um, aspect %.3f, utilization %.2f %%" $core_width $core_height $aspect [expr {100 * $utilization}]]
# The outline was fixed at RTL freeze with 56.00 % utilization. A later RTL
# change keeps the outline and raises the utilization, by at most one point.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "check_floorplan: die %.3f x %.3f um" $die_width $die_height]
if {abs($die_width - 220.158) > 0.0005 || abs($die_height - 149.040) > 0.0005} {
  fail [format "die %.3f x %.3f um is not the frozen outline of 220.158 x 149.040 um" $die_width $die_height]
}
if {$utilization < 0.55 || $utilization > 0.57} {
  fail [format "utilization %.2f %% is not 55 to 57 %%" [expr {100 * $utilization}]]
}
if {$aspect < 1.45 || $aspect > 1.55} {
  fail [format "aspect %.3f is not 3:2" $aspect]
}

# Find the macros of each lane
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_lane\\?\[([0-9]+)\\?\]\..*\.(cdf_even|cdf_odd|tile_buf)\.} [$inst getName] -> lane role]} {
    fail "macro [$inst getName] belongs to no lane"
    continue
  }
  dict set macros $lane $role $inst
}
set lanes [dict size $macros]
puts "check_floorplan: $lanes lanes"

# Check orientations, edges and channels
set keepout 2.16
set previous_right ""
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach {role orient} {cdf_even MY cdf_odd R0 tile_buf R0} {
    if {![dict exists $macros $lane $role]} {
      fail "lane $lane has no $role"
      continue
    }
    set inst [dict get $macros $lane $role]
    if {[$inst getOrient] ne $orient} {
      fail "lane $lane $role is [$inst getOrient], not $orient"
    }
    set bank($role) [$inst getBBox]
  }
  if {[$bank(cdf_even) yMin] != [$core yMin] || [$bank(cdf_odd) yMin] != [$core yMin]} {
    fail "lane $lane banks do not stand on the south core edge"
  }
  if {[$bank(tile_buf) yMax] != [$core yMax]} {
    fail "lane $lane tile buffer does not stand on the north core edge"
  }
  set channel [um [expr {[$bank(cdf_odd) xMin] - [$bank(cdf_even) xMax]}]]
  puts [format "check_floorplan: lane %d channel %.2f um" $lane $channel]
  if {$channel < 14.0} {
    fail [format "lane %d channel %.2f um is under 14 um" $lane $channel]
  }
  if {$previous_right ne ""} {
    set gap [um [expr {[$bank(cdf_even) xMin] - $previous_right}]]
    if {$gap < $keepout - 0.001 || $gap > 2 * $keepout} {
      fail [format "lanes %d and %d banks stand %.2f um apart, not one keep-out" [expr {$lane - 1}] $lane $gap]
    }
  }
  set previous_right [$bank(cdf_odd) xMax]
}
if {$previous_right ne ""} {
  set strip [um [expr {[$core xMax] - $previous_right}]]
  puts [format "check_floorplan: east strip %.2f um" $strip]
  if {$strip < 20.0 || $strip > 30.0} {
    fail [format "east strip %.2f um is not about 25 um" $strip]
  }
}

# Keep the top straps' via stacks out of the bank channels: no M7 strap, and
# so no via from M8, may stand between a lane's banks
set channels {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $macros $lane cdf_even] || ![dict exists $macros $lane cdf_odd]} continue
  set even [[dict get $macros $lane cdf_even] getBBox]
  set odd [[dict get $macros $lane cdf_odd] getBBox]
  lappend channels [list $lane [$even xMax] [$even yMin] [$odd xMin] [$even yMax]]
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
        if {$layer ni {M6 M7}} continue
      } elseif {[[$shape getTechLayer] getName] ne "M7"} {
        continue
      }
      foreach channel $channels {
        lassign $channel lane x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          fail [format "%s %s at (%.2f, %.2f) lands in lane %d's bank channel" $name [expr {[$shape isVia] ? "via" : "strap"}] [um [$shape xMin]] [um [$shape yMin]] $lane]
          break
        }
      }
    }
  }
}

puts "check_floorplan: [llength $channels] bank channels clear of M7 straps and their vias"

# Keep every standard cell out of the macros' keep-outs
set halo [expr {round($keepout * $dbu) - 1}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keep $blocked {
    lassign $keep name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
puts "check_floorplan: $intruders cells in keep-outs"

# Check the pin sides, lane order and the clock in the middle of the north edge
set lane_top {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "port $name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $signal_top_layer] getRoutingLevel]} {
    fail "port $name is on $layer, above $signal_top_layer"
  }
  switch -glob $name {
    sym_* - retry_* { set side west }
    axis_* { set side east }
    default { set side north }
  }
  set on [dict create \
    west [expr {[$box xMin] == [$die xMin]}] \
    east [expr {[$box xMax] == [$die xMax]}] \
    north [expr {[$box yMax] == [$die yMax]}]]
  if {![dict get $on $side]} {
    fail "port $name is not on the $side edge"
  }
  set lane ""
  if {[regexp {^(sym_valid|sym_ready|retry_valid|retry_ready)\[([0-9]+)\]$} $name -> kind index]} {
    set lane $index
  } elseif {[regexp {^sym_data\[([0-9]+)\]$} $name -> bit]} {
    set lane [expr {$bit / 32}]
  } elseif {[regexp {^retry_data\[([0-9]+)\]$} $name -> bit]} {
    set lane [expr {$bit / 16}]
  }
  if {$lane ne ""} {
    dict lappend lane_top $lane [list [$box yMin] [$box yMax]]
  }
  if {$name eq "clk"} {
    set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
    if {abs($offset) > 1.0} {
      fail [format "clk stands %.2f um from the middle of the north edge" $offset]
    }
  }
}
for {set lane 1} {$lane < [dict size $lane_top]} {incr lane} {
  set below [tcl::mathfunc::max {*}[lmap span [dict get $lane_top [expr {$lane - 1}]] {lindex $span 1}]]
  set above [tcl::mathfunc::min {*}[lmap span [dict get $lane_top $lane] {lindex $span 0}]]
  if {$below >= $above} {
    fail "lane $lane's west pins do not lie north of lane [expr {$lane - 1}]'s"
  }
}
puts "check_floorplan: [llength [$block getBTerms]] ports checked"

# Check the supply pins: M9 pieces inside the 16 um bump square of their own net
set bumps {}
for {set i 0} {25 + 50 * $i + 8 <= [um [$die xMax]]} {incr i} {
  for {set j 0} {25 + 50 * $j + 8 <= [um [$die yMax]]} {incr j} {
    dict set bumps $i,$j 0
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    fail "$name has no supply pins"
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
        set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        set i [expr {round(($x - 25) / 50)}]
        set j [expr {round(($y - 25) / 50)}]
        set inside [expr {[um [$shape xMin]] >= 25 + 50 * $i - 8 && [um [$shape xMax]] <= 25 + 50 * $i + 8 &&
                          [um [$shape yMin]] >= 25 + 50 * $j - 8 && [um [$shape yMax]] <= 25 + 50 * $j + 8}]
        set own [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        if {$layer ne "M9" || !$inside || $own ne $name || ![dict exists $bumps $i,$j]} {
          fail [format "%s pin at (%.2f, %.2f) on %s is not on a %s bump's M9" $name $x $y $layer $name]
          continue
        }
        dict incr bumps $i,$j
      }
    }
  }
}
dict for {site count} $bumps {
  if {$count == 0} {
    fail "bump $site has no supply pin"
  }
}
puts "check_floorplan: [dict size $bumps] bumps checked"

# Keep M8 and M9 for the supplies, and signal routing to M7 and below
if {$signal_top_layer ne "M7"} {
  fail "the flow routes signals up to $signal_top_layer, not M7"
}
set routed_segments 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    fail "signal net [$net getName] has special wiring"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      incr routed_segments
      if {[[$decoder getLayer] getRoutingLevel] > 7} {
        fail "signal net [$net getName] is routed on [[$decoder getLayer] getName]"
        break
      }
    }
  }
}
puts "check_floorplan: $routed_segments routed wire segments of signal nets checked for M8 and M9"

# Trace a chain through buffers from a net to the next scan input or port
proc next_link {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFHx* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[string match BUFx* $master] || [string match HB*x* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
  }
  return {}
}

# Follow a clock net back to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Check the scan chains: eight, each from its scan input to its scan output
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    incr scan_flops
    set se [[$inst findITerm SE] getNet]
    if {$se eq "NULL" || [clock_port $se] ne "scan_en"} {
      fail "[$inst getName] has SE off scan_en"
    }
  }
}
set lengths {}
set visited 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set link [next_link [$bterm getNet]]
  set length 0
  set domains {}
  set last ""
  while {[lindex $link 0] eq "flop"} {
    set flop [lindex $link 1]
    incr length
    dict set domains [clock_port [[$flop findITerm CLK] getNet]] 1
    set last $flop
    set link [next_link [[$flop findITerm QN] getNet]]
    if {$length > $scan_flops} {
      fail "chain $chain loops"
      break
    }
  }
  if {$link ne [list port "scan_out\[$chain\]"]} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  set expected [expr {$chain == 7 ? "ring_clk" : "clk"}]
  if {[dict keys $domains] ne [list $expected]} {
    fail "chain $chain holds the domains [dict keys $domains], not $expected alone"
  }
  if {$last ne ""} {
    set data [[$last findITerm D] getNet]
    set foreign [llength [$data getBTerms]]
    foreach iterm [$data getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match SDFHx* [[$driver getMaster] getName]] &&
          [clock_port [[$driver findITerm CLK] getNet]] ne $expected} {
        set foreign 1
      }
    }
    if {$foreign} {
      fail "chain $chain ends on [$last getName], a synchronizer's first stage"
    }
  }
  puts "check_floorplan: chain $chain holds $length flip-flops"
  lappend lengths $length
  incr visited $length
}
if {$visited != $scan_flops} {
  fail "the chains hold $visited of $scan_flops scan flip-flops"
}
set core_chains [lrange $lengths 0 6]
set longest [tcl::mathfunc::max {*}$core_chains]
set shortest [tcl::mathfunc::min {*}$core_chains]
if {$longest == 0 || ($longest - $shortest) > 0.10 * $longest} {
  fail "chains 0 to 6 range from $shortest to $longest flip-flops, not within 10 %"
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
