# Final database and hand-off views

set stage final
source flow/load.tcl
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
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
stage_note "loaded fill"

# Write the final database, DEF and netlist before extraction
write_db $folder/$design.odb
write_def $folder/$design.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $folder/$design.v
stage_note "wrote $folder/$design.odb, .def and .v"

# Write the abstract of the chip
write_abstract_lef -bloat_occupied_layers $views/$design.lef
file copy -force $folder/$design.v $views/$design.v

# Extract each corner's parasitics
foreach {corner rules} [list $::env(SLOW_CORNER) $::env(RCX_RULES_SLOW) $::env(TYP_CORNER) $::env(RCX_RULES_TYP) \
    $::env(FAST_CORNER) $::env(RCX_RULES_FAST)] {
  extract_parasitics -ext_model_file $rules
  write_spef $views/${design}_$corner.spef
  stage_note "extracted $corner"
}
read_spef -corner slow $views/${design}_$::env(SLOW_CORNER).spef
read_spef -corner fast $views/${design}_$::env(FAST_CORNER).spef

# Report the final timing, limits and layout checks
report_clock_slack $reports/final_slack.txt
foreach corner {slow fast} {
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
