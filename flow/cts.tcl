# Clock trees

set stage cts
source flow/load.tcl

# Report the worst setup and hold slack of each mode and corner
proc report_scene_slack {file} {
  set summary [open $file w]
  puts $summary [format "%-12s %10s %10s %8s %10s %8s" scene setup_ns tns_ns failing hold_ns failing]
  foreach scene [lmap item [get_scenes] {get_name $item}] {
    set line [list $scene]
    foreach delay {max min} {
      set worst [lindex [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      set failing [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach end $failing {
        set total [expr {$total + [get_property $end slack]}]
      }
      lappend line [format %.3f [get_property $worst slack]] [format %.3f $total] [llength $failing]
    }
    lassign $line scene setup tns failing hold hold_tns hold_failing
    puts $summary [format "%-12s %10s %10s %8d %10s %8d" $scene $setup $tns $failing $hold $hold_failing]
    stage_note "$scene: setup $setup ns (total $tns over $failing endpoints), hold $hold ns ($hold_failing failing)"
  }
  close $summary
}

# Open the placed design at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $build/place/$design.odb
source $::env(SET_RC_TCL)
set_mode func
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
stage_note "loaded place"

# Find the SRAMs and their clock pins
set srams [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)"]
set sram_clock_pins {}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend sram_clock_pins $pin
    }
  }
}
stage_note "[llength $srams] SRAMs, [llength $sram_clock_pins] clock pins"

# Take the SRAM clock pins off the tree
# They are hung on early branches after the tree is built, so that the tree builder does
# not balance them against the registers.
foreach pin $sram_clock_pins {
  [$block findITerm [get_full_name $pin]] disconnect
}

# Build the trees in functional mode
estimate_parasitics -placement
report_clock_slack $reports/cts_placed_slack.txt
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
report_cts -out_file $reports/cts_trees.txt
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# List the ungated tree buffers above a register clock pin, from the pin up to the root
proc ungated_buffers {pin_name} {
  set buffers {}
  set net [[[ord::get_db_block] findITerm $pin_name] getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[[$driver getMaster] getName] in $::env(CTS_BUFFERS)} {
      lappend buffers $driver
      set net [[$driver findITerm A] getNet]
    } elseif {[$driver findITerm GCLK] ne "NULL"} {
      set buffers {}
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $buffers
}

# Sum how far the inputs of an SRAM miss the hold margin at both corners
proc hold_shortfall {pins} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set shortfall 0.0
  foreach corner {slow fast} {
    foreach end [find_timing_paths -to $pins -corner $corner -path_delay min -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set shortfall [expr {$shortfall + $margin - [get_property $end slack]}]
    }
  }
  return $shortfall
}

# Take the worst setup slack of the paths from an SRAM's DOUT pins at the slow corner
proc dout_setup {outputs} {
  set worst [lindex [find_timing_paths -through $outputs -corner slow -path_delay max -group_path_count 1 -sort_by_slack] 0]
  return [get_property $worst slack]
}

# Hang each SRAM clock pin on the tree buffer that leaves its inputs the least hold to mend
# and still gives its DOUT path the setup margin
# The candidates are the ungated buffers above the bank's own registers, so that the SRAM
# clock shares their path for as long as it can. A buffer of its own, beside the chosen one,
# drives the SRAM pin. Each candidate is timed at both corners, because the wire from a high
# branch to the pin does not scale with the corner as the skipped tree levels do. At 8.0 ns
# the DOUT path needs the SRAM clock about 0.4 ns ahead of its registers, so a tap that
# misses the DOUT margin is taken only when none meets it, and then the one with most slack.
foreach sram $srams pin $sram_clock_pins {
  set bank [bank_index [get_full_name $sram]]
  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  set outputs [get_pins -of_objects $sram -filter "direction == output"]
  set data [get_pins -of_objects $sram -filter "lib_pin_name =~ $::env(SRAM_DATA_PINS)"]
  set register_pin [lindex [get_fanin -to [lindex $data 0] -startpoints_only -flat] 0]
  set iterm [$block findITerm [get_full_name $pin]]
  set buffer {}
  set best {}
  set best_shortfall 1e9
  set best_setup -1e9
  foreach tap [ungated_buffers [get_full_name $register_pin]] {
    set net [[$tap findITerm X] getNet]
    if {[llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    lassign [centre $tap] x y
    if {$buffer eq ""} {
      $iterm connect $net
      insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins [get_full_name $pin]] \
        -location [list [dbu $x] [dbu $y]] -buffer_name sram_clock_buffer_$bank -net_name sram_clock_$bank
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set buffer [$other getInst]
        }
      }
    } else {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
    }
    estimate_parasitics -placement
    set shortfall [hold_shortfall $inputs]
    set setup [dout_setup $outputs]
    set meets [expr {$setup >= $::env(SRAM_DOUT_MARGIN)}]
    set best_meets [expr {$best_setup >= $::env(SRAM_DOUT_MARGIN)}]
    if {$best eq "" || ($meets && (!$best_meets || $shortfall < $best_shortfall)) || (!$meets && !$best_meets && $setup > $best_setup)} {
      set best $tap
      set best_shortfall $shortfall
      set best_setup $setup
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$best findITerm X] getNet]
  lassign [centre $best] x y
  $buffer setLocation $x $y
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets -of_objects $pin]
  set sram_tap($bank) $best
  set sram_register($bank) $register_pin
  stage_note [format "bank %d tapped at %s: DOUT setup %.3f ns, input hold short by %.3f ns in all" \
    $bank [$best getName] $best_setup $best_shortfall]
}
estimate_parasitics -placement

