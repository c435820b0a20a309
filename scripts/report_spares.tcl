# Spare cell report

set stage spare_report
source flow/load.tcl

proc fail {text} {
  puts "$::stage: FAIL $text"
  exit 1
}

# Open one database
# A session holds one design, so the global route and the final layout are read in two runs of
# this script, the route first. SPARE_REPORT_PART chooses the run.
set part [expr {[info exists ::env(SPARE_REPORT_PART)] ? $::env(SPARE_REPORT_PART) : "final"}]
if {$part eq "route"} {
  set odb [expr {[info exists ::env(SPARE_ROUTE_ODB)] ? $::env(SPARE_ROUTE_ODB) : "$build/route_global/$design.odb"}]
} else {
  set odb [expr {[info exists ::env(SPARE_FINAL_ODB)] ? $::env(SPARE_FINAL_ODB) : "$build/final/$design.odb"}]
}
if {![file readable $odb]} {
  fail "cannot read $odb"
}
if {[catch {read_db $odb} message]} {
  fail "cannot read $odb: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set use_file $reports/spare_route_use.txt
file mkdir $reports

# Group the spares by cluster
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c[0-9]+)_(.+)$} [$inst getName] -> cluster member]} {
    lappend spares $inst
    dict lappend members $cluster $inst
  }
}
if {[llength $spares] == 0} {
  fail "no spares found in $odb"
}
set clusters [lsort [dict keys $members]]
foreach cluster $clusters {
  set x1 inf
  set y1 inf
  set x2 -inf
  set y2 -inf
  foreach inst [dict get $members $cluster] {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  set cluster_centre($cluster) [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}
stage_note "[llength $spares] spares in [llength $clusters] clusters in $odb"

if {$part eq "route"} {
  # Find the routing layers and the gcell grid
  set layers {}
  set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom && [$layer getRoutingLevel] <= $top} {
      lappend layers [$layer getName]
      set direction([$layer getName]) [$layer getDirection]
    }
  }
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || [llength [$grid getGridX]] < 2 || [llength [$grid getGridY]] < 2} {
    fail "$odb holds no gcell grid"
  }
  set die [$block getDieArea]
  set edges(x) [$grid getGridX]
  set edges(y) [$grid getGridY]
  if {[lindex $edges(x) end] < [$die xMax]} {
    lappend edges(x) [$die xMax]
  }
  if {[lindex $edges(y) end] < [$die yMax]} {
    lappend edges(y) [$die yMax]
  }

  # Index the guides by the gcell row or column they run in
  # A guide on a horizontal layer is filed under each gcell row that it covers, with its net
  # and its extent along the row, and likewise by column on a vertical layer.
  set guides 0
  foreach net [$block getNets] {
    set id [$net getId]
    foreach guide [$net getGuides] {
      set name [[$guide getLayer] getName]
      if {$name ni $layers} {
        continue
      }
      set box [$guide getBox]
      if {$direction($name) eq "HORIZONTAL"} {
        lassign [list y [$box yMin] [$box yMax] [$box xMin] [$box xMax]] axis low high start end
      } else {
        lassign [list x [$box xMin] [$box xMax] [$box yMin] [$box yMax]] axis low high start end
      }
      set first [lsearch -sorted -integer -bisect $edges($axis) $low]
      set count [llength $edges($axis)]
      for {set index $first} {$index < $count && [lindex $edges($axis) $index] < $high} {incr index} {
        lappend runs($name,$index) [list $id $start $end]
      }
      incr guides
    }
  }
  if {$guides == 0} {
    fail "$odb holds no global route guides"
  }
  stage_note "$guides guides on [join $layers {, }]"

  # Collect what blocks tracks on each layer: the macros' obstructions and the supply shapes
  foreach name $layers {
    set blockages($name) {}
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set covered {}
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $layers && [$layer getName] ni $covered} {
        lappend covered [$layer getName]
        lappend blockages([$layer getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set shapes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
        foreach shape $shapes {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $layers} {
            lappend blockages([$layer getName]) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
  }

  # Measure each cluster's window
  # The window is the square of whole gcells nearest to SPARE_USE_WINDOW, centred on the gcell
  # edge or gcell nearest to the cluster's centre. On each layer every gcell edge inside the
  # window is a cut across the layer's direction. A cut's use is the count of nets whose guides
  # cross it, over the tracks that cross it, less those that a blockage on the layer covers to
  # within half a pitch. The layer's use is that of its busiest cut.
  set pitch_x [expr {[lindex $edges(x) 1] - [lindex $edges(x) 0]}]
  set pitch_y [expr {[lindex $edges(y) 1] - [lindex $edges(y) 0]}]
  set cells_x [expr {max(1, round([um $::env(SPARE_USE_WINDOW)] / double($pitch_x)))}]
  set cells_y [expr {max(1, round([um $::env(SPARE_USE_WINDOW)] / double($pitch_y)))}]
  set out [open $use_file w]
  puts $out [format "%-10s %8s %8s %8s %8s %8s %8s  %s" cluster x1_um y1_um x2_um y2_um layer used tracks]
  foreach cluster $clusters {
    lassign $cluster_centre($cluster) centre_x centre_y
    foreach axis {x y} cells [list $cells_x $cells_y] centre [list $centre_x $centre_y] pitch [list $pitch_x $pitch_y] {
      set last [expr {[llength $edges($axis)] - 1 - $cells}]
      set first [expr {min(max(0, round(($centre - [lindex $edges($axis) 0]) / double($pitch) - $cells / 2.0)), $last)}]
      set span($axis) [lrange $edges($axis) $first [expr {$first + $cells}]]
      set rows($axis) [list $first [expr {$first + $cells - 1}]]
    }
    lassign [list [lindex $span(x) 0] [lindex $span(y) 0] [lindex $span(x) end] [lindex $span(y) end]] x1 y1 x2 y2
    foreach name $layers {
      # Cuts run across the layer, tracks along it
      if {$direction($name) eq "HORIZONTAL"} {
        lassign [list y x] across along
      } else {
        lassign [list x y] across along
      }
      set track_grid [$block findTrackGrid [$tech findLayer $name]]
      set lines [expr {$across eq "y" ? [$track_grid getGridY] : [$track_grid getGridX]}]
      set low [lindex $span($across) 0]
      set high [lindex $span($across) end]
      set tracks [lrange $lines [expr {[lsearch -sorted -integer -bisect $lines [expr {$low - 1}]] + 1}] \
        [lsearch -sorted -integer -bisect $lines [expr {$high - 1}]]]
      set half [expr {[[$tech findLayer $name] getPitch] / 2}]
      set near {}
      foreach box $blockages($name) {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $x2 && $x1 < $bx2 && $by1 < $y2 && $y1 < $by2} {
          lappend near $box
        }
      }
      set worst {0 0 0.0}
      foreach cut [lrange $span($along) 1 end-1] {
        set nets {}
        lassign $rows($across) row_first row_last
        for {set row $row_first} {$row <= $row_last} {incr row} {
          if {![info exists runs($name,$row)]} {
            continue
          }
          foreach run $runs($name,$row) {
            lassign $run id start end
            if {$start < $cut && $cut < $end} {
              lappend nets $id
            }
          }
        }
        set used [llength [lsort -unique $nets]]
        set free 0
        foreach track $tracks {
          set blocked 0
          foreach box $near {
            lassign $box bx1 by1 bx2 by2
            if {$along eq "x"} {
              set hit [expr {$bx1 <= $cut && $cut <= $bx2 && $by1 - $half < $track && $track < $by2 + $half}]
            } else {
              set hit [expr {$by1 <= $cut && $cut <= $by2 && $bx1 - $half < $track && $track < $bx2 + $half}]
            }
            if {$hit} {
              set blocked 1
              break
            }
          }
          incr free [expr {!$blocked}]
        }
        if {$free > 0 && double($used) / $free >= [lindex $worst 2]} {
          set worst [list $used $free [expr {double($used) / $free}]]
        }
      }
      puts $out [format "%-10s %8.2f %8.2f %8.2f %8.2f %8s %8d %8d" $cluster [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] $name {*}[lrange $worst 0 1]]
    }
  }
  close $out
  stage_note [format "windows of %d x %d gcells (%.1f x %.1f um) around each cluster" $cells_x $cells_y \
    [dbu [expr {$cells_x * $pitch_x}]] [dbu [expr {$cells_y * $pitch_y}]]]
  stage_note "wrote $use_file"
  exit 0
}

# Read the spare stage's table of clusters
set table [expr {[info exists ::env(SPARE_TABLE)] ? $::env(SPARE_TABLE) : ""}]
if {$table ne "" && [file readable $table]} {
  set in [open $table]
  while {[gets $in line] >= 0} {
    if {[regexp {^(spare_c[0-9]+)\s+(\S+)\s+(\S+)\s} $line -> cluster shape domain]} {
      set table_shape($cluster) $shape
      set table_domain($cluster) $domain
    }
  }
  close $in
  stage_note "read [array size table_shape] clusters from $table"
} else {
  stage_note "no cluster table; shapes and domains come from the layout alone"
}

# Trace a clock pin's net back through the tree to its root
# The trace goes up through buffers, inverters and clock gates, and stops at a cell of several
# inputs (the clock multiplexers) or at a pad or port.
proc clock_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
      return $net
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {[$inst findITerm GCLK] ne "NULL" && $clock_pin ne "NULL"} {
      set inputs [list $clock_pin]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
    }
    if {[llength $inputs] != 1} {
      return $net
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Find each domain's clock root from its reset synchronizer
foreach {domain synchronizer} $::env(SPARE_DOMAINS) {
  set inst [$block findInst "$synchronizer.stage2_reg\$_DFF_PN0_"]
  if {$inst eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
    fail "no clocked reset synchronizer $synchronizer for the $domain domain"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set domain_of_root([$root getName]) $domain
  stage_note "$domain domain: clock root [$root getName]"
}

# Find each cluster's shape and domains
# A cluster's flip-flops give its domains, one each, and the spare stage's table those of a strip
# cluster, which has none. The two must agree where both are known.
foreach cluster $clusters {
  set domains {}
  set shape strip
  foreach inst [dict get $members $cluster] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set shape full
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      fail "[$inst getName] has no clock"
    }
    set root [[clock_root $clock] getName]
    if {![info exists domain_of_root($root)]} {
      fail "[$inst getName] is clocked from $root, the root of no domain"
    }
    lappend domains $domain_of_root($root)
    set flop_domain([$inst getName]) $domain_of_root($root)
  }
  set domains [lsort -unique $domains]
  set cluster_shape($cluster) $shape
  set cluster_domain($cluster) [expr {[llength $domains] ? [join $domains +] : "-"}]
  if {[info exists table_shape($cluster)]} {
    if {$table_shape($cluster) ne $shape} {
      fail "$cluster is $shape in the layout but $table_shape($cluster) in $table"
    }
    if {$cluster_domain($cluster) eq "-"} {
      set cluster_domain($cluster) $table_domain($cluster)
    } elseif {$table_domain($cluster) ne $cluster_domain($cluster)} {
      fail "$cluster is clocked in the $cluster_domain($cluster) domain but listed in $table_domain($cluster)"
    }
  }
}

# Write the spare list
# Mark the spares that a metal-only change has taken into use
# A spare is used once a signal pin other than a flop's clock and reset leaves its cluster's tie
# nets, or its output drives a net.
proc spare_used {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSupply] || [[$iterm getMTerm] getName] in {CLK RESET_B}} {
      continue
    }
    if {![string match spare_c*_net [$net getName]]} {
      return 1
    }
  }
  return 0
}
set used {}
foreach inst $spares {
  if {[spare_used $inst]} {
    regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster
    lappend used [$inst getName]
    set cluster_used($cluster) 1
  }
}
set full_left 0
foreach cluster [lsort -unique [lmap inst $spares {regexp -inline {^spare_c[0-9]+} [$inst getName]}]] {
  if {$cluster_shape($cluster) eq "full" && ![info exists cluster_used($cluster)]} {
    incr full_left
  }
}
stage_note "[llength $used] spares used, $full_left full clusters left whole"

