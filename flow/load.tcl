# Stage set-up

set design $::env(DESIGN_NAME)
set build $::env(FLOW_BUILD)
set reports $::env(FLOW_REPORTS)

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc stage_note {text} {
  puts "$::stage: $text"
}

proc read_libraries {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_libraries
}

# Open the previous stage's checkpoint
proc load_stage {previous} {
  read_libraries
  read_db $::build/$previous/$::design.odb
  source $::env(SET_RC_TCL)
  stage_note "loaded $previous"
}

# Write this stage's checkpoint and its DEF
proc save_stage {} {
  set folder $::build/$::stage
  file mkdir $folder
  write_db $folder/$::design.odb
  write_def $folder/$::design.def
  stage_note "wrote $folder/$::design.odb and .def"
}

# Read the constraints, which must match every object they name and act
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set log [utl::teeStringEnd]
  set misses [regexp -all -line -inline {^\[WARNING [A-Z]+-[0-9]+\].*(not found|does nothing|no valid objects|matches nothing).*$} $log]
  if {[llength $misses] > 0} {
    utl::error FLW 1 "$::env(SDC_FILE) names objects that do not exist or does nothing:\n[join $misses \n]"
  }
}

# Fail on endpoints and ports that no constraint reaches
# check_setup also lists what only a delay bound from an unclocked start times (resets,
# scan inputs, the LP line states) and the forwarded clock's port; those count as
# constrained, and so do the lane and front-end supply ports behind the analog pads.
proc check_constrained {} {
  set exempt {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadAnalog" && [[$iterm getMTerm] getName] eq "pad"} {
        lappend exempt [$bterm getName]
      }
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend exempt [get_full_name $source]
    }
  }
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set open {}
  set bounded 0
  set listing 0
  foreach line [split $log \n] {
    if {[regexp {^Warning: There (is|are) [0-9]+ } $line]} {
      set listing [regexp {unconstrained endpoint|missing set_input_delay|missing set_output_delay|no clock} $line]
      set inputs [regexp {missing set_input_delay} $line]
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name] && $name ni $exempt} {
      set object [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
      set ends [find_timing_paths {*}[expr {$inputs ? "-from" : "-to"}] $object -path_delay max -group_path_count 1]
      if {[llength $ends] > 0 && [get_property [lindex $ends 0] slack] < 1e20} {
        incr bounded
      } else {
        lappend open $name
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 2 "check_setup finds [llength $open] unconstrained endpoints or ports, such as [lrange $open 0 4]"
  }
  stage_note "check_setup clean but for [llength $exempt] analog and clock ports, and $bounded bounded by delay limits alone"
}

# Fail on supply pins that no net joins
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 3 "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
  stage_note "every supply pin is connected"
}

# Fail on macros that overlap, leave the core or miss the grid
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid || ([$box xMin] - [$core xMin]) % $site_width} {
      lappend faults "$name at ([dbu [$box xMin]], [dbu [$box yMin]]) is off the site grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[$a getId] >= [$b getId]} {
        continue
      }
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        lappend faults "[$a getName] overlaps [$b getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 4 "illegal macros:\n[join $faults \n]"
  }
  stage_note "[llength $macros] macros inside the core, on the grid and apart"
}

# Bank index of an SRAM, from its instance name
proc bank_index {name} {
  if {![regexp -nocase {bank[^0-9]{0,3}([0-9]+)} $name -> index]} {
    utl::error FLW 5 "no bank index in $name"
  }
  return $index
}

# Core-side output pin of the input pad on a port, with a net on it
proc pad_output {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 6 "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal]} {
        if {[$pin getNet] eq "NULL"} {
          $pin connect [odb::dbNet_create $block "[string map {[ _ ] {}} $port]_core"]
        }
        return $pin
      }
    }
  }
  utl::error FLW 7 "no input pad on $port"
}

# Centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Report the worst setup and hold slack of each clock
proc report_clock_slack {file} {
  set summary [open $file w]
  puts $summary [format "%-12s %10s %10s %10s %8s" clock setup_ns tns_ns hold_ns failing]
  foreach clock [lsort [lmap item [all_clocks] {get_property $item name}]] {
    set slack {}
    foreach delay {max min} {
      set ends [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1 -sort_by_slack]
      lappend slack [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "-"}]
    }
    set failing [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach end $failing {
      set tns [expr {$tns + [get_property $end slack]}]
    }
    puts $summary [format "%-12s %10s %10.3f %10s %8d" $clock [lindex $slack 0] $tns [lindex $slack 1] [llength $failing]]
    stage_note [format "%s: worst setup slack %s ns, total %.3f ns over %d endpoints, hold %s ns" $clock [lindex $slack 0] $tns [llength $failing] [lindex $slack 1]]
  }
  close $summary
}

# Write the netlist without the pad ring's physical cells, for the equivalence check
proc save_netlist {} {
  set folder $::build/$::stage
  file mkdir $folder
  write_verilog -remove_cells [concat $::env(IO_FILLER_CELLS) $::env(IO_CORNER) $::env(IO_BONDPAD_NAME)] $folder/$::design.v
  stage_note "wrote $folder/$::design.v"
}
