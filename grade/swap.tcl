# 1.0 GHz grade: threshold swap in place

# Every cell keeps its place, its footprint and its wires: a swapped cell
# differs from its LVT master only in the threshold implant, so the route and
# the extraction of release 1.2 stand, and no cell is added.
source flow/setup.tcl

set start [expr {[info exists ::env(GRADE_START)] ? $::env(GRADE_START) : "build/flow"}]
set grade_dir [expr {[info exists ::env(GRADE_BUILD)] ? $::env(GRADE_BUILD) : "build/grade_1g"}]
set sdc [expr {[info exists ::env(GRADE_SDC)] ? $::env(GRADE_SDC) : "constraints/func_1g.sdc"}]
file mkdir $grade_dir

# Setup goal and hold guard, in ps. The goal leaves room for the change of
# extraction between these views and sign-off's; the guard keeps a swap off
# any pin whose hold slack could not absorb the faster cell.
set setup_goal $::env(GRADE_SETUP_GOAL_PS)
set hold_guard $::env(GRADE_HOLD_GUARD_PS)
set gain_share 0.15
set max_rounds 12

# Read the start and its extraction at both corners, the constraints between
# the two reads as the release's check step does
read_db $start/final.odb
set block [ord::get_db_block]

# Read the SLVT cells beside the LVT ones at both corners
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach {corner tag} {slow SS fast FF} {
  foreach group {INVBUF AO OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_SLVT_${tag}_nldm_$date.lib.gz
  }
}
foreach {corner tag} {slow SS fast FF} {
  read_spef -corner $corner $start/views/mahogany_tgp_$tag.spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
foreach {corner tag} {slow SS fast FF} {
  read_spef -corner $corner $start/views/mahogany_tgp_$tag.spef
}

proc worst_ps {corner side} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}
proc report_state {label} {
  puts [format "grade swap: %s, setup %.2f ps at SS, hold %.2f ps at SS and %.2f ps at FF" $label \
    [worst_ps slow max] [worst_ps slow min] [worst_ps fast min]]
}
report_state "start"

# Swap the slowest LVT logic cells of each path below the goal until the
# estimated gain covers its deficit, then time again. Flip-flops, clock
# cells and the macros keep their masters.
set swapped {}
set skipped_hold {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $setup_goal -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  # Read every path before asking for any pin's slack, because a new search
  # frees the paths found earlier
  set path_data {}
  foreach path $paths {
    set deficit [expr {$setup_goal - [get_property $path slack]}]
    set candidates {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![$pin is_top_level_port] && [$pin is_driver]} {
        set instance [$pin instance]
        set from [lindex $previous 0]
        if {![$from is_top_level_port] && [$from instance] eq $instance} {
          set master [get_property $instance ref_name]
          if {[string match *_ASAP7_75t_L $master] && ![regexp {^(S?DF|DH|DL|ICG)} $master]} {
            lappend candidates [list [get_full_name $instance] [expr {$arrival - [lindex $previous 1]}] \
              [get_full_name $pin]]
          }
        }
      }
      set previous [list $pin $arrival]
    }
    lappend path_data [list $deficit $candidates]
  }
  set path_count [llength $paths]
  unset paths

  set picked {}
  set gains {}
  foreach entry $path_data {
    lassign $entry deficit candidates
    # Count what this round's earlier picks already give the path
    set covered 0.0
    foreach candidate $candidates {
      if {[dict exists $gains [lindex $candidate 0]]} {
        set covered [expr {$covered + [dict get $gains [lindex $candidate 0]]}]
      }
    }
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      if {$covered >= $deficit} {
        break
      }
      lassign $candidate name delay pin
      if {[dict exists $gains $name] || [dict exists $skipped_hold $name]} {
        continue
      }
      if {[get_property [get_pins $pin] slack_min] < $hold_guard} {
        dict set skipped_hold $name 1
        continue
      }
      set gain [expr {$gain_share * $delay}]
      dict set gains $name $gain
      lappend picked $name
      set covered [expr {$covered + $gain}]
    }
  }
  if {![llength $picked]} {
    puts "grade swap: round $round found no cell left to swap on $path_count paths"
    break
  }
  foreach name $picked {
    set instance [get_cells $name]
    set master [get_property $instance ref_name]
    set target [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL]
    replace_cell $instance [lindex [get_lib_cells */$target] 0]
    dict set swapped $name [list $master $target]
  }
  report_state "round $round, $path_count paths below $setup_goal ps, [llength $picked] swapped"
}

# Write the swaps and the database
set file [open $grade_dir/swap.txt w]
dict for {name masters} $swapped {
  puts $file "$name\t[lindex $masters 0]\t[lindex $masters 1]"
}
close $file
puts "grade swap: [dict size $swapped] cells swapped, [dict size $skipped_hold] kept for hold"
report_state "end"

# The goal is what the swap aims at; a path left below it with no LVT logic
# cell to swap is named, and the stage fails only on a setup or hold miss
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $setup_goal -sort_by_slack] {
  puts [format "grade swap: below the goal of %s ps: %s, %.2f ps" $setup_goal \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
if {[worst_ps slow max] < 0 || [worst_ps slow min] < 0 || [worst_ps fast min] < 0} {
  error "grade swap: the swapped database misses setup or hold"
}
write_db $grade_dir/final.odb
write_def $grade_dir/final.def
