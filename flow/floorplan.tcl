# Floorplan

set stage floorplan
source flow/load.tcl

# Read the netlist
read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints
set block [ord::get_db_block]
stage_note "[llength [$block getInsts]] instances"

# Derive die and core from the pad ring
set site_pitch $::env(IO_SITE_PITCH)
set ring_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]
set ring_edge [expr {$::env(IO_SITES) * $site_pitch}]
set ring_inner [expr {$ring_offset + $::env(IO_LENGTH)}]
set die [expr {2 * $ring_inner + $ring_edge}]

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set site_width [dbu [$site getWidth]]
set row_height [dbu [$site getHeight]]
set core_width [expr {round($::env(CORE_SIZE) / $site_width) * $site_width}]
set core_height [expr {ceil($::env(CORE_SIZE) / $row_height - 1e-6) * $row_height}]
set core_x [expr {ceil(($ring_inner + ($ring_edge - $core_width) / 2.0) / $site_width - 1e-6) * $site_width}]
set core_y [expr {ceil(($ring_inner + ($ring_edge - $core_height) / 2.0) / $row_height - 1e-6) * $row_height}]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
stage_note [format "die %.2f um square, core %.2f x %.2f um at (%.2f, %.2f)" $die $core_width $core_height $core_x $core_y]

initialize_floorplan -die_area [list 0 0 $die $die] -core_area [list $core_x $core_y $core_right $core_top] -site $::env(PLACE_SITE)

# Make tracks on the cells' grid
# Metal1 to Metal5 get 0.48 um and 0.42 um pitches, because the platform's own tracks miss
# the cells' pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Give every load of the tie-high net its own tie cell
# The SRAM pin registers have no reset, so their reset pins are tied high, and one tie cell
# shared by the 664 of them pulls the registers of every bank towards it in placement.
repair_tie_fanout -separation 1 [join $::env(TIE_HIGH) /]
stage_note "[llength [$block getInsts]] instances after the tie-high loads got their own tie cells"

# Build the pad rows
make_fake_io_site -name pad_site -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name corner_site -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $ring_offset

# Sort the supply pads by master, for the supply rows of the pad list
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "PAD_POWER"} {
    lappend supply($master) [$inst getName]
  }
}
foreach master [array names supply] {
  set supply($master) [lsort -dictionary $supply($master)]
}

# Find a signal pad by the port on its pad pin
proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 10 "pad list names $port, which is no port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 11 "no pad on port $port"
}

# Place the pads in the middle of their sites, counted clockwise along each edge
set pad_file [open $::env(PAD_LIST)]
gets $pad_file
set pads {}
while {[gets $pad_file line] >= 0} {
  lassign [split $line ,] pin cell edge number
  if {[info exists supply($cell)]} {
    set supply($cell) [lassign $supply($cell) name]
    set inst [$block findInst $name]
  } else {
    set inst [pad_of_port $pin]
  }
  if {[[$inst getMaster] getName] ne $cell} {
    utl::error FLW 12 "$pin is on a [[$inst getMaster] getName], the pad list says $cell"
  }
  set inset [expr {($site_pitch - [dbu [[$inst getMaster] getWidth]]) / 2.0}]
  set rising [expr {$ring_inner + ($number - 1) * $site_pitch + $inset}]
  set falling [expr {$ring_inner + $ring_edge - $number * $site_pitch + $inset}]
  switch $edge {
    north { set row IO_NORTH; set location $rising }
    east  { set row IO_EAST;  set location $falling }
    south { set row IO_SOUTH; set location $falling }
    west  { set row IO_WEST;  set location $rising }
  }
  place_pad -row $row -location $location [$inst getName]
  lappend pads [$inst getName]
}
close $pad_file
stage_note "[llength $pads] pads placed"

# Fill the ring and join its supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
place_corners $::env(IO_CORNER)
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pads -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)]
remove_io_rows

# Put the ports on their bond pads
set terminals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(IO_BONDPAD_NAME)} {
    set iterm [lindex [$inst getITerms] 0]
    if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      lappend terminals [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
place_io_terminals $terminals
stage_note "ports on [llength $terminals] bond pads"

# Orient a macro so that a group of its pins faces a corner
proc facing {master pattern west north} {
  set width [$master getWidth]
  set height [$master getHeight]
  set best R0
  set best_score -1e30
  foreach orient {R0 MX MY R180} {
    set score 0.0
    foreach mterm [$master getMTerms] {
      if {![string match $pattern [$mterm getName]]} {
        continue
      }
      set box [$mterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$orient in {MY R180}} { set x [expr {$width - $x}] }
      if {$orient in {MX R180}} { set y [expr {$height - $y}] }
      set score [expr {$score + $west * ($width - $x) + $north * $y}]
    }
    if {$score > $best_score} {
      set best $orient
      set best_score $score
    }
  }
  return $best
}

# Place the front end in the core's north-west corner, lane pins to the pads
set fe {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FE_MASTER)} {
    lappend fe $inst
  }
}
if {[llength $fe] != 1} {
  utl::error FLW 13 "expected one $::env(FE_MASTER), found [llength $fe]"
}
set fe_master [$fe getMaster]
set fe_orient [facing $fe_master DSI_* 1 1]

