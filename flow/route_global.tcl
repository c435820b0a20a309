# Global route

set stage route_global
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

# Sum the overflow of a congestion report
# The router writes the report only when some gcell edge overflows, so each route starts
# without one.
proc route_overflow {report} {
  set overflow 0
  set crowded 0
  if {[file exists $report]} {
    set in [open $report]
    foreach {all count} [regexp -all -inline {congestion:(-?[0-9]+)} [read $in]] {
      incr overflow $count
      incr crowded
    }
    close $in
  }
  return [list $overflow $crowded]
}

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
# The SRAMs' own obstructions leave only Metal5 over them. Each layer's share holds for the
# whole core, because looser shares in the channels and the spine left single tracks over
# capacity along the edges of their boxes.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# Route
file delete $reports/route_global_congestion.rpt
global_route -guide_file $folder/$design.guide -congestion_report_file $reports/route_global_congestion.rpt -verbose \
  -allow_congestion
lassign [route_overflow $reports/route_global_congestion.rpt] overflow crowded
stage_note "overflow $overflow tracks on $crowded gcell edges"

# Time the design on the global routes
estimate_parasitics -global_routing
report_clock_slack $reports/route_global_routed_slack.txt
report_scene_slack $reports/route_global_routed_scenes.txt

# Stop here while wires overflow
# Detailed routing starts only from a global route with no overflow, so the stage fails and
# leaves its reports and its DEF for the congestion picture.
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  write_def $folder/$design.def
  utl::error FLW 40 "global route overflows by $overflow tracks on $crowded gcell edges"
}

# Repair timing on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set count [llength [$block getInsts]]
# Pad hold with the delay cells alone, each of which gives the delay of several buffers
unset_dont_use $::env(HOLD_DELAY_CELLS)
set_dont_use $::env(HOLD_PLAIN_BUFFERS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
unset_dont_use $::env(HOLD_PLAIN_BUFFERS)
set_dont_use $::env(HOLD_DELAY_CELLS)
stage_note "hold repair added [expr {[llength [$block getInsts]] - $count}] cells"
detailed_placement
check_placement -verbose
file delete $reports/route_global_repaired_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/route_global_repaired_congestion.rpt
lassign [route_overflow $reports/route_global_repaired_congestion.rpt] overflow crowded
stage_note "overflow after repair $overflow tracks on $crowded gcell edges"
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  write_def $folder/$design.def
  utl::error FLW 42 "global route overflows by $overflow tracks on $crowded gcell edges after repair"
}
estimate_parasitics -global_routing

# Report slack by clock and corner
report_clock_slack $reports/route_global_slack.txt
report_scene_slack $reports/route_global_scenes.txt
foreach corner {slow fast shift_slow shift_fast} {
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 3 > $reports/route_global_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 3 > $reports/route_global_hold_$corner.txt
}
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 3 > $reports/route_global_paths.txt
report_design_area

save_stage
