# Floorplan and scan check

# Read NAME = value lines of a make settings file, with $(NAME) references
# A later file's lines win over an earlier one's.
proc read_settings {files} {
  set values [dict create]
  foreach file $files {
    set in [open $file]
    set text [regsub -all {\\\n} [read $in] { }]
    close $in
    foreach line [split $text \n] {
      if {[regexp {^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*?)\s*$} $line -> name kind value]} {
        if {$kind eq "?=" && [info exists ::env($name)]} {
          set value $::env($name)
        }
        dict set values $name $value
      }
    }
  }
  return $values
}

proc setting {name} {
  if {[dict exists $::settings $name]} {
    set value [dict get $::settings $name]
  } elseif {[info exists ::env($name)]} {
    set value $::env($name)
  } else {
    error "setting $name is missing"
  }
  while {[regexp {\$\(([A-Z][A-Z0-9_]*)\)} $value whole inner]} {
    set value [string map [list $whole [setting $inner]] $value]
  }
  return [string trim [regsub -all {\s+} $value { }]]
}

proc fail {text} {
  lappend ::faults $text
  puts "check_floorplan: FAIL $text"
}

proc note {text} {
  puts "check_floorplan: $text"
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set faults {}
set settings [read_settings $::env(CHECK_SETTINGS)]
note "settings $::env(CHECK_SETTINGS), layout $::env(CHECK_DEF)"

# Read the layout
read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set die [$block getDieArea]

# Check the routing layers of the settings
if {[setting MIN_ROUTING_LAYER] ne "Metal2" || [setting MAX_ROUTING_LAYER] ne "Metal5"} {
  fail "signals route on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not Metal2 to Metal5"
}
if {[setting SRAM_ROUTING_LAYERS] ne "Metal5"} {
  fail "signals over the SRAMs may use [setting SRAM_ROUTING_LAYERS], not Metal5 alone"
}

# Check that the SRAM's own obstructions and pins close every routing layer under Metal5
set sram_master [[ord::get_db] findMaster [setting SRAM_MASTER]]
set shapes {}
foreach obstruction [$sram_master getObstructions] {
  if {[$obstruction getTechLayer] ne "NULL"} {
    lappend shapes [list [[$obstruction getTechLayer] getName] [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  }
}
foreach mterm [$sram_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne "NULL"} {
        lappend shapes [list [[$geometry getTechLayer] getName] [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      }
    }
  }
}
# Along lines across the SRAM, a stretch counts as open only where a wire of the layer's
# least width fits beside the shapes.
set step [expr {5 * $units}]
set width [$sram_master getWidth]
foreach layer {Metal2 Metal3 Metal4} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set reach [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
  set own [lsearch -all -inline -index 0 $shapes $layer]
  set open 0
  set total 0
  for {set y [expr {$step / 2}]} {$y < [$sram_master getHeight]} {incr y $step} {
    set spans {}
    foreach shape $own {
      lassign $shape name x1 y1 x2 y2
      if {$y >= $y1 - $reach && $y <= $y2 + $reach} {
        lappend spans [list [expr {$x1 - $reach}] [expr {$x2 + $reach}]]
      }
    }
    set edge 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $edge} {
        incr open [expr {$x1 - $edge}]
      }
      set edge [expr {max($edge, $x2)}]
    }
    incr open [expr {max(0, $width - $edge)}]
    incr total $width
  }
  if {$open > 0.05 * $total} {
    fail [format "%s leaves %.0f%% of %s open for routing" [setting SRAM_MASTER] [expr {100.0 * $open / $total}] $layer]
  }
}
note "routing on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], over the SRAMs [setting SRAM_ROUTING_LAYERS] alone"

