# Spare cells

set stage spares
source flow/load.tcl

load_stage scan_stitch
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x1 core_y1 core_x2 core_y2
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set reach [um $::env(SPARE_REACH)]
set pitch [um $::env(SPARE_PITCH)]

# Find the blocked areas: each SRAM with its halo, the front end with its guard band
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set blocked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq $::env(SRAM_MASTER)} {
    set margin_x [um $halo_x]
    set margin_y [um $halo_y]
  } elseif {$master eq $::env(FE_MASTER)} {
    set margin_x [um $::env(FE_GUARD_BAND)]
    set margin_y $margin_x
  } else {
    continue
  }
  lappend blocked [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
    [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}

# Collect the logic cells and the fixed ones
set logic {}
set fixed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  lappend logic [centre $inst]
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# Keep clear of the delay-code registers beside the front end's pins
# Their places are chosen for the code outputs' 4.8 ns budget, so a cluster that pushed one
# aside would cost that path its setup. The inverter of a register with a reset value of 1
# counts with it.
set clear [um $::env(SPARE_REGISTER_CLEARANCE)]
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FE_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match $::env(FE_OUTPUT_REGISTER_PINS) [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 2} {incr depth} {
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set box [$driver getBBox]
      lappend fixed [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
      incr kept
      if {[$driver findITerm A] eq "NULL"} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
stage_note "[llength $logic] logic cells, [llength $blocked] blocked areas, $kept delay-code cells kept clear"

# Keep clear of the pixel decode tree
# A cluster among these cells pushes them apart in detailed placement, and repair then drives
# the longer wires with weaker cells. In release 2.2 that cost the worst pixel path from DE
# through the FIFO data select to the RGB output registers. The tree is the combinational
# fan-in of the registers that SPARE_CLEAR_CONES names, up to the registers that feed it.
set clear [um $::env(SPARE_CONE_CLEARANCE)]
set front {}
set cone {}
foreach inst [$block getInsts] {
  foreach pattern $::env(SPARE_CLEAR_CONES) {
    if {[string match $pattern [$inst getName]]} {
      lappend front $inst
      dict set cone [$inst getName] 1
      break
    }
  }
}
set roots [llength $front]
while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK RESET_B}} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set driver [$other getInst]
        if {![$other isOutputSignal] || [dict exists $cone [$driver getName]] || [[$driver getMaster] getType] ne "CORE"
            || [[$driver getMaster] isSequential]} {
          continue
        }
        dict set cone [$driver getName] 1
        lappend next $driver
      }
    }
  }
  set front $next
}
foreach name [dict keys $cone] {
  set box [[$block findInst $name] getBBox]
  lappend fixed [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
}
stage_note "[dict size $cone] cells of the fan-in of $roots decode-tree registers kept clear by $::env(SPARE_CONE_CLEARANCE) um"

# Lay out one cluster: the flip-flops in the lower row, the gates and ties in the upper one
# Each flip-flop has a tie cell of its own on its data, scan data and scan enable pins, so that
# an ECO on one leaves the other as it is. Its clock and reset pins join its domain's nets.
# The gates share tie cells of at most SPARE_TIE_FANOUT loads, the kit's fanout limit.
set flop_row {}
set gate_row {}
set gate_low {}
set gate_high {}
foreach {kind master count} $::env(SPARE_CELLS) {
  for {set index 0} {$index < $count} {incr index} {
    set name ${kind}_$index
    set cell_master($name) $master
    set inputs {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName]
      }
    }
    if {[[[ord::get_db] findMaster $master] isSequential]} {
      set tie tielo_$name
      set cell_master($tie) $::env(SPARE_TIE_LOW)
      lappend flop_row $name $tie
      foreach pin $inputs {
        if {$pin ni {CLK RESET_B}} {
          lappend tied($tie) $name $pin
        }
      }
    } else {
      lappend gate_row $name
      foreach pin $inputs {
        if {$kind in $::env(SPARE_TIED_HIGH)} {
          lappend gate_high $name $pin
        } else {
          lappend gate_low $name $pin
        }
      }
    }
  }
}
set fanout $::env(SPARE_TIE_FANOUT)
foreach {level pins master} [list lo $gate_low $::env(SPARE_TIE_LOW) hi $gate_high $::env(SPARE_TIE_HIGH)] {
  for {set first 0} {$first < [llength $pins]} {incr first [expr {2 * $fanout}]} {
    set tie tie${level}_[expr {$first / 2 / $fanout}]
    set cell_master($tie) $master
    set tied($tie) [lrange $pins $first [expr {$first + 2 * $fanout - 1}]]
    lappend gate_row $tie
  }
}
proc row_width {names} {
  set width 0
  foreach name $names {
    incr width [[[ord::get_db] findMaster $::cell_master($name)] getWidth]
  }
  return $width
}

