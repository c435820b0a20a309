# Antenna repair

set stage antenna
source flow/load.tcl

# Report the worst setup and hold slack of each mode and corner
proc report_scene_slack {file} {
  set summary [open $file w]
  puts $summary [format "%-12s %10s %10s %8s %10s %8s" scene setup_ns tns_ns failing hold_ns failing]
  foreach scene [lmap item [get_scenes] {get_name $item}] {
    set line [list $scene]
    foreach delay {max min} {
      set worst [lindex [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      set failing [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach end $failing {
        set total [expr {$total + [get_property $end slack]}]
      }
      lappend line [format %.3f [get_property $worst slack]] [format %.3f $total] [llength $failing]
    }
    lassign $line scene setup tns failing hold hold_tns hold_failing
    puts $summary [format "%-12s %10s %10s %8d %10s %8d" $scene $setup $tns $failing $hold $hold_failing]
    stage_note "$scene: setup $setup ns (total $tns over $failing endpoints), hold $hold ns ($hold_failing failing)"
  }
  close $summary
}

# Open the globally routed design at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $build/route_global/$design.odb
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Add scan shift at both corners
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set block [ord::get_db_block]
stage_note "loaded route_global"

# Check the global routes against the antenna rules
set before [check_antennas -report_file $reports/antenna_before.txt]
stage_note "$before nets break the antenna rules on the global routes"

# Add diodes with a margin on the ratios
# Rerouted nets in later rounds can grow, so the repair keeps each ratio well below its limit.
set count [llength [$block getInsts]]
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
stage_note "antenna repair added [expr {[llength [$block getInsts]] - $count}] cells"
global_connect
check_placement -verbose

# Check again and time the result
set after [check_antennas -report_file $reports/antenna_after.txt]
stage_note "$after nets break the antenna rules after repair"
estimate_parasitics -global_routing
report_clock_slack $reports/antenna_slack.txt
report_scene_slack $reports/antenna_scenes.txt

save_stage
