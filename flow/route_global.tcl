# Global route

set stage route_global
source flow/load.tcl

# Open the clock-tree design at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $build/cts/$design.odb
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set folder $build/$stage
file mkdir $folder
stage_note "loaded cts"

# Guard the gates that the front end drives
# The front end is a black box with no layout, so in the GDS its output nets have no
# driver diffusion, and the antenna check sees only the gates at their far ends. A diode
# beside each of those gates protects them, whatever the router does.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FE_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master "front_end_diode_$diodes"]
      [$diode findITerm A] connect $net
      lassign [centre [$load getInst]] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
global_connect
detailed_placement
stage_note "$diodes diodes beside the gates that the front end drives"

# Route on Metal2 to Metal5
# The SRAMs' own obstructions leave only Metal5 over them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -guide_file $folder/$design.guide -congestion_report_file $reports/route_global_congestion.rpt \
  -allow_congestion

# Sum the overflow of the congestion report
set overflow 0
set crowded 0
if {[file exists $reports/route_global_congestion.rpt]} {
  set in [open $reports/route_global_congestion.rpt]
  foreach {all count} [regexp -all -inline {congestion:(-?[0-9]+)} [read $in]] {
    incr overflow $count
    incr crowded
  }
  close $in
}
stage_note "overflow $overflow tracks on $crowded gcell edges"

# Time the design on the global routes
estimate_parasitics -global_routing
report_clock_slack $reports/route_global_routed_slack.txt

# Stop here while wires overflow
# Detailed routing does not close on an overflowing global route, so the stage fails and
# leaves its reports and its DEF for the congestion picture.
if {$overflow > 0} {
  write_def $folder/$design.def
  utl::error FLW 40 "global route overflows by $overflow tracks on $crowded gcell edges"
}

# Repair timing on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set count [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
stage_note "hold repair added [expr {[llength [$block getInsts]] - $count}] cells"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_global_repaired_congestion.rpt
estimate_parasitics -global_routing

# Report slack by clock and corner
report_clock_slack $reports/route_global_slack.txt
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 3 > $reports/route_global_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 3 > $reports/route_global_hold_$corner.txt
}
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 3 > $reports/route_global_paths.txt
report_design_area

save_stage
