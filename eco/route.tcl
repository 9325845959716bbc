# BIST compare ECO: netlist edit, placement of the new cells and route
source flow/setup.tcl
source flow/report.tcl
package require json

set start $::env(ECO_START)
set plan_file $::env(ECO_PLAN)
read_db $start
set_flow_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
  -clock $clock_bottom_layer-$signal_top_layer
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set file [open $plan_file]
set plan [json::json2dict [read $file]]
close $file

# Note each cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
remove_fillers

# Add the test-word cells and buffers, each at the middle of the cells named
# beside it in the plan
set touched {}
foreach cell [dict get $plan cells] {
  set name [dict get $cell name]
  set xs {}
  set ys {}
  foreach near [dict get $cell near] {
    lassign [[$block findInst $near] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] $name]
  set net [odb::dbNet_create $block [dict get $cell output]]
  [$inst findITerm Y] connect $net
  dict for {term source} [dict get $cell inputs] {
    [$inst findITerm $term] connect [$block findNet $source]
    dict set touched $source 1
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
  dict set touched [dict get $cell output] 1
}
puts "eco: [llength [dict get $plan cells]] new cells"

# Move each compare input from the select's output to the test word
foreach rewire [dict get $plan rewires] {
  set inst [$block findInst [dict get $rewire inst]]
  set iterm [$inst findITerm [dict get $rewire term]]
  if {[[$iterm getNet] getName] ne [dict get $rewire old]} {
    error "eco: [dict get $rewire pin] is not on [dict get $rewire old]"
  }
  set net [$block findNet [dict get $rewire new]]
  $iterm disconnect
  $iterm connect $net
  dict set touched [dict get $rewire old] 1
  dict set touched [dict get $rewire new] 1
}
puts "eco: [llength [dict get $plan rewires]] compare inputs moved"
global_connect

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "eco: legalization moved $moved cells of the start"
}

# Remove the wires of every net whose pins changed and route again
set destroyed 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $destroyed nets to route again, [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

# Judge the edit on the global route before routing in detail
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_stage eco_groute
set flags [get_pins -hierarchical *bist_fail*/D]
report_checks -path_delay max -scenes slow -to $flags -group_path_count 3 -format end
report_checks -path_delay max -scenes slow -to $flags -fields {slew cap fanout} -digits 1
if {[info exists ::env(ECO_GROUTE_ONLY)]} {
  write_db $build_dir/eco_groute.odb
  exit
}

# Route in detail. The incremental global route hands guides for every net,
# so this route covers the whole die, as the release 1.1 ECO did.
detailed_route -output_drc $build_dir/eco_route_drc.rpt -verbose 1
check_placement
global_connect
puts "eco: [drt::detailed_route_num_drvs] markers after the route"
write_db $build_dir/7_eco.odb
