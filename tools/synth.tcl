# Chip synthesis

set out $::env(SYNTH_OUT)
set top $::env(DESIGN_NAME)
set_thread_count $::env(NUM_CORES)
puts "synth: $top into $out at the slow corner, $::env(NUM_CORES) threads"

# Read the slow libraries, the standard cells first for their units
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -low $::env(TIE_LOW) -high $::env(TIE_HIGH)

# Keep every register as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL with pads, SRAMs and the front end as library cells
read_slang -top $top {*}$::env(RTL_FILES)
read_rtl -blackbox $::env(FE_MASTER)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep every pad, also the scan inputs, which nothing reads before stitching
set_dont_touch [get_cells * -filter "ref_name =~ sg13g2_IOPad*"]

# Leave out the rewrites that are hardest to prove. Without -provable the CRC's parities share
# XOR terms between bits, and sign-off's RTL check leaves the widest of them to random cycles.
synthesize -provable -stages $out/stages
write_netlist $out/$top.v

# Report cells, timing and the register record
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_check_types > $out/limits.txt
write_register_record -flat $out/registers.tsv

# Count the cells without buffers, ties, pads and macros
set counts [dict create all 0 buffer 0 tie 0 pad 0 macro 0 logic 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts all
  if {[string match sg13g2_buf_* $master]} {
    dict incr counts buffer
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts tie
  } elseif {[string match sg13g2_IOPad* $master]} {
    dict incr counts pad
  } elseif {$master eq $::env(SRAM_MASTER) || $master eq $::env(FE_MASTER)} {
    dict incr counts macro
  } else {
    dict incr counts logic
  }
}
set report [open $out/cell_count.txt w]
dict for {kind count} $counts {
  puts $report [format "%-8s %7d" $kind $count]
}
close $report
puts "synth: [dict get $counts all] cells, [dict get $counts logic] without buffers, ties, pads and macros"
