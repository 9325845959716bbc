# Hand-off views

# Each session loads one corner only, because a timing model written with
# several corners loaded takes the slow clock-to-output at the fast corner.
# A corner view is SS, TT or FF, and an SDC view is the name of its mode.
set view $::env(VIEW)
set corner [expr {$view in {func shift} ? "SS" : $view}]
set design mahogany_tgp
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set views_dir $build_dir/views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
file mkdir $views_dir

# Read the corner's cells and the SRAM views
suppress_message STA 1212
suppress_message STA 1140
foreach group {INVBUF AO OA SIMPLE} {
  set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
  read_liberty $lib_dir/asap7sc7p5t_${group}_LVT_${corner}_nldm_$date.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $build_dir/final.odb

# Extract the routed wires, or take the slow corner's extraction for an SDC
set spef $views_dir/${design}_SS.spef
if {$view in {func shift}} {
  read_spef $spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $views_dir/${design}_$corner.spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "views: extraction gave no $spef"
  }
  puts "views: wrote $spef"

  # Time the model on the extracted wires, which extraction alone does not load
  read_spef $spef
}

# Write each mode's constraints as timed on the built tree
set ::clock_tree_built 1
if {$view in {func shift}} {
  read_sdc constraints/$view.sdc
  write_sdc -no_timestamp $views_dir/${design}_$view.sdc
  puts "views: wrote $views_dir/${design}_$view.sdc"
  exit
}

# Write the timing model from the functional constraints without their input
# drivers and output loads, which the model would otherwise count into every
# arc on top of the chip's own
set source [open constraints/func.sdc]
set undriven [open $views_dir/func_undriven.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line] && ![string match set_load* $line]} {
    puts $undriven $line
  }
}
close $source
close $undriven
read_sdc $views_dir/func_undriven.sdc
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "views: wrote $views_dir/${design}_$corner.lib"

# Write the abstract and the netlist once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views_dir/$design.v
  puts "views: wrote $views_dir/$design.lef and $views_dir/$design.v"
}
