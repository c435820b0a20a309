# Final database and hand-off views

set stage final
source flow/load.tcl

# Report the worst setup and hold slack of each mode and corner
proc report_scene_slack {file} {
  set summary [open $file w]
  puts $summary [format "%-12s %10s %10s %8s %10s %8s" scene setup_ns tns_ns failing hold_ns failing]
  foreach scene [lmap item [get_scenes] {get_name $item}] {
    set line [list $scene]
    foreach delay {max min} {
      set worst [lindex [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      set failing [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach end $failing {
        set total [expr {$total + [get_property $end slack]}]
      }
      lappend line [format %.3f [get_property $worst slack]] [format %.3f $total] [llength $failing]
    }
    lassign $line scene setup tns failing hold hold_tns hold_failing
    puts $summary [format "%-12s %10s %10s %8d %10s %8d" $scene $setup $tns $failing $hold $hold_failing]
    stage_note "$scene: setup $setup ns (total $tns over $failing endpoints), hold $hold ns ($hold_failing failing)"
  }
  close $summary
}
set folder $build/final
set views $::env(VIEWS_DIR)
file mkdir $folder $views

# Write one corner's timing view in a session of its own
# With several corners loaded, the view would take the slow corner's clock arrivals at the
# fast one too. Its constraints leave out set_driving_cell, which the view would count
# into every arc.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
  }
  read_db $folder/$design.odb
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $views/${design}_$corner.spef
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
  stage_note "wrote the $corner timing view"
  exit
}

# Extract the wires once and write each corner's parasitics
# The kit's reference rules are nominal, so each corner's file gets the capacitance scaled
# by its own factor, and the cuts get back the technology LEF's resistance, which the
# estimates' settings replace in the database. The nets from the ports to the pads are
# left out, as sign-off leaves them unextracted: this extraction counts the pad cells' pin
# metal there as about 1.45 pF of wire, which put 2 to 2.5 ns on rst_n at the slow corner.
proc extract_corners {spefs} {
  set layer ""
  set cut 0
  set in [open $::env(TECH_LEF)]
  foreach line [split [read $in] \n] {
    set line [regsub {#.*} $line {}]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\M} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      set cut 0
    }
  }
  close $in
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal [file dirname [lindex $spefs 0]]/nominal.spef
  write_spef $nominal

  # Drop each net whose connections name a port
  set in [open $nominal]
  set kept {}
  set net {}
  set port 0
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set net [list $line]
      set port 0
    } elseif {[llength $net] > 0} {
      lappend net $line
      if {[string match {\*P *} $line]} {
        set port 1
      } elseif {$line eq "*END"} {
        if {!$port} {
          lappend kept {*}$net
        }
        set net {}
      }
    } else {
      lappend kept $line
    }
  }
  close $in
  file delete $nominal
  set text [join $kept \n]
  foreach {path scale} $spefs {
    set out [open $path w]
    puts $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $out
  }
}

# Open the filled design at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $build/fill/$design.odb
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Add scan shift at both corners
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set block [ord::get_db_block]
stage_note "loaded fill"

# Write the final database, DEF and netlist before extraction
write_db $folder/$design.odb
write_def $folder/$design.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $folder/$design.v
stage_note "wrote $folder/$design.odb, .def and .v"

# Write the abstract of the chip
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Write the netlists without and with the physical cells
# The antenna diodes stay in both, because their pins load the nets that timing reads.
set ring_cells [concat $::env(IO_FILLER_CELLS) $::env(IO_CORNER) $::env(IO_BONDPAD_NAME)]
write_verilog -remove_cells [concat $::env(PHYSICAL_CELLS) $ring_cells] $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_physical.v
stage_note "wrote the abstract and both netlists"

# Extract each corner's parasitics
extract_corners [list $views/${design}_$::env(SLOW_CORNER).spef $::env(RCX_SCALE_SLOW) \
  $views/${design}_$::env(TYP_CORNER).spef $::env(RCX_SCALE_TYP) $views/${design}_$::env(FAST_CORNER).spef $::env(RCX_SCALE_FAST)]
stage_note "extracted the slow, typical and fast corners"
foreach scene {slow shift_slow} {
  read_spef -corner $scene $views/${design}_$::env(SLOW_CORNER).spef
}
foreach scene {fast shift_fast} {
  read_spef -corner $scene $views/${design}_$::env(FAST_CORNER).spef
}

# Report the final timing, limits and layout checks
report_clock_slack $reports/final_slack.txt
report_scene_slack $reports/final_scenes.txt
foreach corner {slow fast shift_slow shift_fast} {
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 3 > $reports/final_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 3 > $reports/final_hold_$corner.txt
}
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 3 > $reports/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_clock_skew -digits 3 > $reports/final_skew.txt
set antennas [check_antennas -report_file $reports/final_antenna.txt]
stage_note "$antennas nets break the antenna rules"
check_placement -verbose
report_design_area