# Sort the instances
set srams {}
set fe {}
set cells {}
set spares {}
set logic {}
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master getName] eq [setting SRAM_MASTER]} {
    lappend srams $inst
  } elseif {[$master getName] eq [setting FE_MASTER]} {
    lappend fe $inst
  } elseif {[string match CORE* $type]} {
    lappend cells $inst
    if {[string match spare* [$inst getName]]} {
      lappend spares $inst
    } elseif {$type eq "CORE"} {
      lappend logic $inst
    }
  } elseif {[string match PAD* $type]} {
    lappend pads $inst
  }
}
if {[llength $srams] != 2 * [setting SRAMS_PER_COLUMN] || [llength $fe] != 1} {
  fail "found [llength $srams] SRAMs and [llength $fe] front ends"
}

# Keep-out: the front end and its guard band on the south and east sides
set guard [expr {round([setting FE_GUARD_BAND] * $units)}]
lassign [box_of $fe] fe_x1 fe_y1 fe_x2 fe_y2
set keep_out [list [lindex $core_box 0] [expr {$fe_y1 - $guard}] [expr {$fe_x2 + $guard}] [lindex $core_box 3]]
lassign $keep_out k_x1 k_y1 k_x2 k_y2
set keep_out_area [expr {double($k_x2 - $k_x1) * ($k_y2 - $k_y1)}]

# Check utilization of the area left by SRAMs, halos and the keep-out
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $units)}]
set halo_y [expr {round($halo_y * $units)}]
set sram_area 0.0
foreach inst $srams {
  lassign [box_of $inst] x1 y1 x2 y2
  set sram_area [expr {$sram_area + double($x2 - $x1 + 2 * $halo_x) * ($y2 - $y1 + 2 * $halo_y)}]
}
set core_area [expr {double([lindex $core_box 2] - [lindex $core_box 0]) * ([lindex $core_box 3] - [lindex $core_box 1])}]
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set free [expr {$core_area - $sram_area - $keep_out_area}]
set utilization [expr {$cell_area / $free}]
lassign [setting FLOORPLAN_UTILIZATION] low high
note [format "utilization %.1f%% of %.3f mm2 left by SRAMs, halos and keep-out (%.3f mm2 of cells; the final core aims at 52%%)" \
  [expr {100 * $utilization}] [expr {$free / $units / $units / 1e6}] [expr {$cell_area / $units / $units / 1e6}]]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

# Check that no cell or SRAM lies in the keep-out
set intruders {}
foreach inst [concat $cells $srams] {
  if {[$inst getPlacementStatus] ne "NONE" && [overlaps [box_of $inst] $keep_out] && ![overlaps [box_of $inst] [box_of $fe]]} {
    lappend intruders [$inst getName]
  }
}
if {[llength $intruders] > 0} {
  fail "[llength $intruders] instances lie in the front end's keep-out, such as [lrange $intruders 0 2]"
} else {
  note "no instance in the front end's keep-out"
}

