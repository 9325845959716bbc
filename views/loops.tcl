# Common clock insertion of the same-cycle loops

set corner $::env(CORNER)
set build_dir $::env(VIEW_BUILD)
set output $::env(OUT)
set flavours [expr {[info exists ::env(VT_FLAVOURS)] ? $::env(VT_FLAVOURS) : "LVT"}]
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set work_dir [file dirname $output]
file mkdir $work_dir

# Read the corner's cells, the SRAM views and the routed block
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1010
foreach flavour $flavours {
  foreach group {INVBUF AO OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $build_dir/final.odb
read_spef $build_dir/views/mahogany_tgp_$corner.spef

# Read the functional constraints without input drivers and output loads,
# then time at the comparison's point: no clock uncertainty, 20 ps at every
# input and clock pin, and the constraints' own output loads
set source [open constraints/func$sdc_suffix.sdc]
set undriven_path $work_dir/func_$corner.sdc
set undriven [open $undriven_path w]
set loads {}
foreach line [split [read $source] \n] {
  if {[string match set_load* $line]} {
    lappend loads $line
  } elseif {![string match set_driving_cell* $line]} {
    puts $undriven $line
  }
}
close $source
close $undriven
set ::clock_tree_built 1
read_sdc $undriven_path
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition 20 [all_inputs]
foreach line $loads {
  eval $line
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
puts "loops: $build_dir, $corner, $flavours, constraints/func$sdc_suffix.sdc"

# Name the interface pairs that a neighbour can close into a loop within one
# cycle: the outputs that it reads and the inputs that it drives from them
set lanes [llength [get_ports {sym_ready[*]}]]
set lane_width [expr {[llength [get_ports {sym_data[*]}]] / $lanes}]
set pairs [list [list "axis_tvalid to axis_tready" {axis_tvalid} {axis_tready}]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set name "retry_valid\[$lane\] to retry_ready\[$lane\]"
  lappend pairs [list $name [list "retry_valid\[$lane\]"] [list "retry_ready\[$lane\]"]]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set inputs [list "sym_valid\[$lane\]"]
  for {set bit [expr {$lane * $lane_width}]} {$bit < ($lane + 1) * $lane_width} {incr bit} {
    lappend inputs "sym_data\[$bit\]"
  }
  set name "sym_ready\[$lane\] to sym_valid\[$lane\], sym_data\[[expr {$bit - 1}]:[expr {$lane * $lane_width}]\]"
  lappend pairs [list $name [list "sym_ready\[$lane\]"] $inputs]
}
lappend pairs [list "ring_out to ring_in" \
  [lmap port [get_ports {ring_out_valid ring_out_data[*]}] {get_full_name $port}] \
  [lmap port [get_ports {ring_in_valid ring_in_data[*]}] {get_full_name $port}]]

# Find the register that launches an output's latest path, and the one that
# captures an input's worst setup path. A path end is used before the next
# search, which frees it.
proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} {
      return [get_full_name $candidate]
    }
  }
  error "loops: [get_full_name $cell] has no register clock pin"
}

proc launching {port} {
  set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    error "loops: $port has no latest path"
  }
  set arrival [expr {1e12 * [$path_end data_arrival_time]}]
  return [list $arrival [register_clock_pin [get_property $path_end startpoint]]]
}

proc capturing {port} {
  set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq "" || ![$path_end is_check]} {
    error "loops: $port has no setup path to a register"
  }
  set slack [expr {1e12 * [$path_end slack]}]
  return [list $slack [register_clock_pin [get_property $path_end endpoint]]]
}

# Walk the clock net drivers back from a register's clock pin to the clock
# port, and count the inverting cells on the way
proc clock_drivers {clock_pin} {
  if {[info exists ::drivers_of($clock_pin)]} {
    return $::drivers_of($clock_pin)
  }
  set drivers {}
  set pin [get_pins $clock_pin]
  while {1} {
    set net [get_nets -of_objects $pin]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports]} {
      set ::drivers_of($clock_pin) [linsert $drivers 0 [get_full_name [lindex $ports 0]]]
      return $::drivers_of($clock_pin)
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "loops: [get_full_name $net] has [llength $driver] drivers"
    }
    set drivers [linsert $drivers 0 [get_full_name $driver]]
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      set inputs [lsearch -all -inline -regexp [lmap input $inputs {get_full_name $input}] {/(CLK|clk|A)$}]
    }
    if {[llength $inputs] != 1} {
      error "loops: cannot tell the clock input of [get_full_name $cell]"
    }
    set pin [get_pins [lindex $inputs 0]]
  }
}

proc inverted {pin_names} {
  set count 0
  foreach name $pin_names {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(CK)?INV} [get_property $cell ref_name]]} {
      incr count
    }
  }
  return [expr {$count % 2}]
}

# The last clock tree pin common to both registers, with its late and early
# arrival of the clock's rising edge. Their difference is what flat timing
# gives back on a path between the two.
proc common_point {launch capture} {
  set first [clock_drivers $launch]
  set second [clock_drivers $capture]
  set common ""
  foreach a $first b $second {
    if {$a ne $b} break
    set common $a
  }
  if {$common eq ""} {
    error "loops: $launch and $capture share no clock source"
  }
  set tree [lrange $first 0 [lsearch -exact $first $common]]
  set edge [expr {[inverted $tree] ? "fall" : "rise"}]
  if {[llength [get_ports -quiet $common]]} {
    set late 0.0
    set early 0.0
  } else {
    set late [get_property [get_pins $common] arrival_max_$edge]
    set early [get_property [get_pins $common] arrival_min_$edge]
  }
  return [list $common $edge $late $early [expr {$late - $early}] [llength $tree]]
}

# Write one line a pair: the worst combination, the least credit over every
# launching and capturing register of the pair, and their counts
set table [open $output.new w]
puts $table [join {pair output launch input capture common edge late_ps early_ps credit_ps depth
  least_credit_ps least_launch least_capture least_common launches captures} \t]
foreach pair $pairs {
  lassign $pair name outputs inputs
  set launches {}
  set latest ""
  foreach port $outputs {
    lassign [launching $port] arrival register
    dict set launches $register 1
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $port $register]
    }
  }
  set captures {}
  set worst ""
  foreach port $inputs {
    lassign [capturing $port] slack register
    dict set captures $register 1
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $port $register]
    }
  }
  lassign [common_point [lindex $latest 2] [lindex $worst 2]] common edge late early credit depth
  set least [list $credit [lindex $latest 2] [lindex $worst 2] $common]
  foreach launch [dict keys $launches] {
    foreach capture [dict keys $captures] {
      set point [common_point $launch $capture]
      if {[lindex $point 4] < [lindex $least 0]} {
        set least [list [lindex $point 4] $launch $capture [lindex $point 0]]
      }
    }
  }
  puts $table [join [list $name [lindex $latest 1] [lindex $latest 2] [lindex $worst 1] [lindex $worst 2] \
    $common $edge [format %.2f $late] [format %.2f $early] [format %.2f $credit] $depth \
    [format %.2f [lindex $least 0]] [lindex $least 1] [lindex $least 2] [lindex $least 3] \
    [dict size $launches] [dict size $captures]] \t]
  puts "loops: $name: common $common ([format %.2f $late] late, [format %.2f $early] early),\
    credit [format %.2f $credit] ps, least [format %.2f [lindex $least 0]] ps at [lindex $least 3]\
    over [dict size $launches] x [dict size $captures] registers"
}
close $table
file rename -force $output.new $output
puts "loops: wrote $output"
