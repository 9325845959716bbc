# Floorplan
source flow/setup.tcl
source flow/scan.tcl

read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set tech_db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized area, each flip-flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regsub {^DFFHQN(x[0-9]+)} [$master getName] {SDFH\1} twin]} {
    set master [$tech_db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Keep the outline fixed at RTL freeze (commit 8a824e0), which sized the core
# for 56 % utilization at 3:2 as 67 steps of 2.16 um (eight rows, 45 M4
# tracks, so that macros standing on either core edge have their pins on
# track) by 3,997 sites. Later RTL changes raise the utilization instead.
set step 2.16
set site_width 0.054
set core_height [expr {67 * $step}]
set core_width [expr {3997 * $site_width}]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Record the figures
set report [open $build_dir/2_floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

# Find the macros of each lane
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_lane\\?\[([0-9]+)\\?\]\..*\.(cdf_even|cdf_odd|tile_buf)\.} [$inst getName] -> lane role]} {
    dict set macros $lane $role $inst
  }
}
set lanes [dict size $macros]

# Cut the core into vertical lane slices between a west strip of 10 um for the
# symbol inputs and an east strip of 25 um for the packetizer.
set west_strip 10.0
set east_strip 25.0
set keepout 2.16
set slice [expr {($core_width - $west_strip - $east_strip) / $lanes}]
set bank_width [expr {[[[dict get $macros 0 cdf_even] getMaster] getWidth] / double($dbu)}]
set tile_height [expr {[[[dict get $macros 0 tile_buf] getMaster] getHeight] / double($dbu)}]
set channel [expr {$slice - 2 * $bank_width - $keepout}]
puts [format "floorplan: %d lanes, slice %.2f um, bank channel %.2f um" $lanes $slice $channel]
if {$channel < 14.0} {
  error "floorplan: $lanes lanes leave a bank channel of [format %.2f $channel] um, under 14 um"
}

# Stand the banks on the south edge with their pin edges facing across the
# channel, and each tile buffer on the north edge above its odd bank with its
# pins toward the lane. Neighbouring lanes' banks meet on their pinless edges.
set core_x [expr {$margin + $west_strip}]
set core_top [expr {$margin + $core_height}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set left [expr {$core_x + $lane * $slice + $keepout / 2}]
  set right [expr {$core_x + ($lane + 1) * $slice - $keepout / 2 - $bank_width}]
  place_macro -macro_name [[dict get $macros $lane cdf_even] getName] \
    -location [list $left $margin] -orientation MY
  place_macro -macro_name [[dict get $macros $lane cdf_odd] getName] \
    -location [list $right $margin] -orientation R0
  place_macro -macro_name [[dict get $macros $lane tile_buf] getName] \
    -location [list $right [expr {$core_top - $tile_height}]] -orientation R0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Place a run of pins along one edge from a start, skipping spans in use
proc place_pin_run {names layer edge start pitch {skip {}}} {
  set position $start
  foreach name $names {
    foreach span $skip {
      lassign $span low high
      if {$position > $low && $position < $high} {
        set position [expr {$pitch > 0 ? $high : $low}]
      }
    }
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# Put symbol and retry ports on the west edge, lane 0 to the south
set band [expr {$core_height / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [list sym_valid\[$lane\] sym_ready\[$lane\]]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names sym_data\[[expr {32 * $lane + $bit}]\]
  }
  lappend names retry_valid\[$lane\] retry_ready\[$lane\]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names retry_data\[[expr {16 * $lane + $bit}]\]
  }
  set pitch [expr {0.048 * floor($band / ([llength $names] + 2) / 0.048)}]
  set start [expr {$margin + $lane * $band + ($band - $pitch * ([llength $names] - 1)) / 2}]
  place_pin_run $names M4 west [expr {0.048 * round($start / 0.048)}] $pitch
}

# Put the output stream on the east edge
set names {axis_tvalid axis_tready axis_tlast}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend names axis_tkeep\[$bit\]
}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend names axis_tdata\[$bit\]
}
set pitch 0.96
set start [expr {$die_height / 2 - $pitch * ([llength $names] - 1) / 2}]
place_pin_run $names M4 east [expr {0.048 * round($start / 0.048)}] $pitch

# Put the clock in the middle of the north edge, and the ring, test and reset
# ports westward from it, clear of the tile buffers
set tile_spans {}
dict for {lane roles} $macros {
  set box [[dict get $roles tile_buf] getBBox]
  lappend tile_spans [list [expr {[$box xMin] / double($dbu) - $keepout}] [expr {[$box xMax] / double($dbu) + $keepout}]]
}
set middle [expr {0.048 * round($die_width / 2 / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary
set names {ring_clk ring_rst_n ring_in_valid}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend names ring_in_data\[$bit\]
}
lappend names ring_out_valid
for {set bit 0} {$bit < 16} {incr bit} {
  lappend names ring_out_data\[$bit\]
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend names ring_node_id\[$bit\]
}
lappend names rst_n test_mode scan_en
for {set chain 0} {$chain < 8} {incr chain} {
  lappend names scan_in\[$chain\] scan_out\[$chain\]
}
place_pin_run $names M5 north [expr {$middle - 0.96}] -0.48 $tile_spans

# Insert taps and end caps, cutting rows within the keep-out of every macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keepout -halo_width_y $keepout

# Remove the synthesis buffers, which ABC strings into slow chains on high
# fanout nets. Placement repair buffers those nets again.
remove_buffers

# Swap every flip-flop for its scan twin
swap_scan_flops

write_db $build_dir/2_floorplan.odb