# Check the pads against the pad list: edge and site, counted clockwise
set pitch [expr {round([setting IO_SITE_PITCH] * $units)}]
set ring_inner [expr {round(([setting IO_SEALRING_OFFSET] + [setting IO_BONDPAD_SIZE] + [setting IO_LENGTH]) * $units)}]
set ring_edge [expr {[setting IO_SITES] * $pitch}]
foreach inst $pads {
  if {[[$inst getMaster] getType] eq "PAD_POWER"} {
    lappend supply([[$inst getMaster] getName]) [$inst getName]
  }
}
foreach master [array names supply] {
  set supply($master) [lsort -dictionary $supply($master)]
}
set in [open [setting PAD_LIST]]
gets $in
set checked 0
while {[gets $in line] >= 0} {
  lassign [split $line ,] pin cell edge number
  set inst NULL
  if {[info exists supply($cell)]} {
    set supply($cell) [lassign $supply($cell) name]
    set inst [$block findInst $name]
  } else {
    set bterm [$block findBTerm $pin]
    if {$bterm ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $cell} {
          set inst [$iterm getInst]
        }
      }
    }
  }
  if {$inst eq "NULL"} {
    fail "no $cell for $pin"
    continue
  }
  lassign [box_of $inst] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set distances [dict create south $y1 north [expr {[$die yMax] - $y2}] west $x1 east [expr {[$die xMax] - $x2}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  switch $side {
    north { set along [expr {$x - $ring_inner}] }
    east  { set along [expr {$ring_inner + $ring_edge - $y}] }
    south { set along [expr {$ring_inner + $ring_edge - $x}] }
    west  { set along [expr {$y - $ring_inner}] }
  }
  set site [expr {$along / $pitch + 1}]
  if {$side ne $edge || $site != $number} {
    fail "$pin ([$inst getName]) stands at $side site $site, the pad list says $edge site $number"
  }
  incr checked
}
close $in
note "$checked pads checked against [setting PAD_LIST]"

# Check that each SRAM stands in its column in R0 or MX, its pins facing its channel
set margin [expr {round([setting SRAM_EDGE_MARGIN] * $units)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set per_column [setting SRAMS_PER_COLUMN]

# The east column's inner edge lies on a gcell edge, fifteen Metal2 tracks from the die's origin
set gcell [expr {15 * [[[ord::get_db_tech] findLayer Metal2] getPitch]}]
set bottom_pins 0
set count 0
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set bottom_pins [expr {$bottom_pins + ([[$mterm getBBox] yMin] < [$sram_master getHeight] / 2)}]
    incr count
  }
}
set pins_at_bottom [expr {$bottom_pins > $count / 2}]
foreach inst $srams {
  regexp -nocase {bank[^0-9]{0,3}([0-9]+)} [$inst getName] -> bank
  lassign [box_of $inst] x1 y1 x2 y2
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fail "bank $bank stands in $orient, not R0 or MX"
  }
  if {$bank < $per_column} {
    set offset [expr {$x1 - [lindex $core_box 0] - $margin}]
    set slack $site_width
  } else {
    set offset [expr {[lindex $core_box 2] - $margin - $x2}]
    set slack $gcell
    if {$x1 % $gcell != 0} {
      fail "bank $bank's inner edge is off the gcell grid"
    }
  }
  if {$offset < 0 || $offset >= $slack} {
    fail "bank $bank stands [format %.2f [expr {double($offset) / $units}]] um from its column"
  }
  set faces_up [expr {$pins_at_bottom ? $orient eq "MX" : $orient eq "R0"}]
  set lower [expr {$bank % 2 == 0}]
  if {$faces_up != $lower} {
    fail "bank $bank turns its pins away from its channel"
  }
  set column [expr {$bank < $per_column ? "west" : "east"}]
  lappend stack($column) [list $y1 $y2 $bank]
  set sram_box($bank) [list $x1 $y1 $x2 $y2]
  regexp -nocase -indices {bank[^0-9]{0,3}[0-9]+} [$inst getName] index
  set scope($bank) [string range [$inst getName] 0 [string first . [$inst getName] [lindex $index 1]]-1]
}
foreach column {west east} {
  set items [lsort -integer -index 0 $stack($column)]
  if {[lindex $items 0 0] - [lindex $core_box 1] < $margin} {
    fail "the $column column starts under [setting SRAM_EDGE_MARGIN] um from the core's south side"
  }
  foreach {lower upper} $items {
    set channel [expr {double([lindex $upper 0] - [lindex $lower 1]) / $units}]
    if {abs($channel - [setting SRAM_CHANNEL]) > 1.0} {
      fail "the channel of banks [lindex $lower 2] and [lindex $upper 2] is [format %.2f $channel] um, not [setting SRAM_CHANNEL]"
    }
  }
}
note "[llength $srams] SRAMs checked in their columns"