# Put its origin on a Metal3 track, so that its pins, drawn on the track pitch, lie on tracks
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer Metal3]]
set track_y [dbu [lindex [$tracks getGridY] 0]]
set track_pitch [expr {[dbu [lindex [$tracks getGridY] 1]] - $track_y}]
set fe_y [expr {$core_top - [dbu [$fe_master getHeight]]}]
set fe_y [format %.3f [expr {$track_y + floor(($fe_y - $track_y) / $track_pitch + 1e-6) * $track_pitch}]]
place_macro -macro_name [$fe getName] -location [list $core_x $fe_y] -orientation $fe_orient -exact
$fe setPlacementStatus FIRM
set fe_box [$fe getBBox]
stage_note "[$fe getName] at ($core_x, $fe_y) $fe_orient"

# Keep cells and SRAMs out of the guard band on the front end's south and east sides
set guard [um $::env(FE_GUARD_BAND)]
set band_south [odb::dbBlockage_create $block [um $core_x] [expr {[$fe_box yMin] - $guard}] [expr {[$fe_box xMax] + $guard}] [$fe_box yMin]]
set band_east [odb::dbBlockage_create $block [$fe_box xMax] [expr {[$fe_box yMin] - $guard}] [expr {[$fe_box xMax] + $guard}] [um $core_top]]

# Place the SRAMs in two columns of four, each pair facing across its channel
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set margin $::env(SRAM_EDGE_MARGIN)
set channel $::env(SRAM_CHANNEL)
set pair_gap $::env(SRAM_PAIR_GAP)
set per_column $::env(SRAMS_PER_COLUMN)
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams $inst
  }
}
if {[llength $srams] != 2 * $per_column} {
  utl::error FLW 14 "expected [expr {2 * $per_column}] $::env(SRAM_MASTER), found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [dbu [$sram_master getWidth]]
set sram_height [dbu [$sram_master getHeight]]
set pins_up [facing $sram_master A_* 0 1]
set pins_down [facing $sram_master A_* 0 -1]
set west_x [expr {ceil(($core_x + $margin) / $site_width - 1e-6) * $site_width}]

# Put the east column's inner edge on a gcell edge, fifteen Metal2 tracks from the die's origin
# On the site grid it stood 1.92 um into a gcell, and that gcell's few free tracks beside the
# bank corners ran over in the global route. The west column's inner edge cannot follow, since
# its width is no whole number of sites.
set gcell [expr {15 * [dbu [[[ord::get_db_tech] findLayer Metal2] getPitch]]}]
set east_x [expr {floor(($core_right - $margin - $sram_width) / $gcell + 1e-6) * $gcell}]
foreach inst $srams {
  set bank [bank_index [$inst getName]]
  set slot [expr {$bank % $per_column}]
  set x [expr {$bank < $per_column ? $west_x : $east_x}]
  set pair [expr {$slot / 2}]
  set y [expr {$core_y + $margin + $slot * $sram_height + $pair * ($channel + $pair_gap) + ($slot % 2) * $channel}]
  set orient [expr {$slot % 2 ? $pins_down : $pins_up}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  stage_note [format "bank %d at (%.2f, %.2f) %s" $bank $x $y $orient]
}

# Keep logic off the strips between the columns and the core's edges, which carry pad wires
set column_top [expr {$core_y + $margin + $per_column * $sram_height + ($per_column / 2) * $channel + ($per_column / 2 - 1) * $pair_gap + $halo_y}]
foreach {x1 y1 x2 y2} [list \
    $core_x $core_y [expr {$west_x - $halo_x}] $column_top \
    [expr {$east_x + $sram_width + $halo_x}] $core_y $core_right $column_top \
    [expr {$west_x - $halo_x}] $core_y [expr {$west_x + $sram_width + $halo_x}] [expr {$core_y + $margin - $halo_y}] \
    [expr {$east_x - $halo_x}] $core_y [expr {$east_x + $sram_width + $halo_x}] [expr {$core_y + $margin - $halo_y}]] {
  set strip [odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]]
  $strip setSoft
}

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

check_macros
foreach inst [concat $fe $srams] {
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      utl::error FLW 15 "[$inst getName] reaches into the guard band"
    }
  }
}

save_stage