# Shape the two kinds of cluster
# A full cluster is two rows, flip-flops below and gates above. A strip cluster holds the gates
# alone, in rows of at most SPARE_STRIP_WIDTH, for the strips between the SRAM columns' outer
# edges and the core's edge, which are narrower than a flip-flop outside the halo.
set layout(full) [list $flop_row $gate_row]
set layout(strip) {}
set row {}
foreach name $gate_row {
  if {[row_width [concat $row $name]] > [um $::env(SPARE_STRIP_WIDTH)]} {
    lappend layout(strip) $row
    set row {}
  }
  lappend row $name
}
lappend layout(strip) $row
foreach shape {full strip} {
  set width 0
  foreach row $layout($shape) {
    set width [expr {max($width, [row_width $row])}]
  }
  set size($shape) [list $width [expr {2 * (([llength $layout($shape)] + 1) / 2) * $row_height}]]
  stage_note [format "a %s cluster is %d cells, %.2f x %.2f um" $shape [llength [concat {*}$layout($shape)]] \
    [dbu [lindex $size($shape) 0]] [dbu [lindex $size($shape) 1]]]
}

# Find the rails of the rows
# A row carries cells only where the grid's Metal1 rails run along both its edges. The grid
# leaves none in the rows between the SRAM columns' south edge and the core's edge.
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getWireShapeType] ne "FOLLOWPIN" || [[$wire getTechLayer] getName] ne "Metal1"} {
        continue
      }
      lappend rails([expr {([$wire yMin] + [$wire yMax]) / 2}]) [list [$wire xMin] [$wire xMax]]
    }
  }
}
proc powered {x1 x2 y} {
  if {![info exists ::rails($y)]} {
    return 0
  }
  foreach span $::rails($y) {
    if {[lindex $span 0] <= $x1 && $x2 <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
stage_note "[array size rails] rails of Metal1 found"

# Check a cluster's box against the core, the rails, the blocked areas, fixed cells and other clusters
proc overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 1
    }
  }
  return 0
}
set clusters {}
proc free_box {box} {
  lassign $box x1 y1 x2 y2
  if {$x1 < $::core_x1 || $y1 < $::core_y1 || $x2 > $::core_x2 || $y2 > $::core_y2} {
    return 0
  }
  for {set y $y1} {$y <= $y2} {incr y $::row_height} {
    if {![powered $x1 $x2 $y]} {
      return 0
    }
  }
  return [expr {![overlaps $box $::blocked] && ![overlaps $box $::fixed] && ![overlaps $box $::clusters]}]
}

