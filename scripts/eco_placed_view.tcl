# Placed view of the ECO level for the floorplan check

# The floorplan check judges a placed design. This view is the ECO level's final layout with
# the cells that the flow adds after placement taken out: fill, decap, antenna diodes, the
# clock trees and the repair and hold buffers. Buffers are bridged, so that every net and
# scan chain keeps its ends. The cells of release 1.0's placement and the ECO's patch cells
# stay where the layout has them.

# Collect the names to keep
set keep [dict create]
set in [open $::env(PLACED_DEF)]
set inside 0
while {[gets $in line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s+-\s+(\S+)\s} $line -> name]} {
    dict set keep $name 1
  }
}
close $in
set in [open $::env(ECO_PATCH_TCL)]
foreach line [split [read $in] \n] {
  if {[regexp {odb::dbInst_create \S+ \[[^]]+\] \{([^\}]+)\}} $line -> name]} {
    dict set keep $name 1
  }
}
close $in
puts "eco_placed_view: [dict size $keep] cells of the placement and the patch"

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# Free the cells and nets that the flow marked untouchable; the view is never routed or saved
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Bridge each later buffer and take out each later cell
set bridged 0
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $keep [$inst getName]] || ![string match CORE* [$master getType]]} {
    continue
  }
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  if {$input ne "NULL" && $output ne "NULL"} {
    set loads {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
        lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$output getBTerms] {
      $bterm connect $input
    }
    odb::dbInst_destroy $inst
    foreach load $loads {
      lassign $load other pin
      [$other findITerm $pin] connect $input
    }
    odb::dbNet_destroy $output
    incr bridged
  } else {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco_placed_view: $bridged buffers bridged, $removed other cells taken out"
write_def $::env(VIEW_DEF)
puts "eco_placed_view: wrote $::env(VIEW_DEF)"
