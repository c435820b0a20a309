# Metal-only change on the spare cells

set stage eco_spares
source flow/load.tcl

# Open release 2.2's final database at both corners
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
set block [ord::get_db_block]
file mkdir $reports
stage_note "loaded release 2.2's final database"

# Time the start on its own extracted wires
foreach scene {slow shift_slow} {
  read_spef -corner $scene $::env(ECO_START_SLOW_SPEF)
}
foreach scene {fast shift_fast} {
  read_spef -corner $scene $::env(ECO_START_FAST_SPEF)
}
report_clock_slack $reports/eco_start_slack.txt

# Note every start cell, its master, place and orientation, and the pins of each net
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins([$net getName]) [net_pins $net]
  }
}

# Read the change list
set ops {}
set in [open $::env(ECO_CHANGE_LIST)]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lappend ops [split $line \t]
}
close $in
stage_note "[llength $ops] lines in the change list"

# The database keeps the brackets of bus bits escaped, and the change list writes them plain
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 120 "the change list names $name, which the database does not hold"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 121 "the change list names net $name, which the database does not hold"
  }
  return $net
}

proc find_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 122 "[$inst getName] has no pin $name"
  }
  return $iterm
}

# Check each spare's cluster and distance, and lift its protection
# The used spares become logic and lose dont-touch; every other spare keeps it, and so does
# each tie net once the cut pins have left it.
set used {}
set tie_nets {}
foreach op $ops {
  if {[lindex $op 0] ne "spare"} {
    continue
  }
  lassign $op kind name function serves distance
  set inst [find_inst $name]
  if {![string match spare_c* $name]} {
    utl::error FLW 123 "$name is not a spare cell"
  }
  lassign [centre $inst] x y
  lassign [centre [find_inst $serves]] sx sy
  set measured [expr {hypot([dbu [expr {$x - $sx}]], [dbu [expr {$y - $sy}]])}]
  if {abs($measured - $distance) > 1.0} {
    utl::error FLW 124 [format "%s lies %.1f um from %s, where the change list gives %s um" $name $measured $serves $distance]
  }
  $inst setDoNotTouch 0
  lappend used $inst
  stage_note [format "%s (%s) serves %s at %.1f um" $name $function $serves $measured]
}

# Apply the cuts, connections and moves, pin by pin
global_route -start_incremental
set changed {}
foreach op $ops {
  set kind [lindex $op 0]
  switch -- $kind {
    spare {
    }
    net {
      set name [lindex $op 1]
      if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 125 "new net $name already exists"
      }
      odb::dbNet_create $block $name
      dict set changed $name 1
    }
    cut {
      lassign $op kind name pin tie
      set iterm [find_pin [find_inst $name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [plain [$net getName]] ne $tie} {
        utl::error FLW 126 "$name/$pin is not on tie net $tie"
      }
      if {[lsearch -exact $used [find_inst $name]] < 0} {
        utl::error FLW 127 "$name is cut from its tie but not listed as a used spare"
      }
      $net setDoNotTouch 0
      dict set tie_nets $tie $net
      $iterm disconnect
      dict set changed $tie 1
    }
    connect {
      lassign $op kind name pin target
      set iterm [find_pin [find_inst $name] $pin]
      if {[$iterm getNet] ne "NULL"} {
        utl::error FLW 128 "$name/$pin is still on [[$iterm getNet] getName]"
      }
      set net [find_net $target]
      $iterm connect $net
      dict set changed [$net getName] 1
    }
    move {
      lassign $op kind name pin from target
      set iterm [find_pin [find_inst $name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [plain [$net getName]] ne $from} {
        utl::error FLW 129 "$name/$pin is not on $from"
      }
      $iterm disconnect
      $iterm connect [find_net $target]
      dict set changed [$net getName] 1
      dict set changed [[find_net $target] getName] 1
    }
    default {
      utl::error FLW 130 "unknown change list line: [join $op { }]"
    }
  }
}
dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}
set kept 0
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]] && [lsearch -exact $used $inst] < 0 && ![[$inst getMaster] isSequential]} {
    if {![$inst isDoNotTouch]} {
      utl::error FLW 131 "unused spare [$inst getName] lost its dont-touch"
    }
    incr kept
  }
}
stage_note "[llength $used] spares used, [dict size $changed] nets changed; $kept unused spare gates and ties keep dont-touch"

# Hold the change to metal: no cell added, removed, resized, moved or turned
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend faults "$name added"
  } elseif {$before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend faults "$name changed"
  }
}
if {[llength [$block getInsts]] != [array size before]} {
  lappend faults "[expr {[array size before] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $faults] > 0} {
  utl::error FLW 132 "the change is not metal-only: [lrange $faults 0 4]"
}

# Check that the list leaves every pin as it says
set touched {}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![info exists pins([$net getName])] || $pins([$net getName]) ne [net_pins $net])} {
    dict set touched [$net getName] $net
  }
}
if {[lsort [dict keys $touched]] ne [lsort [dict keys $changed]]} {
  utl::error FLW 133 "nets changed outside the list: [lsort [dict keys $touched]]"
}

# Route the changed nets again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_spares_congestion.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/eco_spares_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Repair antennas by changing layers alone
# A diode would be a new cell, so the repair takes metal bridges only.
set antennas [check_antennas -report_file $reports/eco_spares_antenna.txt]
stage_note "$antennas nets break the antenna rules after routing"
if {$antennas > 0} {
  repair_antennas $::env(ANTENNA_CELL) -jumper_only
  detailed_route -output_drc $reports/eco_spares_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set antennas [check_antennas -report_file $reports/eco_spares_antenna.txt]
  stage_note "$antennas nets break the antenna rules after the bridges"
}

# Count what the router left
set markers 0
if {[file exists $reports/eco_spares_drc.rpt]} {
  set in [open $reports/eco_spares_drc.rpt]
  set markers [regexp -all {violation type:} [read $in]]
  close $in
}
stage_note "$markers router violations"
if {[llength [$block getInsts]] != [array size before]} {
  utl::error FLW 134 "routing changed the cell count to [llength [$block getInsts]]"
}

# Save where the fill stage saves, so that the final stage runs unchanged on this level
set stage fill
save_stage