set list_file [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$::env(VIEWS_DIR)/${design}_spares.csv"}]
file mkdir [file dirname $list_file]
set out [open $list_file w]
puts $out "name,kind,cell,x_um,y_um,centre_x_um,centre_y_um,orientation,cluster,shape,domain,used"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
  regexp {^(spare_c[0-9]+)_(.+)$} [$inst getName] -> cluster member
  regsub {_[0-9]+$} $member {} kind
  lassign [$inst getLocation] x y
  lassign [centre $inst] centre_x centre_y
  puts $out [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%s,%s,%s,%s,%s" [$inst getName] $kind [[$inst getMaster] getName] \
    [dbu $x] [dbu $y] [dbu $centre_x] [dbu $centre_y] [$inst getOrient] $cluster $cluster_shape($cluster) \
    [expr {[info exists flop_domain([$inst getName])] ? $flop_domain([$inst getName]) : $cluster_domain($cluster)}] \
    [expr {[$inst getName] in $used ? "yes" : "no"}]]
}
close $out
stage_note "wrote [llength $spares] spares to $list_file"

# Find the router's access points on every spare signal pin
# The router's pin access fails only on pins of nets with two or more pins, and then keeps no
# access point at all. Each spare signal pin is therefore moved onto a net of its own for this
# run, which is never saved, so that pin access runs through and its points can be read pin by
# pin. Dont-touch is lifted for that.
set pins {}
foreach inst $spares {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect [odb::dbNet_create $block "spare_report_pin_[llength $pins]"]
    lappend pins $iterm
  }
}
if {[catch {pin_access} message]} {
  fail "the router's pin access fails on pins outside the spares ($message)"
}
set without {}
foreach iterm $pins {
  if {[llength [$iterm getPrefAccessPoints]] == 0} {
    lappend without "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
stage_note "[expr {[llength $pins] - [llength $without]}] spare pins with an access point, [llength $without] without"
foreach pin $without {
  stage_note "no access point on $pin"
}

# Count the logic cells within reach of each cluster
set physical [expr {[info exists ::env(PHYSICAL_CELLS)] ? $::env(PHYSICAL_CELLS) : {}}]
set reach [um $::env(SPARE_REACH)]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$master getName] ni $physical && ![string match spare_c* [$inst getName]]} {
    lappend logic [concat [centre $inst] [$inst getName]]
  }
}
set farthest 0.0
set beyond {}
foreach cluster $clusters {
  set reached($cluster) 0
}
foreach cell $logic {
  lassign $cell x y name
  set nearest inf
  foreach cluster $clusters {
    lassign $cluster_centre($cluster) centre_x centre_y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance <= $reach} {
      incr reached($cluster)
    }
    set nearest [expr {min($nearest, $distance)}]
  }
  set farthest [expr {max($farthest, $nearest)}]
  if {$nearest > $reach} {
    lappend beyond [list $name $x $y $nearest]
  }
}
set beyond [lsort -real -decreasing -index 3 $beyond]
stage_note [format "%d of %d logic cells beyond the %s um reach, the farthest %.1f um from its nearest cluster" \
  [llength $beyond] [llength $logic] $::env(SPARE_REACH) [dbu $farthest]]

