# Functional ECO on the routed database

set stage eco
source flow/load.tcl

# Open the routed database of the frozen release at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_ODB)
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
set db [ord::get_db]
set folder $build/$stage
file mkdir $folder $reports
stage_note "loaded [file tail [file dirname $::env(ECO_START_ODB)]] of the frozen release"

# Time the start on its own extracted wires
foreach scene {slow shift_slow} {
  read_spef -corner $scene $::env(ECO_START_SLOW_SPEF)
}
foreach scene {fast shift_fast} {
  read_spef -corner $scene $::env(ECO_START_FAST_SPEF)
}
report_clock_slack $reports/eco_start_slack.txt

# Note every start cell, its place and the pins of each net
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

# Take out the filler cells, so that new cells find room
# The decap cells stay where they are, which remove_fillers would take out with the fill.
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr count
  }
}
stage_note "$count filler cells taken out"
global_route -start_incremental

# Apply the functional patch
source $::env(ECO_PATCH_TCL)
stage_note "[llength $eco_new_insts] cells created, [llength $eco_new_flops] of them flip-flops"

# Sweep the gates that no longer drive anything
# A gate is dead when none of its outputs has a load or a port. The antenna diodes of a net
# that goes with it are removed too.
proc loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} {
      incr count
    }
  }
  return $count
}
set removed {}
set candidates [lsort -unique $eco_touched_nets]
while {[llength $candidates] > 0} {
  set next {}
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [loads $net] > 0} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
      continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    set alive 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
        set alive 1
      }
    }
    if {$alive} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_CELL)} {
        lappend removed [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend next {*}$inputs
  }
  set candidates [lsort -unique $next]
}
stage_note "[llength $removed] dead cells removed"

# Place each new cell at the centre of the cells that it connects
proc neighbours_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    # wide nets such as resets, clocks and the scan enable span the die and say nothing of place
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE" && [$peer getPlacementStatus] ne "UNPLACED"} {
        lassign [centre $peer] px py
        incr x $px
        incr y $py
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $eco_new_insts {
    set spot [neighbours_centre $inst]
    if {[llength $spot] == 2} {
      $inst setLocation {*}$spot
      $inst setPlacementStatus PLACED
    }
  }
}
foreach {inst anchor} $eco_anchors {
  $inst setLocation {*}[$anchor getLocation]
}
foreach inst $eco_new_insts {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    utl::error FLW 93 "[$inst getName] connects to no placed cell"
  }
}

# Take each new cell's inputs from the nearest branch of a buffered net
# Repair split many nets into buffer trees. A new load on such a net joins the branch whose
# driver is nearest, not the root, so the root's wire and timing stay as they were.
proc buffer_branches {net} {
  set branches [list $net]
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {_buf_[0-9]+$} [[$inst getMaster] getName]] \
          && ![regexp {^clk} [$inst getName]] && [info exists ::before([$inst getName])]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $seen [[$out getNet] getName]]} {
            dict set seen [[$out getNet] getName] 1
            lappend branches [$out getNet]
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $branches
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set moved_loads 0
foreach inst $eco_new_insts {
  lassign [centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK GATE SCD SCE}} {
      continue
    }
    set best $net
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [centre $driver] dx dy
    set best_distance [expr {abs($dx - $x) + abs($dy - $y)}]
    foreach branch [lrange [buffer_branches $net] 1 end] {
      # a hold buffer's output lies inside a delay chain, where a new load adds delay
      if {[string match hold* [[net_driver $branch] getName]]} {
        continue
      }
      lassign [centre [net_driver $branch]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $branch
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      lappend eco_touched_nets [$net getName] [$best getName]
      incr moved_loads
    }
  }
}
stage_note "$moved_loads new inputs moved to the nearest branch of their buffered nets"