# Check that each channel holds its banks' cells and no other unit's
# Buffers, inverters and tie cells that repair and stitching put on the nets through a
# channel may stand there too. The rows in the halos at a channel's two ends belong to no
# SRAM: bank cells may reach into them, and so may the pad-side cells beside them.
set channels {}
foreach column {west east} {
  foreach {lower upper} [lsort -integer -index 0 $stack($column)] {
    set low [lindex $lower 2]
    set high [lindex $upper 2]
    lassign $sram_box($low) x1 y1 x2 y2
    lappend channels [list $low $high [list $x1 $y2 $x2 [lindex $sram_box($high) 1]]]
  }
}
set wiring [list [lindex [setting TIE_LOW] 0] [lindex [setting TIE_HIGH] 0]]
set checked 0
foreach inst $cells {
  set name [$inst getName]
  # Spare clusters stand in the channels by plan, so the spare section judges them.
  if {[string match spare* $name]} {
    continue
  }
  set own ""
  foreach bank [array names scope] {
    if {[string first "$scope($bank)." $name] == 0} {
      set own $bank
    }
  }
  lassign [box_of $inst] x1 y1 x2 y2
  set centre [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  set inside ""
  set reach ""
  foreach channel $channels {
    lassign [lindex $channel 2] c1 d1 c2 d2
    lassign $centre x y
    if {$y > $d1 && $y < $d2 && $x > $c1 - $halo_x && $x < $c2 + $halo_x} {
      set reach $channel
      if {$x > $c1 && $x < $c2} {
        set inside $channel
      }
    }
  }
  set master [[$inst getMaster] getName]
  if {$own ne "" && ($reach eq "" || $own ni [lrange $reach 0 1])} {
    lappend strays($own) $name
  } elseif {$own eq "" && $inside ne "" && ![regexp {_(buf|inv)_[0-9]+$} $master] && $master ni $wiring} {
    lappend foreign([lindex $inside 0]) $name
  }
  incr checked [expr {$own ne ""}]
}
foreach bank [lsort -integer [array names strays]] {
  fail "bank $bank has [llength $strays($bank)] cells outside its channel, such as [lindex $strays($bank) 0]"
}
foreach channel $channels {
  lassign $channel low high
  if {[info exists foreign($low)]} {
    fail "the channel of banks $low and $high holds [llength $foreign($low)] cells of other units, such as [join [lrange $foreign($low) 0 1] {, }]"
  }
}
note "$checked bank cells checked in their channels"

# Trace the scan chains from the scan input pads to the scan output muxes
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Pins that a net reaches, through buffers and inverters that repair put in
proc reached_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend nets [output_net $inst]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}
set lengths {}
for {set k 0} {$k < [setting SCAN_CHAINS]} {incr k} {
  set bterm [$block findBTerm "[setting SCAN_IN_PORT]\[$k\]"]
  set net NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "PAD_INPUT"} {
      set net [output_net [$iterm getInst]]
    }
  }
  set flops 0
  set latches 0
  set last ""
  set end ""
  set seen [dict create]
  while {$net ne "NULL" && $end eq ""} {
    set next NULL
    foreach iterm [reached_pins $net] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} {
        set next $inst
        incr flops
      } elseif {$pin eq "D" && [[$inst getMaster] getName] eq [setting SCAN_LOCKUP_CELL]} {
        set next $inst
        incr latches
      } elseif {$pin eq "A1" && [string match "*[setting SCAN_OUT_MUX]$k*" [$inst getName]]} {
        set end [$inst getName]
      }
    }
    if {$end ne "" || $next eq "NULL" || [dict exists $seen [$next getName]]} {
      break
    }
    dict set seen [$next getName] 1
    regsub {\$.*$} $last {} last_plain
    regsub {\$.*$} [$next getName] {} next_plain
    if {[regsub {stage1_reg} $last_plain stage2_reg partner] && $partner ne $next_plain} {
      fail "chain $k passes from $last to [$next getName], not to its second stage"
    }
    if {[[$next getMaster] getName] ne [setting SCAN_LOCKUP_CELL]} {
      set last [$next getName]
    }
    set net [[$next findITerm Q] getNet]
  }
  if {$end eq ""} {
    fail "chain $k does not reach [setting SCAN_OUT_MUX]$k after $flops flops"
  }
  if {[string match *stage1_reg* $last]} {
    fail "chain $k ends on the first stage $last"
  }
  lappend lengths $flops
  note "chain $k: $flops flops, $latches lockup latches, to $end"
}
set scan_flops 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match spare* [$inst getName]]} {
    incr scan_flops
  }
}
set stitched [tcl::mathop::+ {*}$lengths]
if {$stitched != $scan_flops} {
  fail "the chains hold $stitched of $scan_flops scan flops"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > [setting SCAN_BALANCE]} {
  fail "the chains differ by $spread flops: $lengths"
}