# Hang each lane's delay-code registers on an early branch of their own
# The front end takes the codes 4.8 ns before the next BYTE_CLK edge, which leaves 2.96 ns
# from BYTE_CLK at its pin for the tree, the register and the wire, against a tree of about
# 2.7 ns at the slow corner. Each lane's registers get a buffer of their own on the tap,
# from their leaf up to the root's driver, that leaves the code outputs' setup the largest.
# The registers' own inputs are left to timing repair, because they come from the register
# unit over about 1.2 mm of wire that repair buffers, while nothing can shorten the wire from
# the registers at the guard band to the pins. A tap may not lead the mean of the byte
# tree's registers by more than FE_CODE_MAX_LEAD, because in scan shift every flop is on a
# port path and must be clocked within 1.2 ns (3% of 40 ns) of the mean; the root put the
# codes 1.45 ns early.
set byte_clock_pins [all_registers -clock byte_clk -clock_pins]
set sum 0.0
foreach pin $byte_clock_pins {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set byte_mean [expr {$sum / [llength $byte_clock_pins]}]
stage_note [format "byte tree registers clocked at %.3f ns on average at the slow corner" $byte_mean]
set fe_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(FE_MASTER)"] -filter "name =~ $::env(FE_OUTPUT_REGISTER_PINS)"]
array unset code_registers
foreach pin $fe_pins {
  set register [lindex [get_fanin -to $pin -startpoints_only -flat] 0]
  if {![regexp {g_lane\[([0-9]+)\]} [get_full_name $register] -> lane]} {
    utl::error FLW 41 "[get_full_name $pin] is driven by [get_full_name $register], which is in no lane"
  }
  lappend code_registers($lane) [$block findITerm [get_full_name $register]]
}
foreach lane [lsort [array names code_registers]] {
  set clock_pins [lmap iterm $code_registers($lane) {[$iterm getInst] findITerm CLK}]
  set first [lindex $clock_pins 0]
  set taps {}
  set net [$first getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm GCLK] ne "NULL"} {
      utl::error FLW 42 "the delay-code registers of lane $lane are behind a clock gate"
    }
    lappend taps $net
    if {[[$driver getMaster] getName] ni $::env(CTS_BUFFERS)} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set outputs [get_pins -of_objects [get_cells -filter "ref_name == $::env(FE_MASTER)"] -filter "name =~ LANE${lane}_DLY*"]
  set data_pins [lmap iterm $code_registers($lane) {get_pins [[$iterm getInst] getName]/D}]
  set sum_x 0
  set sum_y 0
  foreach pin $clock_pins {
    lassign [centre [$pin getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $clock_pins]}]
  set y [expr {$sum_y / [llength $clock_pins]}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FE_REGISTER_CLOCK_BUFFER)] code_clock_buffer_$lane]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block code_clock_$lane]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  foreach pin $clock_pins {
    $pin disconnect
    $pin connect $branch
  }
  [$buffer findITerm A] connect [lindex $taps 0]
  set best {}
  set best_slack -1e9
  set best_lead 0.0
  foreach tap [lrange $taps 1 end] {
    if {[llength [$tap getITerms]] >= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
    set lead [expr {$byte_mean - [get_property [get_pins [[$first getInst] getName]/CLK] arrival_max_rise]}]
    if {$lead > $::env(FE_CODE_MAX_LEAD)} {
      continue
    }
    set worst [lindex [find_timing_paths -to $outputs -corner slow -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set slack [get_property $worst slack]
    if {$slack > $best_slack} {
      set best $tap
      set best_slack $slack
      set best_lead $lead
    }
  }
  if {$best eq ""} {
    utl::error FLW 43 "no tap above the delay-code registers of lane $lane has room for their buffer within the lead"
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets code_clock_$lane]
  estimate_parasitics -placement
  set worst [lindex [find_timing_paths -to $data_pins -corner slow -path_delay max -group_path_count 1 -sort_by_slack] 0]
  stage_note [format "lane %s delay codes clocked from %s, %.3f ns ahead of the mean: code setup %.3f ns, register input setup %.3f ns before repair" \
    $lane [$best getName] $best_lead $best_slack [get_property $worst slack]]
}
global_connect
estimate_parasitics -placement

# Report the tree's buffers by master
array unset tree_cells
array unset tree_area
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $::env(CTS_BUFFERS)} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set key "[expr {[string match clkbuf_leaf_* [$inst getName]] ? "leaf" : "branch"}] [$master getName]"
  incr tree_cells($key)
  set tree_area($key) [expr {[info exists tree_area($key)] ? $tree_area($key) : 0.0}]
  set tree_area($key) [expr {$tree_area($key) + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
}
set summary [open $reports/cts_tree_cells.txt w]
puts $summary [format "%-8s %-16s %7s %10s" level master cells area_um2]
set total_cells 0
set total_area 0.0
foreach key [lsort [array names tree_cells]] {
  puts $summary [format "%-8s %-16s %7d %10.1f" {*}$key $tree_cells($key) $tree_area($key)]
  incr total_cells $tree_cells($key)
  set total_area [expr {$total_area + $tree_area($key)}]
}
puts $summary [format "%-25s %7d %10.1f" total $total_cells $total_area]
close $summary
stage_note [format "clock tree of %d buffers in %.0f um2" $total_cells $total_area]

# Report the lead of each SRAM clock
# Late arrivals stand for the slow corner and early ones for the fast corner.
set summary [open $reports/cts_sram_clock.txt w]
puts $summary [format "%-6s %12s %12s %8s %12s %12s %8s  %s" bank slow_leaf_ns slow_sram_ns lead_ns \
  fast_leaf_ns fast_sram_ns lead_ns tap]
foreach sram $srams pin $sram_clock_pins {
  set bank [bank_index [get_full_name $sram]]
  set figures {}
  foreach arrival {arrival_max_rise arrival_min_rise} {
    set leaf [get_property $sram_register($bank) $arrival]
    set clock [get_property [get_pins [get_full_name $pin]] $arrival]
    lappend figures $leaf $clock [expr {$leaf - $clock}]
  }
  puts $summary [format "%-6d %12.3f %12.3f %8.3f %12.3f %12.3f %8.3f  %s" $bank {*}$figures [$sram_tap($bank) getName]]
  stage_note [format "bank %d clock %.3f ns ahead of its registers at the slow corner, %.3f ns at the fast one" \
    $bank [lindex $figures 2] [lindex $figures 5]]
}
close $summary

# Report the forwarded panel clock against the panel registers
# The tree builder takes the buffer that drives the lcd_clk pad as one of its sinks, so it
# stands on a leaf beside the panel output registers.
set lcd_pad [[lindex [[[$block findBTerm $::env(LCD_CLOCK_PORT)] getNet] getITerms] 0] getInst]
foreach iterm [$lcd_pad getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] == 0} {
    set lcd_net [$iterm getNet]
  }
}
foreach iterm [$lcd_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set lcd_buffer [$iterm getInst]
  }
}
set lcd_arrival [get_property [get_pins [$lcd_buffer getName]/A] arrival_max_rise]
set panel {}
foreach start [get_fanin -to [get_ports $::env(LCD_DATA_PORTS)] -startpoints_only -flat] {
  if {[llength [get_property $start clocks]] > 0} {
    lappend panel [get_property $start arrival_max_rise]
  }
}
set panel_arrival [expr {[tcl::mathop::+ {*}$panel] / [llength $panel]}]
stage_note [format "%s clocked at %.3f ns, the %d panel registers at %.3f ns on average" [$lcd_buffer getName] \
  $lcd_arrival [llength $panel] $panel_arrival]