# Read the use of the global route around each cluster
if {![file readable $use_file]} {
  fail "no route use table $use_file; run this script with SPARE_REPORT_PART=route first"
}
set in [open $use_file]
gets $in
set layers {}
# A layer with no free track in a window, as over an SRAM, counts as unused there.
while {[gets $in line] >= 0} {
  lassign $line cluster x1 y1 x2 y2 layer used tracks
  if {$layer ni $layers} {
    lappend layers $layer
  }
  set use($cluster,$layer) [expr {$tracks ? double($used) / $tracks : 0.0}]
  set window($cluster) [list $x1 $y1 $x2 $y2]
}
close $in
set mark $::env(SPARE_USE_MARK)
set ranked {}
foreach cluster $clusters {
  if {![info exists window($cluster)]} {
    fail "$cluster is missing from $use_file"
  }
  set worst 0.0
  foreach layer $layers {
    set worst [expr {max($worst, $use($cluster,$layer))}]
  }
  lappend ranked [list $cluster $worst]
}
set ranked [lsort -real -decreasing -index 1 $ranked]

# Write the report, the most crowded cluster first
set report [open $reports/spare_report.txt w]
lassign $window([lindex $clusters 0]) x1 y1 x2 y2
puts $report [format "Global route use in windows of %.1f x %.1f um around the clusters, at the busiest gcell edge of each layer" \
  [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
set header [format "%-10s %-6s %-8s %9s %9s %6s" cluster shape domains x_um y_um cells]
foreach layer $layers {
  append header [format " %7s" $layer]
}
append header [format " %7s" max]
puts $report $header
set crowded 0
foreach item $ranked {
  lassign $item cluster worst
  lassign $cluster_centre($cluster) x y
  set line [format "%-10s %-6s %-8s %9.2f %9.2f %6d" $cluster $cluster_shape($cluster) $cluster_domain($cluster) [dbu $x] [dbu $y] $reached($cluster)]
  foreach layer $layers {
    append line [format " %6.1f%%" [expr {100 * $use($cluster,$layer)}]]
  }
  append line [format " %6.1f%%" [expr {100 * $worst}]]
  if {$worst > $mark} {
    append line " over [expr {round(100 * $mark)}]%"
    incr crowded
  }
  puts $report $line
  stage_note $line
}
set summary [list \
  "[llength $spares] spares in [llength $clusters] clusters" \
  "[llength $used] spares used[expr {[llength $used] ? ": [join [lsort $used] {, }]" : ""}], $full_left full clusters left whole" \
  "[expr {[llength $pins] - [llength $without]}] spare pins with an access point, [llength $without] without" \
  "$crowded clusters over [expr {round(100 * $mark)}]% of the tracks of a layer" \
  [format "%d of %d logic cells beyond the %s um reach, the farthest %.1f um from its nearest cluster" \
    [llength $beyond] [llength $logic] $::env(SPARE_REACH) [dbu $farthest]]]
foreach line $summary {
  puts $report $line
}
foreach cell $beyond {
  lassign $cell name x y distance
  puts $report [format "beyond reach: %s at (%.2f, %.2f) um, %.1f um from its nearest cluster" $name [dbu $x] [dbu $y] [dbu $distance]]
}
foreach pin $without {
  puts $report "no access point on $pin"
}
close $report
stage_note "wrote $reports/spare_report.txt"

if {[llength $without] > 0} {
  fail "[llength $without] spare pins have no access point, such as [lrange $without 0 4]"
}
stage_note "PASS [join $summary {; }]"
