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
# The SRAMs' own obstructions leave only Metal5 over them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# Give a layer its own adjustments inside some boxes
# A region adjustment only takes capacity away, so the layer gets the smallest share, and
# each piece of the grid that the boxes' edges cut the core into is cut back to its own:
# the smallest share of the boxes that hold it, else the settings' share.
proc set_layer_shares {layer shares} {
  set core [[ord::get_db_block] getCoreArea]
  set xs [list [dbu [$core xMin]] [dbu [$core xMax]]]
  set ys [list [dbu [$core yMin]] [dbu [$core yMax]]]
  set least [dict get $::env(ROUTING_LAYER_ADJUSTMENTS) $layer]
  foreach {share boxes} $shares {
    set least [expr {min($least, $share)}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set_global_routing_layer_adjustment $layer $least
  set regions 0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set own [dict get $::env(ROUTING_LAYER_ADJUSTMENTS) $layer]
      foreach {share boxes} $shares {
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            set own [expr {min($own, $share)}]
          }
        }
      }
      if {$own > $least} {
        set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment [expr {1.0 - (1.0 - $own) / (1.0 - $least)}]
        incr regions
      }
    }
  }
  stage_note "$layer at $least where least is kept in hand, $regions regions cut back"
}

# Find the pin channels between facing SRAMs and the spine between the columns, halos included
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams $inst
  }
}
set channels {}
set west_edge {}
set east_edge {}
foreach lower $srams {
  set low [$lower getBBox]
  lappend west_edge [dbu [$low xMax]]
  lappend east_edge [dbu [$low xMin]]
  foreach upper $srams {
    set high [$upper getBBox]
    set gap [dbu [expr {[$high yMin] - [$low yMax]}]]
    if {[$low xMin] == [$high xMin] && $gap > $::env(SRAM_PAIR_GAP) && $gap <= 2 * $::env(SRAM_CHANNEL)} {
      lappend channels [list [expr {[dbu [$low xMin]] - 2 * $halo}] [dbu [$low yMax]] \
        [expr {[dbu [$low xMax]] + 2 * $halo}] [dbu [$high yMin]]]
    }
  }
}
set core [$block getCoreArea]
set spine [list [tcl::mathfunc::min {*}$west_edge] [dbu [$core yMin]] [tcl::mathfunc::max {*}$east_edge] [dbu [$core yMax]]]

# Free more Metal3 in the channels and more Metal2 in the spine
# In a channel the bank buses leave along Metal3 and Metal5 alone, and at the settings'
# 0.5 on Metal3 the first route overflowed by up to 6 tracks a gcell inside the mouth of
# banks 6 and 7. The spine carries the crossbar's upright runs, and where the buses of all
# four mouths meet the crossbar, Metal2 at 0.65 ran one or two tracks over on 40 gcell
# edges.
set shares {}
foreach {layer share} $::env(CHANNEL_ROUTING_ADJUSTMENTS) {
  dict lappend shares $layer $share $channels
}
foreach {layer share} $::env(SPINE_ROUTING_ADJUSTMENTS) {
  dict lappend shares $layer $share [list $spine]
}
dict for {layer list} $shares {
  set_layer_shares $layer $list
}

global_route -guide_file $folder/$design.guide -congestion_report_file $reports/route_global_congestion.rpt -verbose \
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
report_scene_slack $reports/route_global_routed_scenes.txt

# Stop here while wires overflow
# Detailed routing does not close on an overflowing global route, so the stage fails and
# leaves its reports and its DEF for the congestion picture. A few single tracks over the
# adjusted capacity, on gcell edges that still have free tracks, are left to the detailed
# router.
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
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
report_scene_slack $reports/route_global_scenes.txt
foreach corner {slow fast shift_slow shift_fast} {
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 3 > $reports/route_global_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 3 > $reports/route_global_hold_$corner.txt
}
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 3 > $reports/route_global_paths.txt
report_design_area

save_stage