# Find the free box on the row and site grid nearest to a point, within a radius
# Rows pair up from the core's first row, so both rows of a cluster share one pair and a
# flip-flop row never faces another cluster's across a rail. An anchor, where given, must lie
# within reach of the box's centre.
proc nearest_box {shape x y radius {anchor {}}} {
  lassign $::size($shape) width height
  set step_x [expr {4 * $::site_width}]
  set step_y [expr {2 * $::row_height}]
  set half_w [expr {$width / 2}]
  set half_h [expr {$height / 2}]
  set base_x [expr {$::core_x1 + ($x - $half_w - $::core_x1) / $step_x * $step_x}]
  set base_y [expr {$::core_y1 + ($y - $half_h - $::core_y1) / $step_y * $step_y}]
  set span_x [expr {$radius / $step_x + 1}]
  set span_y [expr {$radius / $step_y + 1}]
  set candidates {}
  for {set j -$span_y} {$j <= $span_y} {incr j} {
    set y1 [expr {$base_y + $j * $step_y}]
    for {set i -$span_x} {$i <= $span_x} {incr i} {
      set x1 [expr {$base_x + $i * $step_x}]
      set distance [expr {hypot($x1 + $half_w - $x, $y1 + $half_h - $y)}]
      if {$distance > $radius} {
        continue
      }
      if {$anchor ne "" && hypot($x1 + $half_w - [lindex $anchor 0], $y1 + $half_h - [lindex $anchor 1]) > $::reach} {
        continue
      }
      lappend candidates [list $distance $x1 $y1]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x1 y1
    set box [list $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}] $shape]
    if {[free_box $box]} {
      return $box
    }
  }
  return {}
}

# Count the logic cells within reach of a point
proc within_reach {x y cells {radius ""}} {
  if {$radius eq ""} {
    set radius $::reach
  }
  set inside {}
  foreach cell $cells {
    lassign $cell cx cy
    if {hypot($cx - $x, $cy - $y) <= $radius} {
      lappend inside $cell
    }
  }
  return $inside
}

# Sample the free rows
# The reach is kept over every point of the core outside the blocked areas as well as over the
# logic cells, because repair, the clock tree and the ECO round later place buffers wherever
# there is room, even in the strips beside the columns.
set sample [um $::env(SPARE_SAMPLE)]
set samples {}
for {set y [expr {$core_y1 + $sample / 2}]} {$y < $core_y2} {incr y $sample} {
  for {set x [expr {$core_x1 + $sample / 2}]} {$x < $core_x2} {incr x $sample} {
    set row_y [expr {$core_y1 + ($y - $core_y1) / $row_height * $row_height}]
    if {![overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $blocked] && [powered $x $x $row_y] \
        && [powered $x $x [expr {$row_y + $row_height}]]} {
      lappend samples [list $x $y]
    }
  }
}
set targets [concat $logic $samples]
stage_note "[llength $samples] points of the free rows sampled every $::env(SPARE_SAMPLE) um"

# Put a cluster near each lattice point that has logic or free rows within reach
# A point over an SRAM, its halo or the guard band is left to the next step.
set lattice_x [expr {$core_x1 + $pitch / 2}]
set lattice_y [expr {$core_y1 + $pitch / 2}]
for {set y $lattice_y} {$y < $core_y2} {incr y $pitch} {
  for {set x $lattice_x} {$x < $core_x2} {incr x $pitch} {
    if {[llength [within_reach $x $y $targets]] == 0} {
      continue
    }
    set box [nearest_box full $x $y [um $::env(SPARE_SHIFT)]]
    if {$box ne ""} {
      lappend clusters $box
    }
  }
}
stage_note "[llength $clusters] clusters on the ${::env(SPARE_PITCH)} um lattice"

