# Timing ECO on the routed design

set stage eco
source flow/load.tcl

# Open the routed design at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $build/route_detail/$design.odb
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set folder $build/$stage
file mkdir $folder
stage_note "loaded route_detail"

# Time the routed wires at each corner
# The parasitics come from the routing stage's files, because an extraction in this session
# would drop the router's patches from the database that it saves.
read_spef -corner slow $build/route_detail/slow.spef
read_spef -corner fast $build/route_detail/fast.spef
report_clock_slack $reports/eco_before_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_limits.txt

# Note where each cell stands, what it is, and the pins of each net
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins([$net getName]) [net_pins $net]
  }
}

# Repair limits, setup and hold
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Legalize the new and resized cells alone
# Every other cell is locked, so that only the cells of this round move.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets that gained or lost pins, or whose cells were resized or moved
set touched {}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![info exists pins([$net getName])] || $pins([$net getName]) ne [net_pins $net])} {
    dict set touched [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
stage_note "[expr {[llength [$block getInsts]] - [array size before]}] cells added, [dict size $touched] nets touched"

# Route the touched nets again
if {[dict size $touched] > 0} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
} else {
  global_route -end_incremental
}

# Count what the router left
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set in [open $reports/eco_drc.rpt]
  set markers [regexp -all {violation type:} [read $in]]
  close $in
}
stage_note "$markers router violations"
set antennas [check_antennas -report_file $reports/eco_antenna.txt]
stage_note "$antennas nets break the antenna rules"

save_stage

# Time the result on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES_SLOW)
write_spef $folder/slow.spef
extract_parasitics -ext_model_file $::env(RCX_RULES_FAST)
write_spef $folder/fast.spef
read_spef -corner slow $folder/slow.spef
read_spef -corner fast $folder/fast.spef
report_clock_slack $reports/eco_slack.txt
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 3 > $reports/eco_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 3 > $reports/eco_hold_$corner.txt
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.txt
