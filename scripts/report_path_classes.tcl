# Failing paths by class

set stage path_classes
source flow/load.tcl

set from_stage $::env(CLASS_STAGE)
set depth $::env(CLASS_DEPTH)
load_stage $from_stage

# Time a layout with clock trees on its propagated clocks
set propagated [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_constraints
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set derate $::env(TIMING_DERATE)
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
estimate_parasitics -placement

# Name a register or port by its first levels of hierarchy
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return "port"
  }
  set parts [split [regsub {/[^/]+$} $name {}] .]
  set parts [lrange $parts 0 end-1]
  if {[llength $parts] == 0} {
    return "top"
  }
  return [join [lrange $parts 0 [expr {$::depth - 1}]] .]
}

# Location of the instance behind a pin, in microns
proc location {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    return [list [dbu [$box xMin]] [dbu [$box yMin]]]
  }
  set inst [[ord::get_db_block] findInst [regsub {/[^/]+$} $name {}]]
  if {$inst eq "NULL"} {
    return {0 0}
  }
  return [lmap value [centre $inst] {dbu $value}]
}

# Collect the failing endpoints of every group
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
stage_note "[llength $ends] failing endpoints after $from_stage"
array set worst {}
array set count {}
array set levels {}
array set distance {}
array set example {}
foreach end $ends {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set group [get_property [get_property $end endpoint_clock] name]
  set key "$group [unit_of $start] [unit_of $finish]"
  set slack [get_property $end slack]
  set points [get_property $end points]
  set depth_here 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
      incr depth_here
    }
  }
  lassign [location $start] x1 y1
  lassign [location $finish] x2 y2
  set span [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
    set levels($key) $depth_here
    set distance($key) $span
    set example($key) "[get_full_name $start] -> [get_full_name $finish]"
  }
  incr count($key)
}

# Write one row a class, worst first
set rows {}
foreach key [array names worst] {
  lappend rows [list $key $worst($key)]
}
set out [open $reports/path_classes_$from_stage.txt w]
puts $out [format "%-10s %-36s %-36s %6s %8s %6s %8s  %s" clock start_unit end_unit ends worst_ns levels span_um worst_path]
foreach row [lsort -real -index 1 $rows] {
  set key [lindex $row 0]
  lassign $key group start finish
  puts $out [format "%-10s %-36s %-36s %6d %8.3f %6d %8.0f  %s" $group $start $finish $count($key) $worst($key) \
    $levels($key) $distance($key) $example($key)]
}
close $out
stage_note "wrote $reports/path_classes_$from_stage.txt with [llength $rows] classes"
