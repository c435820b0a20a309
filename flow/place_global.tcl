# Global placement

set stage place_global
source flow/load.tcl

load_stage pdn
read_constraints
check_constrained
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Spread the cells by wire length and timing
# The scan enable is held untouched here, since stitching builds its tree by location.
set scan_enable [get_nets [[[pad_output $::env(SCAN_ENABLE_PORT)] getNet] getName]]
set_dont_touch $scan_enable
set options [list -timing_driven -density $::env(PLACE_DENSITY)]
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options
unset_dont_touch $scan_enable
estimate_parasitics -placement
report_worst_slack -max
report_design_area

save_stage
