# Scan chain stitching

set stage scan_stitch
source flow/load.tcl

load_stage place_global
set block [ord::get_db_block]
set db [ord::get_db]

# Driver of a net, as an instance pin or a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return NULL
}

# Trace a clock pin back through buffers and clock gates to the root of its tree
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    if {[$driver getObjectType] eq "dbBTerm"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {_(buf|inv)_[0-9]+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

# Collect the scan flops, each synchronizer's two stages as one unit
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
    regsub {\$.*$} [$inst getName] {} plain
    set by_name($plain) $inst
  }
}
set second_stages {}
foreach inst $flops {
  regsub {\$.*$} [$inst getName] {} plain
  if {[regsub {stage1_reg} $plain stage2_reg partner] && [info exists by_name($partner)]} {
    set follower([$inst getName]) $by_name($partner)
    lappend second_stages [$by_name($partner) getName]
  }
}
set units {}
foreach inst $flops {
  if {[$inst getName] in $second_stages} {
    continue
  }
  set unit [list $inst]
  if {[info exists follower([$inst getName])]} {
    lappend unit $follower([$inst getName])
  }
  set root [clock_root [$inst findITerm CLK]]
  lappend members($root) $unit
}
stage_note "[llength $flops] scan flops, [llength $second_stages] synchronizers, clock trees: [lsort [array names members]]"

# Order each tree's units in a serpentine over horizontal bands
set band [um $::env(SCAN_BAND)]
proc serpentine {units band} {
  set keyed {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Take the trees one after the other, south first, so that chains change tree rarely
set trees {}
foreach root [array names members] {
  set sum 0
  foreach unit $members($root) {
    incr sum [lindex [centre [lindex $unit 0]] 1]
  }
  lappend trees [list [expr {$sum / [llength $members($root)]}] $root]
}
set sequence {}
foreach tree [lsort -integer -index 0 $trees] {
  set root [lindex $tree 1]
  foreach unit [serpentine $members($root) $band] {
    lappend sequence [list $root $unit]
  }
}

# Cut the sequence into balanced chains, never inside a unit
set chain_count $::env(SCAN_CHAINS)
set total [llength $flops]
set chains {}
set chain {}
set filled 0
set index 0
foreach item $sequence {
  lappend chain $item
  incr filled [llength [lindex $item 1]]
  if {$filled >= round(double($total) * ($index + 1) / $chain_count) && $index < $chain_count - 1} {
    lappend chains $chain
    set chain {}
    incr index
  }
}
lappend chains $chain

# Place a new cell beside an instance
proc place_beside {inst master name} {
  set cell [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [centre $inst] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# Join a latch, transparent while the launching tree's clock is low, where a chain changes tree
set latch_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set tie_master [$db findMaster [lindex $::env(TIE_HIGH) 0]]
set tie_pin [lindex $::env(TIE_HIGH) 1]
set latches 0
proc lockup {flop net} {
  global latches latch_master tie_master tie_pin block
  set name scan_lockup_$latches
  set latch [place_beside $flop $latch_master $name]
  set tie [place_beside $flop $tie_master ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  set out [odb::dbNet_create $block ${name}_q]
  [$tie findITerm $tie_pin] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm Q] connect $out
  incr latches
  return $out
}

# Stitch each chain from its scan input pad to its scan output mux
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %6s %8s  %s" chain flops lockups "first .. last"]
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set net [[pad_output "$::env(SCAN_IN_PORT)\[$k\]"] getNet]
  set previous {}
  set first_latch $latches
  set count 0
  foreach item [lindex $chains $k] {
    lassign $item root unit
    foreach flop $unit {
      if {$previous ne "" && $root ne $previous_root} {
        set net [lockup $previous $net]
      }
      set scan_input [$flop findITerm SCD]
      $scan_input disconnect
      $scan_input connect $net
      set q [$flop findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
      }
      set net [$q getNet]
      set previous $flop
      set previous_root $root
      incr count
    }
  }
  set muxes [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] "*$::env(SCAN_OUT_MUX)${k}*"]
  if {[llength $muxes] != 1} {
    utl::error FLW 30 "expected one scan output mux $::env(SCAN_OUT_MUX)$k, found [llength $muxes]"
  }
  set end [[$block findInst [lindex $muxes 0]] findITerm A1]
  set tied [$end getNet]
  $end disconnect
  $end connect $net
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  lappend lengths $count
  puts $report [format "%-6d %6d %8d  %s .. %s" $k $count [expr {$latches - $first_latch}] [[lindex [lindex [lindex $chains $k] 0] 1 0] getName] [$previous getName]]
  stage_note "chain $k: $count flops, [expr {$latches - $first_latch}] lockup latches, ends on [lindex $muxes 0]/A1"
}
close $report

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > $::env(SCAN_BALANCE)} {
  utl::error FLW 31 "chains differ by $spread flops: $lengths"
}

# Split a set of pins into compact groups of at most a fanout each
proc bisect {pins fanout} {
  if {[llength $pins] <= $fanout} {
    return [list $pins]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [centre [$pin getInst]] x y
    lappend keyed [list $x $y $pin]
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $keyed]
  set half [expr {int(ceil([llength $pins] / 2.0 / $fanout)) * $fanout}]
  set low [lmap item [lrange $sorted 0 $half-1] {lindex $item 2}]
  set high [lmap item [lrange $sorted $half end] {lindex $item 2}]
  return [concat [bisect $low $fanout] [bisect $high $fanout]]
}

# Build a buffer tree on the scan enable, level by level, from the pins up
set scan_enable [[pad_output $::env(SCAN_ENABLE_PORT)] getNet]
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set fanout $::env(SCAN_ENABLE_FANOUT)
set level 0
set buffers 0
while {1} {
  set loads [lsearch -all -inline -not -exact [$scan_enable getITerms] [net_driver $scan_enable]]
  if {[llength $loads] <= $fanout} {
    break
  }
  incr level
  foreach group [bisect $loads $fanout] {
    set name scan_enable_buffer_${level}_$buffers
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [centre [$pin getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    foreach pin $group {
      $pin disconnect
      $pin connect $branch
    }
    [$buffer findITerm X] connect $branch
    [$buffer findITerm A] connect $scan_enable
    incr buffers
  }
}
global_connect

# Report the whole tree, with the buffers that placement put in before
set frontier [list $scan_enable]
set depth 0
set tree_buffers 0
set sinks 0
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        incr tree_buffers
      } else {
        incr sinks
      }
    }
  }
  set frontier $next
  if {[llength $next] > 0} {
    incr depth
  }
}
stage_note "scan enable tree: $tree_buffers buffers and inverters in $depth levels to $sinks pins ($buffers added here)"

# Legalize the new latches and buffers with the rest, so that this stage's layout is legal
detailed_placement
check_placement -verbose

save_stage
save_netlist
