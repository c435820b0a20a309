# Timing ECO on the routed design

set stage eco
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

# Extract the wires once and write each corner's parasitics
# The kit's reference rules are nominal, so each corner's file gets the capacitance scaled
# by its own factor, and the cuts get back the technology LEF's resistance, which the
# estimates' settings replace in the database. The nets from the ports to the pads are
# left out, as sign-off leaves them unextracted: this extraction counts the pad cells' pin
# metal there as about 1.45 pF of wire, which put 2 to 2.5 ns on rst_n at the slow corner.
proc extract_corners {spefs} {
  set layer ""
  set cut 0
  set in [open $::env(TECH_LEF)]
  foreach line [split [read $in] \n] {
    set line [regsub {#.*} $line {}]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\M} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      set cut 0
    }
  }
  close $in
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal [file dirname [lindex $spefs 0]]/nominal.spef
  write_spef $nominal

  # Drop each net whose connections name a port
  set in [open $nominal]
  set kept {}
  set net {}
  set port 0
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set net [list $line]
      set port 0
    } elseif {[llength $net] > 0} {
      lappend net $line
      if {[string match {\*P *} $line]} {
        set port 1
      } elseif {$line eq "*END"} {
        if {!$port} {
          lappend kept {*}$net
        }
        set net {}
      }
    } else {
      lappend kept $line
    }
  }
  close $in
  file delete $nominal
  set text [join $kept \n]
  foreach {path scale} $spefs {
    set out [open $path w]
    puts $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $out
  }
}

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
stage_note "loaded route_detail"

# Time the routed wires at each corner
# The parasitics come from the routing stage's files, because an extraction in this session
# would drop the router's patches from the database that it saves.
foreach scene {slow shift_slow} {
  read_spef -corner $scene $build/route_detail/slow.spef
}
foreach scene {fast shift_fast} {
  read_spef -corner $scene $build/route_detail/fast.spef
}
report_clock_slack $reports/eco_before_slack.txt
report_scene_slack $reports/eco_before_scenes.txt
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

# Raise each clock's hold target to its floor while hold is repaired
proc set_hold_floors {raise} {
  foreach {mode clock floor} $::env(ECO_HOLD_FLOORS) {
    set_mode $mode
    set uncertainty $::env(HOLD_UNCERTAINTY)
    if {$raise} {
      set uncertainty [expr {$uncertainty + $floor - $::env(ECO_HOLD_MARGIN)}]
    }
    set_clock_uncertainty -hold $uncertainty [get_clocks $clock]
  }
  set_mode func
}
set_hold_floors 1
unset_dont_use $::env(HOLD_DELAY_CELLS)
set_dont_use $::env(HOLD_PLAIN_BUFFERS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
unset_dont_use $::env(HOLD_PLAIN_BUFFERS)
set_dont_use $::env(HOLD_DELAY_CELLS)
set_hold_floors 0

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
extract_corners [list $folder/slow.spef $::env(RCX_SCALE_SLOW) $folder/fast.spef $::env(RCX_SCALE_FAST)]
foreach scene {slow shift_slow} {
  read_spef -corner $scene $folder/slow.spef
}
foreach scene {fast shift_fast} {
  read_spef -corner $scene $folder/fast.spef
}
report_clock_slack $reports/eco_slack.txt
report_scene_slack $reports/eco_scenes.txt
foreach corner {slow fast shift_slow shift_fast} {
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 3 > $reports/eco_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 3 > $reports/eco_hold_$corner.txt
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.txt