# Spare cells
# Build the planned mix of a cluster from the spare settings, as the spare stage does. Each
# flip-flop has its own low tie, and the gates share ties of at most SPARE_TIE_FANOUT loads.
set tie_low [setting SPARE_TIE_LOW]
set tie_high [setting SPARE_TIE_HIGH]
set tied_high [setting SPARE_TIED_HIGH]
set fanout [setting SPARE_TIE_FANOUT]
set mix(full) [dict create]
set mix(strip) [dict create]
set tie_pins [dict create lo 0 hi 0]
set kinds {}
foreach {kind master count} [setting SPARE_CELLS] {
  set spare_master [[ord::get_db] findMaster $master]
  if {$spare_master eq "NULL"} {
    fail "the spare kind $kind names $master, which no LEF holds"
    continue
  }
  set inputs {}
  foreach mterm [$spare_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    }
  }
  lappend kinds $kind
  set clocked($kind) [expr {"CLK" in $inputs}]
  for {set index 0} {$index < $count} {incr index} {
    dict set mix(full) ${kind}_$index $master
    if {$clocked($kind)} {
      dict set mix(full) tielo_${kind}_$index $tie_low
    } else {
      dict set mix(strip) ${kind}_$index $master
      dict incr tie_pins [expr {$kind in $tied_high ? "hi" : "lo"}] [llength $inputs]
    }
  }
}
foreach level {lo hi} master [list $tie_low $tie_high] {
  for {set index 0} {$index * $fanout < [dict get $tie_pins $level]} {incr index} {
    dict set mix(full) tie${level}_$index $master
    dict set mix(strip) tie${level}_$index $master
  }
}
note "a full cluster holds [dict size $mix(full)] cells, a strip cluster [dict size $mix(strip)]"

# Group the spares by cluster and check their names
set kind_pattern "(?:[join $kinds |])"
set name_pattern "^spare_c(\[0-9\]{2,})_(${kind_pattern}_\[0-9\]+|tie(?:lo|hi)_(?:${kind_pattern}_)?\[0-9\]+)\$"
set misnamed {}
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[regexp $name_pattern [$inst getName] -> number member]} {
    lappend cluster_cells($number) $inst
    dict set members($number) $member [$master getName]
  } else {
    lappend misnamed [$inst getName]
  }
}
if {[llength $misnamed] > 0} {
  fail "[llength $misnamed] spares are named outside spare_cNN_<kind>_<index> and spare_cNN_tie<level>_..., such as [lrange $misnamed 0 2]"
}

# Find the strips between the columns' outer edges and the core's edge
set strips {}
foreach column {west east} {
  set column_x1 [lindex $core_box 2]
  set column_x2 [lindex $core_box 0]
  foreach item $stack($column) {
    lassign $sram_box([lindex $item 2]) x1 y1 x2 y2
    set column_x1 [expr {min($column_x1, $x1 - $halo_x)}]
    set column_x2 [expr {max($column_x2, $x2 + $halo_x)}]
  }
  set items [lsort -integer -index 0 $stack($column)]
  set column_y1 [expr {[lindex $items 0 0] - $halo_y}]
  set column_y2 [expr {[lindex $items end 1] + $halo_y}]
  if {$column eq "west"} {
    lappend strips [list [lindex $core_box 0] $column_y1 $column_x1 $column_y2]
  } else {
    lappend strips [list $column_x2 $column_y1 [lindex $core_box 2] $column_y2]
  }
}

