# BIST compare ECO: repair of the routed result by threshold swaps
source flow/setup.tcl

read_db $build_dir/7_eco.odb
set_flow_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Time on the check step's extraction of this database
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_eco_routed.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_eco_routed.spef
}

# Swap threshold flavours only. The flavours share a footprint and pins, so
# no start cell moves and no wire changes.
set goal $::env(ECO_SETUP_GOAL_PS)
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $goal -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: the repair added $name"
  }
  if {[dict get $before $name] ne [[$inst getMaster] getName]} {
    puts "eco: [dict get $before $name] -> [[$inst getMaster] getName] $name"
    incr swapped
  }
}
puts "eco: $swapped cells swapped"
write_db $build_dir/7_eco.odb