# Hang each new clock pin on the nearest leaf of its tree with room for one more sink
proc drives_pad {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || $load eq $inst} {
          continue
        }
        if {[string match PAD* [[$load getMaster] getType]]} {
          return 1
        }
        if {[regexp {_(buf|inv)_[0-9]+$} [[$load getMaster] getName]]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^clk(buf|inv)} [$inst getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential] && [drives_pad $inst]} {
        # the panel's output registers keep their clock as it was, for the port timing
        set sinks 1000
      } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] findMTerm GATE] ne "NULL"} {
        incr sinks
      } else {
        # a leaf that feeds a forwarded clock, such as lcd_clk's buffer, takes no new load
        set sinks 1000
      }
    }
    # only the tree's last level counts: its trunk nets also feed clock gates, and a new
    # load there would slow the whole tree
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$sinks > 0 && $driver ne "NULL" && [string match clkbuf_leaf_* [$driver getName]]} {
      lappend leaves $net $sinks
    }
  }
  return $leaves
}
set hung 0
foreach iterm $eco_clock_pins {
  set root [$iterm getNet]
  set inst [$iterm getInst]
  lassign [centre $inst] x y
  set best NULL
  set best_distance 0
  foreach {leaf sinks} [tree_leaves $root] {
    if {$leaf eq $root || $sinks >= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    set driver NULL
    foreach pin [$leaf getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    lassign [centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best ne "NULL"} {
    $iterm disconnect
    $iterm connect $best
    incr hung
    # A flop far from every leaf with room moves beside the leaf's buffer, which keeps the
    # leaf's wire and its slew short.
    if {$best_distance > [um 60]} {
      foreach pin [$best getITerms] {
        if {[$pin isOutputSignal]} {
          $inst setLocation {*}[[$pin getInst] getLocation]
        }
      }
    }
  }
}
stage_note "$hung of [llength $eco_clock_pins] new clock pins hung on leaves of their trees"

# Stitch each new flip-flop into the chain of its nearest flop on the same clock
# A synchronizer's first stage goes in ahead of its second, which keeps the pair together.
proc scan_driver_net {inst} {
  return [[$inst findITerm SCD] getNet]
}

# Clock domain of a flop: its clock net traced up through tree buffers and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[regexp {^clk(buf|inv)} [$driver getName]]} {
      set input [lindex [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    } elseif {[[$driver getMaster] findMTerm GATE] ne "NULL"} {
      set input [$driver findITerm CLK]
    } else {
      break
    }
    set net [$input getNet]
  }
  return [$net getName]
}
set ordered {}
foreach inst $eco_new_flops {
  if {[string match *stage1_reg* [$inst getName]]} {
    lappend ordered $inst
  } else {
    set ordered [linsert $ordered 0 $inst]
  }
}
set stitched {}
foreach inst $ordered {
  set name [$inst getName]
  set target NULL
  if {[regsub {stage1_reg} $name stage2_reg partner] && [$block findInst $partner] ne "NULL"} {
    set target [$block findInst $partner]
  } else {
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    lassign [centre $inst] x y
    set best_distance 0
    foreach candidate [$block getInsts] {
      if {[[$candidate getMaster] findMTerm SCD] eq "NULL" || $candidate in $eco_new_flops} {
        continue
      }
      if {[string match *stage2_reg* [$candidate getName]]} {
        continue
      }
      lassign [centre $candidate] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$target ne "NULL" && $distance >= $best_distance} {
        continue
      }
      if {[clock_source [[$candidate findITerm CLK] getNet]] ne $domain} {
        continue
      }
      set target $candidate
      set best_distance $distance
    }
  }
  if {$target eq "NULL"} {
    utl::error FLW 94 "no scan flop on the clock of $name"
  }
  set previous [scan_driver_net $target]
  [$inst findITerm SCE] connect [[$target findITerm SCE] getNet]
  [$inst findITerm SCD] connect $previous
  [$target findITerm SCD] disconnect
  [$target findITerm SCD] connect [[$inst findITerm Q] getNet]
  lappend eco_touched_nets [$previous getName] [[$inst findITerm Q] getNet]
  lappend stitched "$name before [$target getName]"
}
stage_note "[llength $stitched] new flip-flops stitched into the chains"

# Trace the chains from the scan input pads and write their report
proc driven_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]] && ![string match clk* [$inst getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}
set chain_report [open $reports/scan_chains.txt w]
puts $chain_report [format "%-6s %6s %8s  %s" chain flops lockups "first .. last"]
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  set net [[pad_output "scan_in\[$k\]"] getNet]
  set flops 0
  set latches 0
  set first ""
  set last ""
  set seen [dict create]
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [driven_pins $net] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} {
        set next $inst
        incr flops
      } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $::env(SCAN_LOCKUP_CELL)} {
        set next $inst
        incr latches
      }
    }
    if {$next eq "NULL" || [dict exists $seen [$next getName]]} {
      break
    }
    dict set seen [$next getName] 1
    if {[[$next getMaster] getName] ne $::env(SCAN_LOCKUP_CELL)} {
      if {$first eq ""} {
        set first [$next getName]
      }
      set last [$next getName]
    }
    set net [[$next findITerm Q] getNet]
  }
  puts $chain_report [format "%-6d %6d %8d  %s .. %s" $k $flops $latches $first $last]
  stage_note "chain $k: $flops flops, $latches lockup latches"
}
close $chain_report

