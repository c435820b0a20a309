# First global route

set stage groute
source flow/load.tcl

load_stage place
read_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set folder $build/$stage
file mkdir $folder

# Route on Metal2 to Metal5; the SRAMs' obstructions leave only Metal5 over them
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
file delete $reports/groute_congestion.rpt
global_route -guide_file $folder/$design.guide -congestion_report_file $reports/groute_congestion.rpt -allow_congestion
write_global_route_segments $folder/segments.txt

# Sum the overflow of the congestion report, which the router writes only when some gcell
# edge overflows
set overflow 0
set crowded 0
if {[file exists $reports/groute_congestion.rpt]} {
  set in [open $reports/groute_congestion.rpt]
  foreach {all count} [regexp -all -inline {congestion:(-?[0-9]+)} [read $in]] {
    incr overflow $count
    incr crowded
  }
  close $in
}
stage_note "overflow $overflow tracks on $crowded gcell edges"

# Read the route segments as runs on one layer
set runs {}
set in [open $folder/segments.txt]
while {[gets $in line] >= 0} {
  if {[llength $line] == 6} {
    lassign $line x1 y1 layer x2 y2 other
    if {$layer eq $other && ($x1 != $x2 || $y1 != $y2)} {
      lappend runs [list $layer $x1 $y1 $x2 $y2]
    }
  }
}
close $in

# Count the tracks of some layers that lie inside a span
proc tracks_in {layers axis low high} {
  set count 0
  foreach name $layers {
    set grid [$::block findTrackGrid [$::tech findLayer $name]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    foreach line $lines {
      if {$line >= $low && $line <= $high} {
        incr count
      }
    }
  }
  return $count
}

# Runs on some layers at right angles to a cut line, as spans along it
# A cut line runs along the axis given, at a position between low and high on the other one.
proc runs_across {layers axis low high} {
  set spans {}
  foreach run $::runs {
    lassign $run layer x1 y1 x2 y2
    if {$layer ni $layers} {
      continue
    }
    if {$axis eq "x"} {
      lassign [list $x1 $y1 $y2] position start end
    } else {
      lassign [list $y1 $x1 $x2] position start end
    }
    if {$start != $end && $position >= $low && $position <= $high} {
      lappend spans [list [expr {min($start, $end)}] [expr {max($start, $end)}]]
    }
  }
  return $spans
}

# Tracks used across a region: the most runs that cross one of the cut lines
proc region_use {name layers axis low high cuts} {
  set spans [runs_across $layers $axis $low $high]
  set used 0
  foreach cut $cuts {
    set count 0
    foreach span $spans {
      if {[lindex $span 0] < $cut && $cut < [lindex $span 1]} {
        incr count
      }
    }
    set used [expr {max($used, $count)}]
  }
  return [list $name [join $layers +] $used [tracks_in $layers $axis $low $high]]
}

# Cut lines halfway between the ends of runs, from one position to another
proc cuts_between {layers axis low high from to} {
  set ends {}
  foreach span [runs_across $layers $axis $low $high] {
    lappend ends {*}$span
  }
  set ends [lsort -integer -unique $ends]
  set cuts {}
  foreach a [lrange $ends 0 end-1] b [lrange $ends 1 end] {
    set cut [expr {($a + $b) / 2}]
    if {$cut >= $from && $cut <= $to} {
      lappend cuts $cut
    }
  }
  return $cuts
}

# Find the spine and the channel mouths from the placed SRAMs
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo [um $halo_x]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    set side [expr {[bank_index [$inst getName]] < $::env(SRAMS_PER_COLUMN) ? "west" : "east"}]
    lappend column($side) [list [[$inst getBBox] yMin] $inst]
  }
}
set west_edge 0
set east_edge [[$block getDieArea] xMax]
set column_top 0
foreach side {west east} {
  foreach item $column($side) {
    set box [[lindex $item 1] getBBox]
    set west_edge [expr {$side eq "west" ? max($west_edge, [$box xMax]) : $west_edge}]
    set east_edge [expr {$side eq "east" ? min($east_edge, [$box xMin]) : $east_edge}]
    set column_top [expr {max($column_top, [$box yMax])}]
  }
}
set core [$block getCoreArea]
set vertical {Metal2 Metal4}
set horizontal {Metal3 Metal5}
set spine_low [expr {$west_edge + $halo}]
set spine_high [expr {$east_edge - $halo}]
set spine_cuts [cuts_between $vertical x $spine_low $spine_high [$core yMin] $column_top]
set regions [list [region_use spine $vertical x $spine_low $spine_high $spine_cuts]]
foreach side {west east} {
  set mouth [expr {$side eq "west" ? $west_edge : $east_edge}]
  set stack [lsort -integer -index 0 $column($side)]
  foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    set bottom [[[lindex $lower 1] getBBox] yMax]
    set top [[[lindex $upper 1] getBBox] yMin]
    if {$top - $bottom <= [um $::env(SRAM_PAIR_GAP)]} {
      continue
    }
    set banks "[bank_index [[lindex $lower 1] getName]]/[bank_index [[lindex $upper 1] getName]]"
    lappend regions [region_use "mouth $banks" $horizontal y $bottom $top [list $mouth]]
  }
}

# Write the use of each region against its limit
set limit $::env(SPINE_MOUTH_LIMIT)
set out [open $reports/groute_use.txt w]
puts $out [format "%-12s %-14s %6s %10s %6s  %s" region layers used available use limit]
foreach region $regions {
  lassign $region name layers used available
  set use [expr {$available ? double($used) / $available : 1.0}]
  set verdict [expr {$use < $limit ? "below" : "OVER"}]
  puts $out [format "%-12s %-14s %6d %10d %5.1f%%  %s %.0f%%" $name $layers $used $available [expr {100 * $use}] $verdict [expr {100 * $limit}]]
  stage_note [format "%s: %d of %d tracks, %.1f%% (%s %.0f%%)" $name $used $available [expr {100 * $use}] $verdict [expr {100 * $limit}]]
}
puts $out "overflow $overflow tracks on $crowded gcell edges"
close $out

# Time the design on the global routes
set derate $::env(TIMING_DERATE)
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
estimate_parasitics -global_routing
report_clock_slack $reports/groute_slack.txt

save_stage
