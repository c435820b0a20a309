# Scan shift check

set faults {}

proc note {text} {
  puts "check_scan_shift: $text"
  flush stdout
}

proc fail {text} {
  lappend ::faults $text
  puts "check_scan_shift: FAIL $text"
}

# Stop on an input that cannot be read, because a check that cannot run fails
proc give_up {text} {
  puts "check_scan_shift: FAIL cannot run: $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set"
  }
  return [string trim $::env($name)]
}

proc need_file {file} {
  if {![file readable $file]} {
    give_up "no file $file"
  }
  return $file
}

set folder [setting CHECK_FOLDER]
set design [setting DESIGN_NAME]
set report [need_file [setting SCAN_REPORT]]
set simulate [setting CHECK_SIM]
set file_list [setting CHECK_FILE_LIST]
file mkdir $folder

# Read the chain report
set chains {}
set in [open $report]
set header [gets $in]
if {![regexp {^chain\s+flops\s+lockups\s+first \.\. last$} $header]} {
  give_up "$report line 1 is not the chain report's header: $header"
}
set row 1
while {[gets $in line] >= 0} {
  incr row
  if {![regexp {^(\d+)\s+(\d+)\s+(\d+)\s+\S+ \.\. \S+$} $line -> chain flops lockups]} {
    give_up "$report line $row is not a chain row: $line"
  }
  if {$chain != [llength $chains]} {
    give_up "$report lists chain $chain out of order"
  }
  lappend chains $flops
}
close $in
if {[llength $chains] != 4} {
  give_up "$report lists [llength $chains] chains, the chip has four"
}
note "chain report $report: [join $chains {, }] flops"

# Read the layout, or a netlist of it
set lefs [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]]
foreach lef $lefs {
  if {[catch {read_lef [need_file $lef]} message]} {
    give_up "read_lef $lef: $message"
  }
}
set netlist $folder/$design.v
if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
  set netlist [need_file $::env(CHECK_NETLIST)]
  if {[catch {read_verilog $netlist; link_design $design} message]} {
    give_up "read_verilog $netlist: $message"
  }
  note "netlist $netlist"
} else {
  set def [need_file [setting CHECK_DEF]]
  if {[catch {read_def $def} message]} {
    give_up "read_def $def: $message"
  }
  note "layout $def"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no design read"
}

# Count the flip-flops: cells with a CLK pin that are no clock gates, since latches have none
# Spare flip-flops (spare_cNN_flop_N) join no chain by design, so they are counted apart.
set flops 0
set spares 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    if {[regexp {^spare_c[0-9]+_flop_[0-9]+$} [$inst getName]]} {
      incr spares
      continue
    }
    incr flops
    if {[$master findMTerm SCD] eq "NULL"} {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
}
note "$flops flip-flops, [llength $plain] without a scan input, and $spares spare flip-flops outside the chains"
if {[llength $plain] > 0} {
  fail "[llength $plain] flip-flops are not scan flops, such as [join [lrange $plain 0 2] {, }]"
}

# Write the netlist without cells that have no logic
if {![info exists ::env(CHECK_NETLIST)] || $::env(CHECK_NETLIST) eq ""} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0 || [string match COVER* [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $netlist
  note "wrote $netlist"
}

# Build cell models from the slow Liberty with Yosys
set liberty {}
foreach lib [setting SLOW_LIB_FILES] {
  if {[string match *sg13g2_stdcell* [file tail $lib]]} {
    set liberty [need_file $lib]
  }
}
if {$liberty eq ""} {
  give_up "SLOW_LIB_FILES names no standard cell Liberty"
}
set cells $folder/cells.v
if {[catch {exec yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cells.body" 2>@1} message]} {
  give_up "Yosys could not read $liberty: $message"
}
set out [open $cells w]
set in [open $cells.body]
puts $out "`timescale 1ns/1ps"
puts $out [read $in]
close $in
close $out
file delete $cells.body
note "cell models from $liberty"

# List the sources: cells, clock gates, pads, SRAM, a port-only front end, netlist, bench
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set sram [setting SRAM_MASTER]
set sources [list $cells scripts/check_scan_shift.v $kit/sg13g2_io/verilog/sg13g2_io.v \
  $kit/sg13g2_sram/verilog/$sram.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  [setting FE_STUB] $netlist scripts/check_scan_shift.sv]
set out [open $file_list w]
foreach source $sources {
  puts $out [need_file $source]
}
close $out

# Shift through every chain in the simulator
set log $folder/scan_shift.log
set plusargs {}
for {set k 0} {$k < 4} {incr k} {
  lappend plusargs "+length$k=[lindex $chains $k]"
}
note "simulating the shift, log $log"
set run [open "| sh -c {$simulate [join $plusargs]} 2>@1" r]
set log_file [open $log w]
set verdict ""
set first_error ""
set measured {}
while {[gets $run line] >= 0} {
  puts $log_file $line
  if {$first_error eq "" && [regexp -nocase {^\s*(error|fatal)} $line]} {
    set first_error [string trim $line]
  }
  if {[regexp {^scan_shift: (.*)$} $line -> text]} {
    puts "check_scan_shift: $text"
    flush stdout
  }
  if {[regexp {^scan_shift: FAIL (.*)$} $line -> text]} {
    lappend faults $text
  }
  regexp {^SCAN (PASS|FAIL)$} $line -> verdict
  if {[regexp {^SCAN CHAIN (\d+) LENGTH (\d+)$} $line -> chain length]} {
    lappend measured $length
  }
}
close $log_file
if {[catch {close $run}]} {
  fail "the simulator ended with an error[expr {$first_error eq "" ? "" : ": $first_error"}]"
}
if {$verdict eq ""} {
  give_up "the simulation gave no verdict, see $log"
}
if {$verdict ne "PASS" && [llength $faults] == 0} {
  fail "the patterns do not shift through every chain, see $log"
}

# Check that the chains hold every flip-flop
if {$verdict eq "PASS"} {
  set stitched [tcl::mathop::+ {*}$measured]
  if {[llength $measured] != 4} {
    fail "the simulation measured [llength $measured] chains"
  } elseif {$stitched != $flops} {
    fail "the chains shift through $stitched of $flops flip-flops"
  } else {
    note "the four chains shift through all $flops flip-flops"
  }
}

# Give the verdict
if {[llength $faults] > 0} {
  puts "check_scan_shift: FAIL [join $faults {; }]"
  exit 1
}
puts "check_scan_shift: PASS four chains of [join $measured {, }] flip-flops flushed and shifted a pattern"
exit 0