# Check each cluster against the planned mix of its shape
# A cluster that lies wholly in a strip is a strip cluster, and any other must be full.
set shapes [dict create full 0 strip 0]
set centres {}
foreach number [lsort -dictionary [array names cluster_cells]] {
  set box {}
  foreach inst $cluster_cells($number) {
    lassign [box_of $inst] x1 y1 x2 y2
    if {$box eq ""} {
      set box [list $x1 $y1 $x2 $y2]
    }
    lassign $box b1 c1 b2 c2
    set box [list [expr {min($b1, $x1)}] [expr {min($c1, $y1)}] [expr {max($b2, $x2)}] [expr {max($c2, $y2)}]]
  }
  lassign $box x1 y1 x2 y2
  set shape full
  foreach strip $strips {
    lassign $strip s1 t1 s2 t2
    if {$x1 >= $s1 && $x2 <= $s2 && $y1 >= $t1 && $y2 <= $t2} {
      set shape strip
    }
  }
  dict incr shapes $shape
  lappend centres [list $number [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
  set differences {}
  dict for {member master} $mix($shape) {
    if {![dict exists $members($number) $member]} {
      lappend differences "no $member"
    } elseif {[dict get $members($number) $member] ne $master} {
      lappend differences "$member is [dict get $members($number) $member], not $master"
    }
  }
  dict for {member master} $members($number) {
    if {![dict exists $mix($shape) $member]} {
      lappend differences "an extra $member ($master)"
    }
  }
  if {[llength $differences] > 0} {
    fail "cluster $number ($shape) differs from the planned mix: [join $differences {, }]"
  }
}
set full_clusters [dict get $shapes full]
note [format "spares: %d full and %d strip clusters, %d cells, %.0f um2 (%.2f points of utilization)" \
  $full_clusters [dict get $shapes strip] [llength $spares] $spare_area \
  [expr {100.0 * $spare_area * $units * $units / $free}]]
if {$full_clusters < [setting SPARE_MIN_CLUSTERS]} {
  fail "$full_clusters full spare clusters, fewer than [setting SPARE_MIN_CLUSTERS]"
}

# Check that every logic cell lies within reach of a cluster's centre
set reach [expr {[setting SPARE_REACH] * $units}]
set farthest 0.0
set farthest_cell ""
set beyond {}
foreach inst $logic {
  lassign [box_of $inst] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2.0}]
  set y [expr {($y1 + $y2) / 2.0}]
  set nearest inf
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 1], $y - [lindex $centre 2]))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
  if {$nearest > $reach} {
    lappend beyond [$inst getName]
  }
}
note [format "%d logic cells, the farthest %.1f um from its nearest cluster (%s)" [llength $logic] [expr {$farthest / $units}] $farthest_cell]
if {[llength $beyond] > 0} {
  fail [format "%d logic cells lie farther than %s um from every spare cluster, such as %s at %.1f um" \
    [llength $beyond] [setting SPARE_REACH] $farthest_cell [expr {$farthest / $units}]]
}

# Check that no spare lies in the guard band, an SRAM or its halo
set guard_box [list [expr {$fe_x1 - $guard}] [expr {$fe_y1 - $guard}] [expr {$fe_x2 + $guard}] [expr {$fe_y2 + $guard}]]
set in_guard {}
set in_halo {}
foreach inst $spares {
  set box [box_of $inst]
  if {[overlaps $box $guard_box]} {
    lappend in_guard [$inst getName]
  }
  foreach sram $srams {
    lassign [box_of $sram] x1 y1 x2 y2
    if {[overlaps $box [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]]} {
      lappend in_halo [$inst getName]
      break
    }
  }
}
if {[llength $in_guard] > 0} {
  fail "[llength $in_guard] spares lie in the front end's guard band, such as [lrange $in_guard 0 2]"
}
if {[llength $in_halo] > 0} {
  fail "[llength $in_halo] spares lie on an SRAM or its halo, such as [lrange $in_halo 0 2]"
}

