# Broken copies of the final layout for the spare report

read_db $::env(SPARE_BROKEN_INPUT)
set block [ord::get_db_block]
set folder $::env(SPARE_BROKEN_FOLDER)
file mkdir $folder

# Wall in the pins of one spare inverter
read_lef -library tests/cases/spare_walled_inv.lef
set victim [$block findInst spare_c00_inv_0]
$victim setDoNotTouch 0
$victim swapMaster [[ord::get_db] findMaster walled_inv_1]
write_db $folder/walled_pin.odb
puts "spare_broken: wrote $folder/walled_pin.odb with spare_c00_inv_0 walled in"

# Remove every spare and its tie nets, as in release 2.1
set ties {}
foreach net [$block getNets] {
  if {[string match spare_c* [$net getName]]} {
    $net setDoNotTouch 0
    lappend ties $net
  }
}
set count 0
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr count
  }
}
foreach net $ties {
  odb::dbNet_destroy $net
}
write_db $folder/no_spares.odb
puts "spare_broken: wrote $folder/no_spares.odb without its $count spares"
