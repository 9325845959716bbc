# Clock arrival at the registers

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/final.odb"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/flow/views"}]
set constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read one corner's cells, as the hand-off views do
suppress_message STA 1212
suppress_message STA 1140
foreach group {INVBUF AO OA SIMPLE} {
  set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
  read_liberty $lib_dir/asap7sc7p5t_${group}_LVT_${corner}_nldm_$date.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Read the routed database with its extracted parasitics
read_db $database
read_spef $views/mahogany_tgp_$corner.spef
set ::clock_tree_built 1
read_sdc $constraints
puts "clock_latency: $database, corner $corner, $views/mahogany_tgp_$corner.spef, $constraints"

# Collect the registers on port paths. Clocks, resets and the test inputs
# held by case analysis are not data ports.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk ring_clk rst_n ring_rst_n test_mode scan_en}} {
    lappend data_inputs $port
  }
}
set port_instances {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_instances [get_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 100000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set start [get_property $path_end startpoint]
  if {![$start is_top_level_port]} {
    dict set port_instances [get_name [get_cells -of_objects $start]] 1
  }
}
puts "clock_latency: [dict size $port_instances] registers on port paths"

# Sort every register clock pin by clock and kind
set groups {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "clock_latency: [get_full_name $pin] has [llength $clocks] clocks, left out"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set kind [expr {[string match fakeram* $master] ? "sram" : "registers"}]
  dict lappend groups "$clock $kind" [list $early $late]
  if {$kind eq "registers" && [dict exists $port_instances [get_name $cell]]} {
    dict lappend groups "$clock port_registers" [list $early $late]
  }
}

# Report each group: early and late extremes and the mean of the midpoints,
# which is how the port budgets count the arrival
puts [format "clock_latency: %-9s %-15s %6s %8s %8s %8s %8s %8s" clock group pins clk_pin min_early mean max_late mid_spread]
foreach clock {clk ring_clk} {
  set source [get_property [sta::find_pin $clock] arrival_max_rise]
  foreach kind {registers port_registers sram} {
    if {![dict exists $groups "$clock $kind"]} continue
    set pairs [dict get $groups "$clock $kind"]
    set earliest 1e9
    set latest -1e9
    set sum 0.0
    set low 1e9
    set high -1e9
    foreach pair $pairs {
      lassign $pair early late
      set middle [expr {($early + $late) / 2.0}]
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
      set low [expr {min($low, $middle)}]
      set high [expr {max($high, $middle)}]
      set sum [expr {$sum + $middle}]
    }
    puts [format "clock_latency: %-9s %-15s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $kind [llength $pairs] \
      $source $earliest [expr {$sum / [llength $pairs]}] $latest [expr {$high - $low}]]
  }
}
