# Antenna repair

set stage antenna
source flow/load.tcl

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
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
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

save_stage