# Add clusters where cells or free rows are still out of reach
# Each new cluster goes to the centre of the points out of reach near the first one left.
proc out_of_reach {points boxes} {
  set left {}
  foreach point $points {
    lassign $point px py
    set near 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {hypot($px - ($x1 + $x2) / 2, $py - ($y1 + $y2) / 2) <= $::reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend left $point
    }
  }
  return $left
}
set added 0
set left [out_of_reach $targets $clusters]
while {[llength $left] > 0} {
  lassign [lindex $left 0] x y
  set group [within_reach $x $y $left]
  set sum_x 0
  set sum_y 0
  foreach point $group {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  set box [nearest_box full {*}$centre $reach [list $x $y]]
  if {$box eq ""} {
    set box [nearest_box strip {*}$centre $reach [list $x $y]]
  }
  if {$box eq "" || $added > 200} {
    utl::error FLW 50 "no free place for a cluster near ([dbu $x], [dbu $y])"
  }
  lappend clusters $box
  set left [out_of_reach $left [list $box]]
  incr added
}
stage_note "$added clusters added where cells or free rows were out of reach"

# Order the clusters from south-west to north-east
set clusters [lsort -command {apply {{a b} {
  set row_a [expr {[lindex $a 1] / $::pitch}]
  set row_b [expr {[lindex $b 1] / $::pitch}]
  if {$row_a != $row_b} {
    return [expr {$row_a - $row_b}]
  }
  return [expr {[lindex $a 0] - [lindex $b 0]}]
}}} $clusters]
# Find each domain's clock and reset nets
# A domain's clock is the net on its reset synchronizer's clock pin, the root of its tree before
# the tree is built, and its reset is the synchronizer's output after its test bypass, the reset
# of the domain's registers. The reset of most flip-flops would not do: in the escape domain
# that is the reset of the read handshake, which is held while the byte clock is stopped.
proc clock_root_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
      return [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  return $net
}
foreach {domain synchronizer} $::env(SPARE_DOMAINS) {
  set reference [$block findInst "$synchronizer.stage2_reg\$_DFF_PN0_"]
  set bypass [$block findInst "$synchronizer.u_test_mux.u_mux"]
  if {$reference eq "NULL" || $bypass eq "NULL"} {
    utl::error FLW 51 "no reset synchronizer $synchronizer with a test bypass for the $domain domain"
  }
  set domain_clock($domain) [clock_root_net $reference]
  set domain_reset($domain) [[$bypass findITerm X] getNet]
  stage_note "$domain domain: clock [$domain_clock($domain) getName], reset [$domain_reset($domain) getName]"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set root [clock_root_net $inst]
  foreach domain [array names domain_clock] {
    if {$root eq $domain_clock($domain)} {
      lappend domain_flops($domain) [centre $inst]
    }
  }
}

# Find where each spare flip-flop sits in a full cluster
set flop_offsets {}
set x 0
foreach name [lindex $layout(full) 0] {
  set width [[[ord::get_db] findMaster $cell_master($name)] getWidth]
  if {[[[ord::get_db] findMaster $cell_master($name)] isSequential]} {
    lappend flop_offsets [expr {$x + $width / 2}]
  }
  incr x $width
}

# Give the clusters' flip-flops their domains
# Each spare flip-flop in turn takes the domain and place that bring the most flip-flops with no
# spare of their own domain within reach yet, until every flip-flop has one. The flip-flops that
# are left then take their cluster's largest domain. The domains are chosen for a reach
# SPARE_FLOP_MARGIN short of SPARE_REACH, because detailed placement still moves the logic.
set flop_reach [expr {$reach - [um $::env(SPARE_FLOP_MARGIN)]}]
set slots {}
set free_slots {}
foreach box $clusters {
  set index [llength $slots]
  if {[lindex $box 4] ne "full"} {
    lappend slots {}
    continue
  }
  lappend slots [lrepeat [llength $flop_offsets] ""]
  lassign $box x1 y1
  set slot 0
  foreach offset $flop_offsets {
    set x [expr {$x1 + $offset}]
    set y [expr {$y1 + $row_height / 2}]
    foreach domain [array names domain_flops] {
      set near($index,$slot,$domain) [within_reach $x $y $domain_flops($domain) $flop_reach]
    }
    lappend free_slots [list $index $slot]
    incr slot
  }
}
while {[llength $free_slots] > 0} {
  set best_gain 0
  foreach free $free_slots {
    lassign $free index slot
    foreach domain [lsort [array names domain_flops]] {
      set gain 0
      foreach point $near($index,$slot,$domain) {
        if {![info exists covered($domain,$point)]} {
          incr gain
        }
      }
      if {$gain > $best_gain} {
        set best_gain $gain
        set best [list $index $slot $domain]
      }
    }
  }
  if {$best_gain == 0} {
    break
  }
  lassign $best index slot domain
  lset slots $index $slot $domain
  set free_slots [lsearch -all -inline -not -exact $free_slots [list $index $slot]]
  foreach point $near($index,$slot,$domain) {
    set covered($domain,$point) 1
  }
}
foreach free $free_slots {
  lassign $free index slot
  set best ""
  set best_count -1
  foreach domain [lsort [array names domain_flops]] {
    if {[llength $near($index,$slot,$domain)] > $best_count} {
      set best $domain
      set best_count [llength $near($index,$slot,$domain)]
    }
  }
  lset slots $index $slot $best
}

# Trade domains between flip-flops where that covers more flip-flops than it uncovers
# The first pass can spend a shared slot on a large domain that other clusters serve as well.
foreach index [lsearch -all -not -exact $slots {}] {
  for {set slot 0} {$slot < [llength $flop_offsets]} {incr slot} {
    foreach point $near($index,$slot,[lindex $slots $index $slot]) {
      incr holders([lindex $slots $index $slot],$point)
    }
  }
}
while {1} {
  set best_net 0
  foreach index [lsearch -all -not -exact $slots {}] {
    for {set slot 0} {$slot < [llength $flop_offsets]} {incr slot} {
      set old [lindex $slots $index $slot]
      set loss 0
      foreach point $near($index,$slot,$old) {
        if {$holders($old,$point) == 1} {
          incr loss
        }
      }
      foreach domain [lsort [array names domain_flops]] {
        if {$domain eq $old} {
          continue
        }
        set gain 0
        foreach point $near($index,$slot,$domain) {
          if {![info exists holders($domain,$point)] || $holders($domain,$point) == 0} {
            incr gain
          }
        }
        if {$gain - $loss > $best_net} {
          set best_net [expr {$gain - $loss}]
          set best [list $index $slot $domain]
        }
      }
    }
  }
  if {$best_net == 0} {
    break
  }
  lassign $best index slot domain
  foreach point $near($index,$slot,[lindex $slots $index $slot]) {
    incr holders([lindex $slots $index $slot],$point) -1
  }
  foreach point $near($index,$slot,$domain) {
    incr holders($domain,$point)
  }
  lset slots $index $slot $domain
}
# Add clusters where domains meet and the flip-flops nearby still lack a spare of their own
# Each goes to the centre of the flip-flops left near the first one, and its flip-flops take
# the domains that bring the most of them into reach.
proc flops_alone {} {
  set alone {}
  foreach domain [lsort [array names ::domain_flops]] {
    foreach point $::domain_flops($domain) {
      if {![info exists ::holders($domain,$point)] || $::holders($domain,$point) == 0} {
        lappend alone [concat $point $domain]
      }
    }
  }
  return $alone
}
set added_for_flops 0
for {set alone [flops_alone]} {[llength $alone] > 0} {set alone [flops_alone]} {
  lassign [lindex $alone 0] x y
  set group [within_reach $x $y $alone $flop_reach]
  set sum_x 0
  set sum_y 0
  foreach point $group {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set box [nearest_box full [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $flop_reach [list $x $y]]
  if {$box eq "" || $added_for_flops > 20} {
    utl::error FLW 52 "no free place for a cluster near the flip-flop at ([dbu $x], [dbu $y]) that lacks a spare of its domain"
  }
  set index [llength $clusters]
  lappend clusters $box
  lappend slots {}
  lassign $box x1 y1
  set slot 0
  foreach offset $flop_offsets {
    set slot_x [expr {$x1 + $offset}]
    set slot_y [expr {$y1 + $row_height / 2}]
    set best ""
    set best_gain -1
    foreach domain [lsort [array names domain_flops]] {
      set near($index,$slot,$domain) [within_reach $slot_x $slot_y $domain_flops($domain) $flop_reach]
      set gain 0
      foreach point $near($index,$slot,$domain) {
        if {![info exists holders($domain,$point)] || $holders($domain,$point) == 0} {
          incr gain
        }
      }
      if {$gain > $best_gain} {
        set best $domain
        set best_gain $gain
      }
    }
    lset slots $index end+1 $best
    foreach point $near($index,$slot,$best) {
      incr holders($best,$point)
    }
    incr slot
  }
  incr added_for_flops
  stage_note [format "spare_c%02d added at (%.1f, %.1f) for %d flip-flops, domains %s" $index [dbu $x1] [dbu $y1] \
    [llength $group] [join [lindex $slots $index] +]]
}
stage_note "$added_for_flops clusters added where flip-flops lacked a spare of their domain"

foreach domain [lsort [array names domain_flops]] {
  set alone 0
  foreach point $domain_flops($domain) {
    if {![info exists holders($domain,$point)] || $holders($domain,$point) == 0} {
      incr alone
    }
  }
  stage_note "$domain domain: $alone of [llength $domain_flops($domain)] flip-flops without a spare of their domain within [dbu $flop_reach] um"
}

# Create the clusters' cells
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] [$row getOrient]
}
set number 0
set cluster_domains {}
foreach box $clusters {
  set prefix [format "spare_c%02d" $number]
  lassign $box x1 y1 x2 y2 shape
  set y $y1
  set members {}
  foreach names $layout($shape) {
    set x $x1
    foreach name $names {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell_master($name)] ${prefix}_$name]
      $inst setOrient [dict get $rows_by_y $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend members $inst
      incr x [[$inst getMaster] getWidth]
    }
    incr y $row_height
  }
  foreach tie [array names tied] {
    if {[$block findInst ${prefix}_$tie] eq "NULL"} {
      continue
    }
    set net [odb::dbNet_create $block ${prefix}_${tie}_net]
    [[$block findInst ${prefix}_$tie] findITerm [expr {[string match tielo* $tie] ? "L_LO" : "L_HI"}]] connect $net
    foreach {name pin} $tied($tie) {
      [[$block findInst ${prefix}_$name] findITerm $pin] connect $net
    }
    $net setDoNotTouch 1
  }
  # Put each flip-flop on its domain's clock and reset
  # The flip-flops stay free of dont-touch, because the tree builder must move their clock pins
  # onto its leaves.
  set domains [lindex $slots $number]
  lappend cluster_domains [expr {[llength $domains] ? [join [lsort -unique $domains] +] : "-"}]
  foreach inst $members {
    if {[[$inst getMaster] isSequential]} {
      regexp {_([0-9]+)$} [$inst getName] -> slot
      set domain [lindex $domains $slot]
      [$inst findITerm CLK] connect $domain_clock($domain)
      [$inst findITerm RESET_B] connect $domain_reset($domain)
    } else {
      $inst setDoNotTouch 1
    }
  }
  incr number
}
global_connect
stage_note "$number clusters placed, fixed and tied"

# Report each cluster and the reach over every logic cell
set report [open $reports/spares.txt w]
puts $report [format "%-10s %-6s %-8s %10s %10s %6s" cluster shape domains x_um y_um cells]
set number 0
foreach box $clusters {
  lassign $box x1 y1 x2 y2 shape
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  puts $report [format "spare_c%02d %-6s %-8s %10.2f %10.2f %6d" $number $shape [lindex $cluster_domains $number] [dbu $x] [dbu $y] [llength [within_reach $x $y $logic]]]
  incr number
}
set farthest 0.0
foreach cell $logic {
  lassign $cell cx cy
  set nearest inf
  foreach box $clusters {
    lassign $box x1 y1 x2 y2
    set nearest [expr {min($nearest, hypot($cx - ($x1 + $x2) / 2, $cy - ($y1 + $y2) / 2))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
set line [format "%d clusters; farthest logic cell %.1f um from its nearest cluster" [llength $clusters] [dbu $farthest]]
puts $report $line
close $report
stage_note $line

save_stage
save_netlist
