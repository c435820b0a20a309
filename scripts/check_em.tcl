# DC electromigration check

set faults {}
set bin_size 20000

proc note {text} {
  puts "check_em: $text"
  flush stdout
}

proc fail {text} {
  lappend ::faults $text
  puts "check_em: FAIL $text"
}

# Stop on an input that cannot be read, because a check that cannot run fails
proc give_up {text} {
  puts "check_em: FAIL cannot run: $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set"
  }
  return [string trim $::env($name)]
}

proc need_file {file} {
  if {![file readable $file]} {
    give_up "no file $file"
  }
  return $file
}

# File a shape under every bin that it touches
proc file_shape {kind layer shape} {
  lassign $shape x1 y1 x2 y2
  for {set bx [expr {$x1 / $::bin_size}]} {$bx <= $x2 / $::bin_size} {incr bx} {
    for {set by [expr {$y1 / $::bin_size}]} {$by <= $y2 / $::bin_size} {incr by} {
      lappend ::shapes($kind,$layer,$bx,$by) $shape
    }
  }
}

proc shapes_at {kind layer x y} {
  set key $kind,$layer,[expr {$x / $::bin_size}],[expr {$y / $::bin_size}]
  if {[info exists ::shapes($key)]} {
    return $::shapes($key)
  }
  return {}
}

proc shapes_in {kind layer area} {
  lassign $area x1 y1 x2 y2
  set found {}
  for {set bx [expr {$x1 / $::bin_size}]} {$bx <= $x2 / $::bin_size} {incr bx} {
    for {set by [expr {$y1 / $::bin_size}]} {$by <= $y2 / $::bin_size} {incr by} {
      if {[info exists ::shapes($kind,$layer,$bx,$by)]} {
        lappend found {*}$::shapes($kind,$layer,$bx,$by)
      }
    }
  }
  return $found
}

# Width of the metal that carries a segment
# The solver gives a segment the extent of its shape across the segment's main direction, and
# so does this check. Of the shapes that hold both ends, the one that runs farthest along the
# segment carries it, so a rail keeps its own width where a pin finger crosses it. A segment
# that crosses from one shape into the next gets the narrower of its two ends.
proc carrying_width {layer x0 y0 x1 y1} {
  set along_x [expr {abs($x1 - $x0) > abs($y1 - $y0)}]
  set best(both) {0 0 ""}
  set best(0) {0 0 ""}
  set best(1) {0 0 ""}
  foreach shape [concat [shapes_at wire $layer $x0 $y0] [shapes_at wire $layer $x1 $y1]] {
    lassign $shape sx1 sy1 sx2 sy2 kind
    if {$along_x} {
      set candidate [list [expr {$sx2 - $sx1}] [expr {$sy2 - $sy1}] $kind]
    } else {
      set candidate [list [expr {$sy2 - $sy1}] [expr {$sx2 - $sx1}] $kind]
    }
    set on0 [inside $shape $x0 $y0]
    set on1 [inside $shape $x1 $y1]
    foreach end {both 0 1} holds [list [expr {$on0 && $on1}] $on0 $on1] {
      if {$holds && [farther $candidate $best($end)]} {
        set best($end) $candidate
      }
    }
  }
  if {[lindex $best(both) 0] > 0} {
    return [lrange $best(both) 1 2]
  }
  if {[lindex $best(0) 0] == 0 || [lindex $best(1) 0] == 0} {
    return {0 ""}
  }
  return [lrange [expr {[lindex $best(0) 1] <= [lindex $best(1) 1] ? $best(0) : $best(1)}] 1 2]
}

proc farther {candidate best} {
  lassign $candidate length width
  lassign $best best_length best_width
  return [expr {$length > $best_length || ($length == $best_length && $width > $best_width)}]
}

# Find the via that carries a segment between two layers
# The solver moves each end of a via onto a node of that layer's own mesh, up to half a node
# pitch (5 um at most) off the cuts and often into another bin. The segment therefore belongs
# to the nearest via of its cut layer within via_reach of the box between its two ends.
proc nearest_via {cut_layer span} {
  lassign $span x1 y1 x2 y2
  set reach $::via_reach
  set best {"" 0}
  set best_offset 0
  foreach shape [shapes_in via $cut_layer [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]] {
    lassign $shape vx1 vy1 vx2 vy2 id
    set gap [expr {hypot(max(0, $vx1 - $x2, $x1 - $vx2), max(0, $vy1 - $y2, $y1 - $vy2))}]
    set offset [expr {hypot($vx1 + $vx2 - $x1 - $x2, $vy1 + $vy2 - $y1 - $y2)}]
    if {$gap > $reach} {
      continue
    }
    if {[lindex $best 0] eq "" || $gap < [lindex $best 1] || ($gap == [lindex $best 1] && $offset < $best_offset)} {
      set best [list $id $gap]
      set best_offset $offset
    }
  }
  return $best
}

