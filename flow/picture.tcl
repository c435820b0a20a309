# Layout pictures

set stage picture
source flow/load.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set folder $::env(PICTURE_FOLDER)
file mkdir $folder

# Draw the die about 900 pixels wide, small enough for the run records
set resolution [expr {[dbu [[[ord::get_db_block] getDieArea] dx]] / 900.0}]

# Draw the cells and macros without the power grid
save_image -resolution $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $folder/layout.png
stage_note "wrote $folder/layout.png"

# Draw the congestion map of a global route with the flow's layers and adjustments
# The picture needs the drawing tool's own route, since it cannot load another tool's.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion -congestion_iterations 2
save_image -resolution $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Heat Maps/Routing Congestion} true} $folder/congestion.png
stage_note "wrote $folder/congestion.png"
