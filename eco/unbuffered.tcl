# Trial 1 of the BIST compare ECO on estimated parasitics
#
# Runs the ECO's own edit, placement and incremental global route
# (eco/route.tcl, stopped where ECO_GROUTE_ONLY stops it, before the detailed
# route) on the plan given in ECO_PLAN, then reports on the global route's
# parasitics: slew and capacitance violations, the worst setup at the slow
# corner, and the wire length of every test-word net. These are estimates,
# not routed figures. make signoff does not read this script.
#
# Environment: ECO_START (release 1.1's final database), ECO_PLAN, FLOW_BUILD
# (the folder for this run's files).

set ::env(ECO_GROUTE_ONLY) 1

# eco/route.tcl ends its session with exit after the global route; keep the
# session open to report on it
rename exit route_exit
proc exit {args} {
  return -code error unbuffered_groute_done
}
if {[catch {source eco/route.tcl} message] && $message ne "unbuffered_groute_done"} {
  puts "unbuffered: eco/route.tcl failed: $message"
  route_exit 1
}
rename exit {}
rename route_exit exit
if {$message ne "unbuffered_groute_done"} {
  puts "unbuffered: eco/route.tcl did not stop at the global route"
  exit 1
}

set file [open $::env(ECO_PLAN)]
set plan [json::json2dict [read $file]]
close $file
set words [dict get $plan words]

# Slew and capacitance violations on the estimated wires
puts "unbuffered: slew_violations [sta::max_slew_violation_count]"
puts "unbuffered: capacitance_violations [sta::max_capacitance_violation_count]"
set checks $build_dir/unbuffered_checks.txt
sta::redirect_file_begin $checks
report_check_types -max_slew -max_capacitance -violators -digits 1
sta::redirect_file_end
set file [open $checks]
set text [read $file]
close $file
puts $text

# Sort the listed pins by the net they sit on: a test-word net or another
set block [ord::get_db_block]
set on_word [dict create]
foreach word $words {
  dict set on_word $word 1
}
set section ""
foreach line [split $text \n] {
  if {$line in {"max slew" "max capacitance"}} {
    set section [lindex $line 1]
    dict set sorted $section {word 0 other 0 nets {}}
    continue
  }
  if {$section eq "" || ![string match *VIOLATED* $line]} {
    continue
  }
  set path [split [string map {\\ {}} [lindex $line 0]] /]
  set inst [$block findInst [join [lrange $path 0 end-1] /]]
  if {$inst eq "NULL"} {
    puts "unbuffered: cannot find the cell of [lindex $line 0]"
    exit 1
  }
  set net [[$inst findITerm [lindex $path end]] getNet]
  if {[dict exists $on_word [$net getName]]} {
    dict with sorted $section {incr word}
  } else {
    dict with sorted $section {incr other; lappend nets [$net getName]}
  }
}
foreach section {slew capacitance} {
  set count [expr {$section eq "slew" ? [sta::max_slew_violation_count] : [sta::max_capacitance_violation_count]}]
  if {![info exists sorted] || ![dict exists $sorted $section]} {
    if {$count} {
      puts "unbuffered: $count $section violations, but the check report has no $section section"
      exit 1
    }
    dict set sorted $section {word 0 other 0 nets {}}
  }
  dict with sorted $section {
    set others [expr {$other ? " ([join [lsort -unique $nets] {, }])" : ""}]
    puts "unbuffered: listed $section violations $word on test-word nets, $other on others$others"
  }
}

# Worst setup at the slow corner, overall and at the fail flags
set slow [sta::find_scene slow]
puts "unbuffered: setup_wns_ps [format %.2f [expr {1e12 * [sta::worst_slack_scene $slow max]}]]"
set flags [get_pins -hierarchical *u_lane*bist_fail*/D]
set flag_slack {}
foreach path [find_timing_paths -path_delay max -scenes slow -to $flags -group_path_count 20 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$flag_slack eq "" || $slack < $flag_slack} {
    set flag_slack $slack
  }
}
if {$flag_slack eq ""} {
  puts "unbuffered: no timed path reaches the [llength $flags] fail flags"
  exit 1
}
puts "unbuffered: fail_flags [llength $flags]"
puts "unbuffered: flag_setup_wns_ps [format %.2f $flag_slack]"
report_checks -path_delay max -scenes slow -to $flags -fields {slew cap fanout} -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -format end

# Wire length of each test-word net on the global route, longest first
set lengths {}
set report $build_dir/unbuffered_wire_length.txt
report_wire_length -net [get_nets $words] -global_route -file $report
set file [open $report]
foreach line [split [read $file] \n] {
  # "grt: NET TOTAL_WL #PINS ...", with spaces or commas between fields
  set fields [regexp -all -inline {[^\s,]+} $line]
  if {[lindex $fields 0] eq "grt:" && [lindex $fields 1] in $words} {
    lappend lengths [list [lindex $fields 1] [lindex $fields 2]]
  }
}
close $file
if {[llength $lengths] != [llength $words]} {
  puts "unbuffered: read [llength $lengths] wire lengths from $report for [llength $words] test-word nets"
  exit 1
}
set lengths [lsort -real -decreasing -index 1 $lengths]
puts "unbuffered: test_word_nets [llength $words]"
foreach item [lrange $lengths 0 9] {
  lassign $item name length
  set net [[ord::get_db_block] findNet $name]
  set loads [expr {[llength [$net getITerms]] - 1}]
  puts "unbuffered: test-word net $name global route $length um, $loads loads"
}
lassign [lindex $lengths 0] name length
puts "unbuffered: longest_test_word_net_um $length ($name)"