# Place a master's box as an instance places it
proc placed_box {inst box} {
  set transform [$inst getTransform]
  lassign [$transform getOffset] dx dy
  set corners {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$transform getOrient] {
      R0    { lappend corners $x $y }
      R90   { lappend corners [expr {-$y}] $x }
      R180  { lappend corners [expr {-$x}] [expr {-$y}] }
      R270  { lappend corners $y [expr {-$x}] }
      MY    { lappend corners [expr {-$x}] $y }
      MX    { lappend corners $x [expr {-$y}] }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
      default { give_up "[$inst getName] has an orientation [$transform getOrient]" }
    }
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx) + $dx}] [expr {min($ay, $by) + $dy}] [expr {max($ax, $bx) + $dx}] [expr {max($ay, $by) + $dy}]]
}

proc inside {shape x y} {
  lassign $shape x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

# Read the current limits of the technology LEF, in mA per um of width or per cut
set tech_lef [need_file [setting TECH_LEF]]
set in [open $tech_lef]
set layer ""
set number 0
while {[gets $in line] >= 0} {
  incr number
  regsub {#.*$} $line {} line
  if {$layer eq "" && [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp "^\\s*END\\s+[string map {. \\.} $layer]\\s*$" $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {DCCURRENTDENSITY} $line]} {
    if {![regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;\s*$} $line -> value] || ![string is double -strict $value]} {
      give_up "$tech_lef line $number is not a single average limit: [string trim $line]"
    }
    set limit($layer) $value
  }
}
close $in
if {[array size limit] == 0} {
  give_up "$tech_lef gives no DCCURRENTDENSITY"
}
note "limits of $tech_lef: [join [lmap name [lsort [array names limit]] {format "%s %s" $name $limit($name)}] {, }]"

# Read the layout
foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  if {[catch {read_lef [need_file $lef]} message]} {
    give_up "read_lef $lef: $message"
  }
}
set def [need_file [setting CHECK_DEF]]
if {[catch {read_def $def} message]} {
  give_up "read_def $def: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set folder [setting IR_FOLDER]
set via_reach [expr {10 * $units}]
note "layout $def, currents from $folder"

set worst_overall 0.0
set worst_where ""
foreach net_name [setting EM_NETS] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    give_up "$def has no net $net_name"
  }
  set currents [need_file $folder/$net_name.current.csv]
  array unset shapes

  # Collect the net's wires, vias, supply pins and ports
  set via_count 0
  set wire_count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] origin_x origin_y
        set cuts 0
        set cut_box {}
        foreach part [$via getBoxes] {
          set part_layer [$part getTechLayer]
          if {[$part_layer getType] eq "CUT"} {
            set cut_layer [$part_layer getName]
            set part_box [list [expr {$origin_x + [$part xMin]}] [expr {$origin_y + [$part yMin]}] \
              [expr {$origin_x + [$part xMax]}] [expr {$origin_y + [$part yMax]}]]
            if {$cuts == 0} {
              set cut_box $part_box
            } else {
              lassign $cut_box cx1 cy1 cx2 cy2
              lassign $part_box px1 py1 px2 py2
              set cut_box [list [expr {min($cx1, $px1)}] [expr {min($cy1, $py1)}] [expr {max($cx2, $px2)}] [expr {max($cy2, $py2)}]]
            }
            incr cuts
          } else {
            file_shape wire [$part_layer getName] [list [expr {$origin_x + [$part xMin]}] [expr {$origin_y + [$part yMin]}] \
              [expr {$origin_x + [$part xMax]}] [expr {$origin_y + [$part yMax]}] "via [$via getName]"]
          }
        }
        if {$cuts == 0} {
          give_up "$def: via [$via getName] of $net_name has no cut"
        }
        set id v$via_count
        set cut_count($id) $cuts
        set via_name($id) [$via getName]
        set via_box($id) $cut_box
        file_shape via $cut_layer [concat $cut_box $id]
        incr via_count
      } else {
        file_shape wire [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire]
        incr wire_count
      }
    }
  }
  set pin_count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getType] ne "ROUTING"} {
          continue
        }
        file_shape wire [[$box getTechLayer] getName] [concat [placed_box $inst $box] [list "pin [$inst getName]/[[$iterm getMTerm] getName]"]]
        incr pin_count
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box isVia]} {
          continue
        }
        file_shape wire [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "port [$port getName]"]
        incr pin_count
      }
    }
  }
  note "$net_name: $wire_count wires, $via_count vias, $pin_count pin and port shapes"

  # Judge each wire segment against its metal, and sum the current of each via
  set in [open $currents]
  set header [gets $in]
  if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
    give_up "$currents line 1 is not the current file's header: $header"
  }
  array unset via_current
  array unset via_layer
  array unset worst
  array unset over
  set row 1
  set segments 0
  set lost {}
  set farthest_via 0.0
  while {[gets $in line] >= 0} {
    incr row
    set fields [split $line ,]
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    if {[llength $fields] != 7 || ![string is double -strict $x0] || ![string is double -strict $y0]
        || ![string is double -strict $x1] || ![string is double -strict $y1] || ![string is double -strict $current]} {
      give_up "$currents line $row is not a segment: $line"
    }
    set x0 [expr {round($x0 * $units)}]
    set y0 [expr {round($y0 * $units)}]
    set x1 [expr {round($x1 * $units)}]
    set y1 [expr {round($y1 * $units)}]
    set amperes [expr {abs($current)}]
    incr segments
    if {$layer0 eq $layer1} {
      lassign [carrying_width $layer0 $x0 $y0 $x1 $y1] width owner
      if {$width == 0} {
        lappend lost "$layer0 ([expr {$x0 / double($units)}], [expr {$y0 / double($units)}])"
        continue
      }
      if {![info exists limit($layer0)]} {
        give_up "$tech_lef gives $layer0 no DCCURRENTDENSITY"
      }
      set allowed [expr {$limit($layer0) * $width / double($units)}]
      set share [expr {1000.0 * $amperes / $allowed}]
      if {$share > 1.0} {
        incr over($layer0)
      }
      if {![info exists worst($layer0)] || $share > [lindex $worst($layer0) 0]} {
        set worst($layer0) [list $share [format "%.3f mA in %.2f um of %s at (%.2f, %.2f)" [expr {1000.0 * $amperes}] [expr {$width / double($units)}] $owner [expr {$x0 / double($units)}] [expr {$y0 / double($units)}]]]
      }
    } else {
      set lower [$tech findLayer $layer0]
      set upper [$tech findLayer $layer1]
      if {$lower eq "NULL" || $upper eq "NULL"} {
        give_up "$currents line $row names a layer that the technology lacks: $line"
      }
      if {[$lower getRoutingLevel] > [$upper getRoutingLevel]} {
        lassign [list $upper $lower] lower upper
      }
      set cut [$lower getUpperLayer]
      if {$cut eq "NULL" || [$cut getUpperLayer] ne $upper} {
        give_up "$currents line $row joins layers that are not adjacent: $line"
      }
      set cut_name [$cut getName]
      set span [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      lassign [nearest_via $cut_name $span] found gap
      if {$found eq ""} {
        lappend lost "$cut_name ([expr {$x0 / double($units)}], [expr {$y0 / double($units)}])"
        continue
      }
      set farthest_via [expr {max($farthest_via, $gap)}]
      set via_layer($found) $cut_name
      if {[info exists via_current($found)]} {
        set via_current($found) [expr {$via_current($found) + $amperes}]
      } else {
        set via_current($found) $amperes
      }
    }
  }
  close $in
  if {[llength $lost] == 1} {
    fail "$net_name: 1 segment lies on no shape of the net, at [lindex $lost 0]"
  } elseif {[llength $lost] > 1} {
    fail "$net_name: [llength $lost] segments lie on no shape of the net, such as [join [lrange $lost 0 2] {, }]"
  }

  # Judge each via by its current per cut
  foreach id [array names via_current] {
    set cut_name $via_layer($id)
    if {![info exists limit($cut_name)]} {
      give_up "$tech_lef gives $cut_name no DCCURRENTDENSITY"
    }
    set per_cut [expr {1000.0 * $via_current($id) / $cut_count($id)}]
    set share [expr {$per_cut / $limit($cut_name)}]
    if {$share > 1.0} {
      incr over($cut_name)
    }
    if {![info exists worst($cut_name)] || $share > [lindex $worst($cut_name) 0]} {
      lassign $via_box($id) vx1 vy1 vx2 vy2
      set worst($cut_name) [list $share [format "%.3f mA per cut, %d cuts of %s at (%.2f, %.2f)" $per_cut $cut_count($id) $via_name($id) [expr {($vx1 + $vx2) / 2.0 / $units}] [expr {($vy1 + $vy2) / 2.0 / $units}]]]
    }
  }

  # Report the worst place of each layer
  note "$net_name: $segments segments, [array size via_current] vias carry current"
  note [format "%s: the farthest via segment lies %.2f um off its cuts" $net_name [expr {$farthest_via / $units}]]
  foreach layer_name [lsort [array names worst]] {
    lassign $worst($layer_name) share where
    set unit [expr {[[$tech findLayer $layer_name] getType] eq "CUT" ? "mA per cut" : "mA per um"}]
    note [format "%s %-10s %6.1f%% of %s %s, %s" $net_name $layer_name [expr {100.0 * $share}] $limit($layer_name) $unit $where]
    if {$share > 1.0} {
      fail [format "%s %s carries %.0f%% of its limit at worst, %d places over it: %s" $net_name $layer_name [expr {100.0 * $share}] $over($layer_name) $where]
    }
    if {$share > $worst_overall} {
      set worst_overall $share
      set worst_where "$net_name $layer_name"
    }
  }
}

# Give the verdict
if {[llength $faults] > 0} {
  puts "check_em: FAIL [join $faults {; }]"
  exit 1
}
puts "check_em: PASS worst [format %.1f%% [expr {100.0 * $worst_overall}]] of the limit, on $worst_where"
exit 0
