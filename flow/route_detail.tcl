# Detailed route

set stage route_detail
source flow/load.tcl

# Open the antenna-repaired design at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $build/antenna/$design.odb
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
stage_note "loaded antenna"

# Add decap cells where the grid sags most
# Decap goes in before detailed routing, because cells added after it can break the
# spacing to wires that are already there.
set count [llength [$block getInsts]]
analyze_power_grid -net VDD
insert_decap -target_cap $::env(DECAP_CAPACITANCE) -cells $::env(DECAP_CELLS)
global_connect
stage_note "[expr {[llength [$block getInsts]] - $count}] decap cells"
check_placement -verbose

# Route on Metal2 to Metal5, with Metal1 for pin access
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/route_detail_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Count what the router left
set markers 0
if {[file exists $reports/route_detail_drc.rpt]} {
  set in [open $reports/route_detail_drc.rpt]
  set markers [regexp -all {violation type:} [read $in]]
  close $in
}
stage_note "$markers router violations"
set antennas [check_antennas -report_file $reports/route_detail_antenna.txt]
stage_note "$antennas nets break the antenna rules"

# Save before extraction, which drops the router's patches
save_stage

# Extract each corner's wires for the timing here and in the ECO
set folder $build/$stage
extract_parasitics -ext_model_file $::env(RCX_RULES_SLOW)
write_spef $folder/slow.spef
extract_parasitics -ext_model_file $::env(RCX_RULES_FAST)
write_spef $folder/fast.spef
read_spef -corner slow $folder/slow.spef
read_spef -corner fast $folder/fast.spef
report_clock_slack $reports/route_detail_slack.txt
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 3 > $reports/route_detail_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 3 > $reports/route_detail_hold_$corner.txt
}
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 3 > $reports/route_detail_paths.txt