# Time the tree with the constraints read again
# The port delays of the constraints follow the tree once it is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_slack $reports/cts_tree_slack.txt

# Add scan shift at both corners
# Shift mode runs every tree from the escape-clock pad, and its chain inputs and reset
# come with a least input delay of 0 against a tree some 2 to 3 ns late, so hold repair
# must see this mode too.
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement
report_scene_slack $reports/cts_tree_scenes.txt

# Repair setup, the limits that its buffers break, then hold in both modes at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_design
set count [llength [$block getInsts]]
# Pad hold with the delay cells alone, each of which gives the delay of several buffers
unset_dont_use $::env(HOLD_DELAY_CELLS)
set_dont_use $::env(HOLD_PLAIN_BUFFERS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
unset_dont_use $::env(HOLD_PLAIN_BUFFERS)
set_dont_use $::env(HOLD_DELAY_CELLS)
set hold_cells [expr {[llength [$block getInsts]] - $count}]
stage_note "hold repair added $hold_cells cells"

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report slack by clock and corner, and the SRAM interface
report_clock_slack $reports/cts_slack.txt
report_scene_slack $reports/cts_scenes.txt
foreach corner {slow fast shift_slow shift_fast} {
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 3 > $reports/cts_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 3 > $reports/cts_hold_$corner.txt
}
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 3 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock -digits 3 > $reports/cts_hold_paths.txt
report_clock_skew -digits 3 > $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set out [open $reports/cts_sram_timing.txt w]
foreach corner {slow fast} {
  set hold [find_timing_paths -to $sram_inputs -corner $corner -path_delay min -group_path_count 1 -sort_by_slack]
  set setup [find_timing_paths -through $sram_outputs -corner $corner -path_delay max -group_path_count 1 -sort_by_slack]
  set line [format "%s: SRAM input hold %.3f ns, DOUT setup %.3f ns" $corner [get_property $hold slack] [get_property $setup slack]]
  puts $out $line
  stage_note $line
}
puts $out "hold repair added $hold_cells cells"
close $out
report_design_area

save_stage