# Split the nets that now drive more than the kit's fanout limit
# Synthesis leaves fanout to the layout's repair. Every other net and every start cell is
# held untouched meanwhile, so that the repair adds buffers only where the ECO needs them.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks <= $::env(CTS_CLUSTER_SIZE) || [$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set count [llength [$block getInsts]]
repair_design
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])] && $inst ni $eco_new_insts} {
    lappend eco_new_insts $inst
  }
}
stage_note "[expr {[llength [$block getInsts]] - $count}] buffers split the nets over the fanout limit"

# Make room beside the new cells
# The units' regions are dense, and the gaps that the fill leaves are too few near the changed
# logic, so the decap cells within 10 um of a new cell's place are taken out first.
set margin [um 10]
set decaps {}
foreach other [$block getInsts] {
  if {[[$other getMaster] getName] in [dict keys $::env(DECAP_CELLS)]} {
    lappend decaps [list $other {*}[centre $other]]
  }
}
set cleared 0
foreach inst $eco_new_insts {
  lassign [centre $inst] x y
  set kept_decaps {}
  foreach entry $decaps {
    lassign $entry other ox oy
    if {abs($ox - $x) < $margin && abs($oy - $y) < $margin} {
      lappend removed [$other getName]
      odb::dbInst_destroy $other
      incr cleared
    } else {
      lappend kept_decaps $entry
    }
  }
  set decaps $kept_decaps
}
stage_note "$cleared decap cells taken out beside the new cells"

# Legalize the new cells alone, every start cell locked
set kept {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement -max_displacement {150 30}
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supply_pins

# Pad the hold of the new paths on the start's extracted wires
set count [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])] && $inst ni $eco_new_insts && [$inst getPlacementStatus] eq "PLACED"} {
    lappend eco_new_insts $inst
  }
}
set kept {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement -max_displacement {150 30}
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
stage_note "[expr {[llength [$block getInsts]] - $count}] hold buffers"

# Record the change against the start
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend added "$name [[$inst getMaster] getName]"
  } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend resized "$name [lindex $before($name) 0] [[$inst getMaster] getName]"
  } elseif {[lrange $before($name) 1 2] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set touched {}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![info exists pins([$net getName])] || $pins([$net getName]) ne [net_pins $net])} {
    dict set touched [$net getName] $net
  }
}
set record [open $reports/eco_changes.txt w]
puts $record "added [llength $added]"
puts $record "removed [llength $removed]"
puts $record "resized [llength $resized]"
puts $record "moved [llength $moved]"
puts $record "nets [dict size $touched]"
foreach line $added {
  puts $record "added $line"
}
foreach line $removed {
  puts $record "removed $line"
}
foreach line $resized {
  puts $record "resized $line"
}
foreach line $moved {
  puts $record "moved $line"
}
foreach line $stitched {
  puts $record "stitched $line"
}
dict for {name net} $touched {
  puts $record "net $name"
}
close $record
stage_note "[llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] start cells moved, [dict size $touched] nets touched"
if {[llength $moved] > 0} {
  utl::error FLW 95 "[llength $moved] start cells moved, such as [lrange $moved 0 3]"
}

# Route the touched nets again in the global router
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
write_db $folder/${design}_placed.odb
stage_note "wrote $folder/${design}_placed.odb after the global route"
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "groute"} {
  exit
}

# Route in detail and repair antennas on the new wires
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set antennas [check_antennas -report_file $reports/eco_antenna.txt]
stage_note "$antennas nets break the antenna rules after routing"
for {set round 0} {$round < 3 && $antennas > 0} {incr round} {
  global_route -start_incremental
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  set kept {}
  foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement -max_displacement {150 30}
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set antennas [check_antennas -report_file $reports/eco_antenna.txt]
  stage_note "$antennas nets break the antenna rules after repair round [expr {$round + 1}]"
}

# Count what the router left
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set in [open $reports/eco_drc.rpt]
  set markers [regexp -all {violation type:} [read $in]]
  close $in
}
stage_note "$markers router violations"

# Save where the frozen flow's routing stage saves, before extraction drops the router's patches
set stage route_detail
save_stage
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $build/route_detail/$design.v

# Extract each corner's wires for the hold round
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
extract_corners [list $build/route_detail/slow.spef $::env(RCX_SCALE_SLOW) $build/route_detail/fast.spef $::env(RCX_SCALE_FAST)]
stage_note "extracted the slow and fast corners"
