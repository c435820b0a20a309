# Scan flop swap

set stage scan_swap
source flow/load.tcl

load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[pad_output $::env(SCAN_ENABLE_PORT)] getNet]
stage_note "scan enable net [$scan_enable getName]"

# Park a scan input on its own flop's output until the chains are stitched, so that no
# input floats and no endpoint goes unconstrained in between.
proc park_scan_input {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  [$inst findITerm SCD] connect $net
}

# Swap every flop for its scan twin, with the scan enable on SCE
# The twins have more pins than the flops, so each flop is made anew under its own name.
foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] plain scan
  set twin($plain) [$db findMaster $scan]
}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists twin($master)]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin($master) $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  park_scan_input $inst
  incr swapped
}

# Fail on flops that have no twin
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$master isSequential] && [$master findMTerm SCE] eq "NULL" && [$master findMTerm GATE] eq "NULL" && [$master findMTerm GATE_N] eq "NULL"} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left] > 0} {
  utl::error FLW 21 "[llength $left] flops have no scan twin, such as [lrange $left 0 3]"
}
stage_note "$swapped flops swapped for scan flops, SCE on [$scan_enable getName]"

save_stage
