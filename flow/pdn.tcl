# Power grid

set stage pdn
source flow/load.tcl

load_stage scan_swap
set block [ord::get_db_block]

# Join the supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, fed by a ring from the pads' supply bus
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) \
  -core_offsets $::env(PDN_RING_OFFSET) -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
  -offset $::env(PDN_STRAP_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
  -offset $::env(PDN_STRAP_OFFSET) -extend_to_core_ring

# Drop from the straps to the rails through stacks two cuts wide
# A stack as wide as the strap took six or seven Metal2 and Metal4 tracks at every row, and
# the spine's upright buses overflowed the global route beside those columns. Two cuts carry
# the rails' current with room to spare.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' upright Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram_grid -macro -cells $::env(SRAM_MASTER) -halo $::env(PDN_SRAM_HALO) -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $::env(PDN_SRAM_STRAP_WIDTH) -pitch $::env(PDN_SRAM_STRAP_PITCH) \
  -offset $::env(PDN_SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Cross the front end's Metal5 supply stripes with the TopMetal1 straps
define_pdn_grid -name front_end_grid -macro -cells $::env(FE_MASTER) -voltage_domains CORE
add_pdn_connect -grid front_end_grid -layers {Metal5 TopMetal1}

pdngen
global_connect

# Check the grid and every supply pin
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/pdn_$net.rpt
}
check_supply_pins

save_stage
