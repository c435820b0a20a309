# Hold round of the functional ECO on its extracted wires

set stage eco
source flow/load.tcl

# Open the routed ECO at both corners with its extracted wires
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
set_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
foreach scene {slow shift_slow} {
  read_spef -corner $scene $build/route_detail/slow.spef
}
foreach scene {fast shift_fast} {
  read_spef -corner $scene $build/route_detail/fast.spef
}
stage_note "loaded route_detail"
report_clock_slack $reports/eco_hold_before_slack.txt

# Note every cell and the pins of each net
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
foreach inst [$block getInsts] {
  set before([$inst getName]) 1
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins([$net getName]) [net_pins $net]
  }
}

# Pad hold with buffers alone
# Only hold is repaired here: a repair of slew or setup would resize and move start cells,
# which the ECO must keep where they are.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Legalize the new buffers, every other cell locked
set kept {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route the nets that gained pins
set touched {}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![info exists pins([$net getName])] || $pins([$net getName]) ne [net_pins $net])} {
    dict set touched [$net getName] $net
  }
}
stage_note "[expr {[llength [$block getInsts]] - [array size before]}] hold buffers, [dict size $touched] nets touched"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route -output_drc $reports/eco_hold_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
set markers 0
if {[file exists $reports/eco_hold_drc.rpt]} {
  set in [open $reports/eco_hold_drc.rpt]
  set markers [regexp -all {violation type:} [read $in]]
  close $in
}
stage_note "$markers router violations"
set antennas [check_antennas -report_file $reports/eco_hold_antenna.txt]
stage_note "$antennas nets break the antenna rules"
if {$markers > 0 || $antennas > 0} {
  utl::error FLW 96 "the hold round left $markers router violations and $antennas antenna violations"
}

save_stage
