# Filler cells

set stage fill
source flow/load.tcl

# Open the routed design
read_libraries
read_db $build/eco/$design.odb
set block [ord::get_db_block]
stage_note "loaded eco"

# Fill the gaps in the rows
# The fill list holds no decap cells, which went in before detailed routing.
set count [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
global_connect
stage_note "[expr {[llength [$block getInsts]] - $count}] filler cells"

# Check the placement and the supply pins
check_placement -verbose
check_supply_pins

save_stage
