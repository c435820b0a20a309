# Detailed placement

set stage place
source flow/load.tcl

load_stage spares
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set derate $::env(TIMING_DERATE)
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

# Repair limits, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_slack $reports/place_slack.txt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 1 -digits 3 > $reports/place_hold_paths.txt
report_design_area

save_stage
save_netlist