# Trace a reset net back through buffers to a reset synchronizer's test bypass
# A spare flip-flop must take its domain's register reset, the synchronizer's output, and not
# some other reset that happens to reach many flip-flops.
proc reset_source {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    foreach {domain synchronizer} [setting SPARE_DOMAINS] {
      if {[$driver getName] eq "$synchronizer.u_test_mux.u_mux"} {
        return $domain
      }
    }
    if {![regexp {_buf_[0-9]+$} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Name the spare tie cell that drives a net
# A tie net is found by its driver, not by its name.
proc spare_tie {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] && [regexp {^spare_c[0-9]+_tie(lo|hi)_} $name]} {
      return $name
    }
  }
  return ""
}

# Check the spares' pins: inputs on their own ties, outputs driving nothing
# A flip-flop's D, SCD and SCE sit on its own low tie, and its clock and reset pins on a
# domain's nets. A gate's inputs sit on a tie of its own cluster at the planned level.
set in_chain {}
set untied {}
set unclocked {}
set wrong_reset {}
set driving {}
set driven {}
set checked 0
foreach inst $spares {
  set name [$inst getName]
  set prefix spare_c\[0-9\]+
  set kind ""
  set member ""
  if {[regexp $name_pattern $name -> number member]} {
    set prefix spare_c$number
    regexp {^(.*)_[0-9]+$} $member -> kind
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    incr checked [expr {[$iterm isOutputSignal] || [$iterm isInputSignal]}]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} {
        continue
      }
      if {![string match tie* $member]} {
        lappend driving "$name/$pin ([$net getName])"
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && ![string match spare* [[$other getInst] getName]]} {
          lappend driven "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend driven [$bterm getName]
      }
    } elseif {[$iterm isInputSignal]} {
      set tie [spare_tie $net]
      set on [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {[info exists clocked($kind)] && $clocked($kind) && $pin in {CLK RESET_B}} {
        if {$net eq "NULL" || $tie ne ""} {
          lappend unclocked "$name/$pin ($on)"
        } elseif {$pin eq "RESET_B" && [reset_source $net] eq ""} {
          lappend wrong_reset "$name/$pin ($on)"
        }
      } elseif {[info exists clocked($kind)] && $clocked($kind)} {
        if {$tie ne "${prefix}_tielo_$member"} {
          if {$pin in {SCD SCE}} {
            lappend in_chain "$name/$pin ($on)"
          } else {
            lappend untied "$name/$pin ($on)"
          }
        }
      } else {
        set level [expr {$kind eq "" ? "(lo|hi)" : ($kind in $tied_high ? "hi" : "lo")}]
        if {![regexp "^${prefix}_tie${level}_\[0-9\]+\$" $tie]} {
          lappend untied "$name/$pin ($on)"
        }
      }
    }
  }
}
if {[llength $in_chain] > 0} {
  fail "[llength $in_chain] scan pins of spare flip-flops are off their own tie, such as [join [lrange $in_chain 0 1] {, }]"
}
if {[llength $driving] > 0} {
  fail "[llength $driving] spare outputs have a net, such as [join [lrange $driving 0 1] {, }]"
}
if {[llength $driven] > 0} {
  fail "[llength $driven] pins outside the spares are driven by a spare, such as [join [lrange $driven 0 1] {, }]"
}
if {[llength $untied] > 0} {
  fail "[llength $untied] spare inputs are not on a spare tie of their cluster and level, such as [join [lrange $untied 0 1] {, }]"
}
if {[llength $wrong_reset] > 0} {
  fail "[llength $wrong_reset] reset pins of spare flip-flops are not on a domain's synchronized reset, such as [join [lrange $wrong_reset 0 1] {, }]"
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] clock or reset pins of spare flip-flops are loose or tied, such as [join [lrange $unclocked 0 1] {, }]"
}
note "$checked spare pins checked for ties, open outputs and scan"

if {[llength $faults] > 0} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: pass"
exit 0
