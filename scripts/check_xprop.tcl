# Unknown control output check

set faults {}

proc note {text} {
  puts "check_xprop: $text"
  flush stdout
}

proc fail {text} {
  lappend ::faults $text
  puts "check_xprop: FAIL $text"
}

# Stop on an input that cannot be read, because a check that cannot run fails
proc give_up {text} {
  puts "check_xprop: FAIL cannot run: $text"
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
set simulate [setting CHECK_SIM]
set file_list [setting CHECK_FILE_LIST]
set source [setting XPROP_SOURCE]
file mkdir $folder

# Take the design: the RTL of design.json, or the netlist of a layout
if {$source eq "rtl"} {
  package require json
  set description [need_file [setting DESIGN_JSON]]
  set in [open $description]
  set design_files [dict get [json::json2dict [read $in]] files]
  close $in
  set fe_master [setting FE_MASTER]
  set design_sources {}
  foreach file $design_files {
    set in [open [need_file $file]]
    set text [read $in]
    close $in
    if {[regexp "(?n)^\\s*module\\s+$fe_master\\M" $text]} {
      note "leaving out $file, the bench brings its own $fe_master"
      continue
    }
    lappend design_sources $file
  }
  note "RTL of $description, [llength $design_sources] files"
} elseif {$source eq "layout"} {
  foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
    if {[catch {read_lef [need_file $lef]} message]} {
      give_up "read_lef $lef: $message"
    }
  }
  set def [need_file [setting CHECK_DEF]]
  if {[catch {read_def $def} message]} {
    give_up "read_def $def: $message"
  }
  note "layout $def"

  # Write the netlist without cells that have no logic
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
  set netlist $folder/$design.v
  write_verilog -remove_cells $physical $netlist
  note "wrote $netlist"
  set design_sources [list $netlist]
} else {
  give_up "XPROP_SOURCE is $source, not rtl or layout"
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

# List the sources: cells, clock gates, pads, SRAM, the design, and the bench with its front end
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set sram [setting SRAM_MASTER]
set sources [concat [list $cells scripts/check_scan_shift.v $kit/sg13g2_io/verilog/sg13g2_io.v \
  $kit/sg13g2_sram/verilog/$sram.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v] \
  $design_sources [list scripts/check_xprop.sv]]
set out [open $file_list w]
foreach file $sources {
  puts $out [need_file $file]
}
close $out

# Reset the chip and run it in the simulator
set log $folder/xprop.log
note "simulating reset and [setting XPROP_RUN_NS] ns after it, log $log"
set run [open "| sh -c {$simulate +run_ns=[setting XPROP_RUN_NS]} 2>@1" r]
set log_file [open $log w]
set verdict ""
set first_error ""
set judged 0
set unknown {}
while {[gets $run line] >= 0} {
  puts $log_file $line
  if {$first_error eq "" && [regexp -nocase {^\s*(error|fatal)} $line]} {
    set first_error [string trim $line]
  }
  if {[regexp {^xprop: (.*)$} $line -> text]} {
    puts "check_xprop: $text"
    flush stdout
  }
  if {[regexp {^xprop: (FAIL )?\S+ (known throughout|unknown \d+ times)} $line]} {
    incr judged
  }
  if {[regexp {^xprop: FAIL (\S+) unknown \d+ times} $line -> name]} {
    lappend unknown $name
  }
  regexp {^XPROP (PASS|FAIL)$} $line -> verdict
}
close $log_file
if {[catch {close $run}]} {
  fail "the simulator ended with an error[expr {$first_error eq "" ? "" : ": $first_error"}]"
}
if {$verdict eq ""} {
  give_up "the simulation gave no verdict, see $log"
}
if {$verdict ne "PASS"} {
  fail "control outputs are unknown after reset: [join $unknown {, }]"
}
if {$judged != 12} {
  fail "the simulation judged $judged of 12 outputs"
}

# Give the verdict
if {[llength $faults] > 0} {
  puts "check_xprop: FAIL [join $faults {; }]"
  exit 1
}
puts "check_xprop: PASS lcd_de, lcd_hsync, lcd_vsync, lcd_clk, te, LP_TX_EN, LP_TX_DP, LP_TX_DN and the four delay codes are known from reset on ($source)"
exit 0
