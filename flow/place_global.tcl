# Global placement

set stage place_global
source flow/load.tcl

load_stage pdn
read_constraints
check_constrained
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Find the columns and the front end
set per_column $::env(SRAMS_PER_COLUMN)
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set outline [$inst getBBox]
  set corners [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
  if {$master eq $::env(SRAM_MASTER)} {
    set sram([bank_index [$inst getName]]) $corners
  } elseif {$master eq $::env(FE_MASTER)} {
    set fe $corners
  }
}
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x1 core_y1 core_x2 core_y2
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [um $halo_x]
set halo_y [um $halo_y]
set guard [um $::env(FE_GUARD_BAND)]
set margin [um $::env(PAD_SIDE_MARGIN)]
set column_bottom [lindex $sram(0) 1]
set column_top [lindex $sram([expr {$per_column - 1}]) 3]
set spine_x1 [expr {[lindex $sram(0) 2] + $halo_x}]
set spine_x2 [expr {[lindex $sram($per_column) 0] - $halo_x}]
set keep_out [list $core_x1 [expr {[lindex $fe 1] - $guard}] [expr {[lindex $fe 2] + $guard}] $core_y2]

# Round a position in the core to the row or site grid
proc snap {value origin step} {
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# Name the units by their instances
# The first pattern that matches names a cell's unit. The FIFO's read side runs on the pixel
# clock and goes with the panel timing, and its write side stays with the reader. The panel
# outputs and clocks join no unit, so that each can stand beside its own pad or pin. The
# reset synchronizers go with the lanes, whose box is the nearest rows to the rst_n pad
# beyond the west column, because rst_n must reach their clear pins within one byte clock.
# Left free, one was placed in the north-east and rst_n crossed the core twice to reach it.
set patterns {
  pixel      {^u_core\.u_scan_out\.(u_timing|u_frame_sync|u_line_sync|u_restart_sync|u_fifo\.(read_gray|read_pointer|read_run|u_sync_write_link|g_write_sync))}
  reader     {^u_core\.u_scan_out\.(u_reader|u_fifo|u_panel_on_sync)\.}
  line_store {^u_core\.u_line_store\.}
  lanes      {^u_core\.(g_lane|u_clk_rst\.u_(esc|byte|byte_por|pix|pix_por)_reset_sync\.)}
  escape     {^u_core\.u_escape\.}
  packet     {^u_core\.u_(lane_merge|packet_layer)\.}
}
set unnamed {}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set name [$inst getName]
  set unit ""
  if {[regexp {^u_core\.u_line_store\.g_bank\\?\[([0-9]+)} $name -> bank]} {
    set unit channel_[expr {$bank / 2 * 2}]_[expr {$bank / 2 * 2 + 1}]
  } else {
    foreach {candidate pattern} $patterns {
      if {[regexp $pattern $name]} {
        set unit $candidate
        break
      }
    }
  }
  if {$unit ne ""} {
    lappend members($unit) $inst
  } elseif {![string match u_* $name]} {
    lappend unnamed $inst
  }
}

# Make a region and group for each unit
# Channels are EXCLUSIVE, because nothing but their banks' registers may enter them.
foreach unit [lsort [array names members]] {
  set region($unit) [odb::dbRegion_create $block $unit]
  $region($unit) setRegionType [expr {[string match channel_* $unit] ? "EXCLUSIVE" : "INCLUSIVE"}]
  set group($unit) [odb::dbGroup_create $region($unit) $unit]
  foreach inst $members($unit) {
    $group($unit) addInst $inst
  }
}

# Give each unnamed cell the unit of the registers that it feeds
# The placer keeps every cell that is not a region's member out of the region, and synthesis
# names only registers, so each gate joins the unit that most cells on its output nets belong
# to. A logic cone then stands whole beside the register that ends it. Cones that end in a
# channel go to the crossbar, and cells that feed no unit go with their drivers.
foreach unit [array names group] {
  set vote_for($unit) [expr {[string match channel_* $unit] ? "line_store" : $unit}]
}
# Count the units of the cells on a cell's output nets (loads) or input nets (drivers)
proc unit_votes {inst direction} {
  set votes [dict create]
  set loads [expr {$direction eq "loads"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isOutputSignal] != $loads} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 200} {
      continue
    }
    foreach pin $pins {
      set other [[$pin getInst] getGroup]
      if {[$pin isOutputSignal] != $loads && $other ne "NULL"} {
        dict incr votes $::vote_for([$other getName])
      }
    }
  }
  return $votes
}
set waiting $unnamed
foreach direction {loads drivers} {
  set before [llength $waiting]
  while {1} {
    set joined {}
    set still {}
    foreach inst $waiting {
      set votes [unit_votes $inst $direction]
      if {[dict size $votes] == 0} {
        lappend still $inst
      } else {
        lappend joined $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    foreach {inst unit} $joined {
      $group($unit) addInst $inst
    }
    set waiting $still
    if {[llength $joined] == 0} {
      break
    }
  }
  stage_note "[expr {$before - [llength $waiting]}] unnamed cells join a unit by their $direction"
}
stage_note "[llength $waiting] unnamed cells stay in no unit"

# Sum each unit's cell area
foreach unit [array names group] {
  set area($unit) 0.0
  foreach inst [$group($unit) getInsts] {
    set master [$inst getMaster]
    set area($unit) [expr {$area($unit) + double([$master getWidth]) * [$master getHeight]}]
  }
}

# Measure a box's area outside the keep-out
proc free_area {box} {
  lassign $box x1 y1 x2 y2
  lassign $::keep_out k1 l1 k2 l2
  set overlap [expr {max(0, min($x2, $k2) - max($x1, $k1)) * double(max(0, min($y2, $l2) - max($y1, $l1)))}]
  return [expr {double($x2 - $x1) * ($y2 - $y1) - $overlap}]
}

# Divide the band above the columns at one fill
# From west to east: the lane receivers under the front end, the escape unit beside it and
# above the packet layer, which stands at the head of the spine, and the pixel side of the
# scan-out by the north-east panel pads. The pixel side keeps clear of the core's north and
# east edges, to leave rows there to the panel's output registers.
set band_y1 [expr {$column_top + $halo_y}]
set band [list $core_x1 $band_y1 $core_x2 $core_y2]
set need 0.0
foreach unit {lanes escape packet pixel} {
  set need [expr {$need + $area($unit)}]
}
set pixel_height [expr {$core_y2 - $margin - $band_y1}]
set fill [expr {($need + $margin * $area(pixel) / $pixel_height) / ([free_area $band] - double($margin) * ($margin + $pixel_height))}]
if {$fill > $::env(PLACE_DENSITY)} {
  utl::error FLW 21 [format "the band's units fill %.1f%% of it, over the placement density %.2f" [expr {100 * $fill}] $::env(PLACE_DENSITY)]
}
set pixel_x1 [snap [expr {$core_x2 - $margin - $area(pixel) / $fill / $pixel_height}] $core_x1 $site_width]
set split [snap [expr {$core_y2 - $area(escape) / $fill / ($pixel_x1 - [lindex $keep_out 2])}] $core_y1 $row_height]
if {$split <= [lindex $keep_out 1]} {
  utl::error FLW 20 "the escape unit needs more than the band beside the front end"
}
set keep_out_part [expr {double([lindex $keep_out 2] - $core_x1) * ($split - [lindex $keep_out 1])}]
set lanes_x2 [snap [expr {$core_x1 + ($area(lanes) / $fill + $keep_out_part) / ($split - $band_y1)}] $core_x1 $site_width]
set box(lanes) [list $core_x1 $band_y1 $lanes_x2 $split]
set box(escape) [list [lindex $keep_out 2] $split $pixel_x1 $core_y2]
set box(packet) [list $lanes_x2 $band_y1 $pixel_x1 $split]
set box(pixel) [list $pixel_x1 $band_y1 [expr {$core_x2 - $margin}] [snap [expr {$core_y2 - $margin}] $core_y1 $row_height]]

# Put the crossbar at the spine's centre and the reader and FIFO below it
# The spine north of the crossbar carries the ports and the northern channels' buses, so the
# reader and FIFO, whose own wires would cross the same lines, stand south of it.
# Both units run at a lower fill than the band, because their buses cross the spine upright
# and overflowed its Metal2 and Metal4 at the band's fill of 72%.
set spine_width [expr {double($spine_x2 - $spine_x1)}]
set spine_fill [expr {min($fill, $::env(SPINE_FILL))}]
set centre [expr {($column_bottom + $column_top) / 2}]
set crossbar_y1 [snap [expr {$centre - $area(line_store) / $spine_fill / $spine_width / 2}] $core_y1 $row_height]
set crossbar_y2 [snap [expr {$centre + $area(line_store) / $spine_fill / $spine_width / 2}] $core_y1 $row_height]
set reader_y1 [snap [expr {$crossbar_y1 - $area(reader) / $spine_fill / $spine_width}] $core_y1 $row_height]
if {$reader_y1 < $core_y1 + $margin} {
  utl::error FLW 22 "the reader and FIFO do not fit in the spine under the crossbar"
}
set box(line_store) [list $spine_x1 $crossbar_y1 $spine_x2 $crossbar_y2]
set box(reader) [list $spine_x1 $reader_y1 $spine_x2 $crossbar_y1]

# Keep the rest of the spine for wires
foreach {y1 y2} [list [expr {$core_y1 + $margin}] $reader_y1 $crossbar_y2 $band_y1] {
  set open_spine [odb::dbBlockage_create $block $spine_x1 $y1 $spine_x2 $y2]
  $open_spine setSoft
}

# Give each channel the rows between its pair of SRAMs
for {set bank 0} {$bank < 2 * $per_column} {incr bank 2} {
  lassign $sram($bank) x1 y1 x2 y2
  set box(channel_${bank}_[expr {$bank + 1}]) [list $x1 $y2 $x2 [lindex $sram([expr {$bank + 1}]) 1]]
}

# Draw the regions and report each unit's fill
set report [open $reports/place_units.txt w]
puts $report [format "%-12s %6s %10s %10s %6s  %s" unit cells cells_um2 rows_um2 fill "box um"]
foreach unit [lsort [array names box]] {
  lassign $box($unit) x1 y1 x2 y2
  odb::dbBox_create $region($unit) $x1 $y1 $x2 $y2
  set rows [expr {[free_area $box($unit)] - ([string match channel_* $unit] ? 2.0 * $halo_y * ($x2 - $x1) : 0)}]
  set line [format "%-12s %6d %10.0f %10.0f %5.1f%%  %.2f %.2f %.2f %.2f" $unit [llength [$group($unit) getInsts]] \
    [expr {$area($unit) / [um 1] / [um 1]}] [expr {$rows / [um 1] / [um 1]}] [expr {100 * $area($unit) / $rows}] \
    [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  puts $report $line
  stage_note $line
}
puts $report "[llength $waiting] unnamed cells in no unit"
close $report

# Spread the cells by wire length and timing
# The placer may not change the netlist here, since a buffer that it added would join no
# region and be pushed out of the unit that it serves. The scan enable is held untouched,
# since stitching builds its tree by location.
set scan_enable [get_nets [[[pad_output $::env(SCAN_ENABLE_PORT)] getNet] getName]]
set_dont_touch $scan_enable
set options [list -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)]
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options
unset_dont_touch $scan_enable

# Legalize inside the regions, then drop them
# The legalizer keeps every cell out of a region that it does not belong to, so the clock
# tree's and the repairs' buffers would be pushed away from the cells that they serve. Later
# stages move cells only locally, which keeps each unit where its region put it.
detailed_placement
foreach unit [array names group] {
  odb::dbGroup_destroy $group($unit)
  odb::dbRegion_destroy $region($unit)
}
stage_note "regions dropped after legalization"

# Move the delay-code registers beside the front end's pins
# The codes must reach the front end 4.8 ns before the next BYTE_CLK edge, 2.96 ns after it
# with the clock tree included, so each register stands just outside the guard band,
# facing its pin, on a short wire.
set fe_inst {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FE_MASTER)} {
    set fe_inst $inst
  }
}
set moved 0
foreach iterm [$fe_inst getITerms] {
  if {![string match $::env(FE_OUTPUT_REGISTER_PINS) [[$iterm getMTerm] getName]]} {
    continue
  }
  # Walk back through the inverter that a register with a reset value of 1 has on its output
  set cells {}
  set net [$iterm getNet]
  while {1} {
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [llength $cells] > 2} {
      utl::error FLW 40 "[[$iterm getMTerm] getName] of the front end is not driven by a register"
    }
    lappend cells $driver
    if {[$driver findITerm CLK] ne "NULL"} {
      break
    }
    if {![regexp {_(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} {
      utl::error FLW 40 "[[$iterm getMTerm] getName] of the front end is driven through [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_y - [lindex $fe 1] < [lindex $fe 2] - $pin_x} {
    set x [snap $pin_x $core_x1 $site_width]
    set y [snap [expr {[lindex $fe 1] - $guard - 2 * $row_height}] $core_y1 $row_height]
  } else {
    set x [snap [expr {[lindex $fe 2] + $guard + [um 2]}] $core_x1 $site_width]
    set y [snap $pin_y $core_y1 $row_height]
  }
  foreach cell $cells {
    $cell setLocation $x $y
  }
  incr moved
}
detailed_placement
stage_note "$moved delay-code registers moved beside the front end's pins"
report_design_area

save_stage
