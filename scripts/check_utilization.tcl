# Utilization and guard band check

set faults {}

proc note {text} {
  puts "check_utilization: $text"
}

proc fail {text} {
  lappend ::faults $text
  puts "check_utilization: FAIL $text"
}

# Stop on an input that cannot be read, because a check that cannot run fails
proc give_up {text} {
  puts "check_utilization: FAIL cannot run: $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set"
  }
  return [string trim $::env($name)]
}

# Area of the union of boxes, clipped to a window, by strips between the boxes' x edges
proc union_area {boxes window} {
  lassign $window wx1 wy1 wx2 wy2
  set clipped {}
  set edges [list $wx1 $wx2]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, $wx1)}]
    set y1 [expr {max($y1, $wy1)}]
    set x2 [expr {min($x2, $wx2)}]
    set y2 [expr {min($y2, $wy2)}]
    if {$x1 < $x2 && $y1 < $y2} {
      lappend clipped [list $x1 $y1 $x2 $y2]
      lappend edges $x1 $x2
    }
  }
  set edges [lsort -integer -unique $edges]
  set area 0.0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $clipped {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0
    set top {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$top eq "" || $low > $top} {
        incr covered [expr {$high - $low}]
        set top $high
      } elseif {$high > $top} {
        incr covered [expr {$high - $top}]
        set top $high
      }
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return $area
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# Read the layout
set def [setting CHECK_DEF]
set lefs [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]]
foreach file [concat $lefs [list $def]] {
  if {![file readable $file]} {
    give_up "no file $file"
  }
}
set target [setting UTILIZATION_TARGET]
set tolerance [setting UTILIZATION_TOLERANCE]
set guard_um [setting FE_GUARD_BAND]
lassign [setting MACRO_PLACE_HALO] halo_x_um halo_y_um
note "layout $def, target ${target}% within $tolerance points, guard band $guard_um um"
foreach lef $lefs {
  if {[catch {read_lef $lef} message]} {
    give_up "read_lef $lef: $message"
  }
}
if {[catch {read_def $def} message]} {
  give_up "read_def $def: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$def holds no design"
}
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
  give_up "$def has no core area"
}

# Sort the instances
set fe {}
set srams {}
set cells {}
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master getName] eq [setting FE_MASTER]} {
    lappend fe $inst
  } elseif {[$master getName] eq [setting SRAM_MASTER]} {
    lappend srams $inst
  } elseif {$type in {CORE_SPACER CORE_WELLTAP}} {
    lappend fill $inst
  } elseif {[string match CORE* $type]} {
    lappend cells $inst
  }
}
if {[llength $fe] != 1} {
  give_up "found [llength $fe] instances of [setting FE_MASTER], not one"
}
note "[llength $cells] cells, [llength $fill] fill, decap and tap cells, [llength $srams] SRAMs"

# Build the keep-out: the front end grown by its guard band
set guard [expr {round($guard_um * $units)}]
lassign [box_of $fe] fe_x1 fe_y1 fe_x2 fe_y2
set band [list [expr {$fe_x1 - $guard}] [expr {$fe_y1 - $guard}] [expr {$fe_x2 + $guard}] [expr {$fe_y2 + $guard}]]

# Subtract the SRAMs with their halos and the keep-out from the core
set halo_x [expr {round($halo_x_um * $units)}]
set halo_y [expr {round($halo_y_um * $units)}]
set taken [list $band]
foreach inst $srams {
  lassign [box_of $inst] x1 y1 x2 y2
  lappend taken [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]
}
set free [expr {$core_area - [union_area $taken $core_box]}]
if {$free <= 0} {
  give_up "SRAMs, halos and keep-out leave no core area"
}

# Sum the cell area; fill, decap and tap cells do not count
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / $free}]
set summary [format "utilization %.1f%% (%.3f mm2 of cells in %.3f mm2 left by SRAMs, halos and keep-out)" \
  $utilization [expr {$cell_area / $units / $units / 1e6}] [expr {$free / $units / $units / 1e6}]]
note $summary
if {abs($utilization - $target) > $tolerance} {
  fail [format "utilization %.1f%% is outside %.0f%% +/- %s points" $utilization $target $tolerance]
}

# Check that the guard band holds no cell or SRAM
set intruders {}
foreach inst [concat $cells $fill $srams] {
  if {[overlaps [box_of $inst] $band]} {
    lappend intruders "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $intruders] > 0} {
  fail "the front end's ${guard_um} um guard band holds [llength $intruders] cells or SRAMs, such as [join [lrange $intruders 0 2] {, }]"
} else {
  note "the ${guard_um} um guard band around [$fe getName] holds no cell or SRAM"
}

# Give the verdict
if {[llength $faults] > 0} {
  puts "check_utilization: FAIL [join $faults {; }]"
  exit 1
}
puts "check_utilization: PASS $summary, guard band empty"
exit 0
