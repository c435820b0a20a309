# Slack of the change's new paths

set stage eco_paths
source flow/load.tcl

# Open the change level's final database at both corners, with its extracted wires
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $build/final/$design.odb
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
foreach scene {slow shift_slow} {
  read_spef -corner $scene $::env(VIEWS_DIR)/${design}_$::env(SLOW_CORNER).spef
}
foreach scene {fast shift_fast} {
  read_spef -corner $scene $::env(VIEWS_DIR)/${design}_$::env(FAST_CORNER).spef
}

# Collect the nets that the change list drives or moves loads onto
set nets {}
set in [open $::env(ECO_CHANGE_LIST)]
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    net {
      lappend nets [lindex $fields 1]
    }
  }
}
close $in
stage_note "[llength $nets] new nets in the change list"

# Report the worst path through each new net, setup at slow and hold at fast, in each mode
set out [open $reports/eco_paths.txt w]
puts $out [format "%-24s %-6s %-10s %10s %10s  %s" net mode scene setup_ns hold_ns endpoint]
foreach net $nets {
  foreach {mode slow fast} {func slow fast shift shift_slow shift_fast} {
    set setup [lindex [find_timing_paths -through [get_nets $net] -corner $slow -path_delay max -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -through [get_nets $net] -corner $fast -path_delay min -group_path_count 1] 0]
    # A crossing into another clock has no hold check, so it reads "untimed" there
    set setup_slack [expr {$setup eq "" ? "untimed" : [format %.3f [get_property $setup slack]]}]
    set hold_slack [expr {$hold eq "" ? "untimed" : [format %.3f [get_property $hold slack]]}]
    set endpoint [expr {$setup eq "" ? "-" : [get_full_name [get_property $setup endpoint]]}]
    if {$setup ne ""} {
      incr timed($net)
    }
    set line [format "%-24s %-6s %-10s %10s %10s  %s" $net $mode "$slow/$fast" $setup_slack $hold_slack $endpoint]
    puts $out $line
    stage_note $line
  }
  if {![info exists timed($net)]} {
    utl::error FLW 140 "no timed path through $net in either mode"
  }
}
close $out
stage_note "wrote $reports/eco_paths.txt"
