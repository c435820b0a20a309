# Power of one simulated state

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power_states: FAIL cannot run: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc give_up {message} {
  puts "power_states: FAIL $::state: $message"
  exit 1
}

set state [setting POWER_STATE]
set out_folder [setting POWER_OUT]
set vcd [setting POWER_VCD]
set scope [setting POWER_SCOPE]
set unannotated_limit [setting POWER_UNANNOTATED_MAX]
file mkdir $out_folder

# Check the inputs before the long reads
foreach file [concat [setting POWER_LEFS] [setting POWER_LIBS] [list [setting POWER_DEF] [setting POWER_SPEF] [setting POWER_SDC] $vcd]] {
  if {![file readable $file]} {
    give_up "no file $file"
  }
}

# Let the macros' clocked outputs take their simulated activity
# The power engine never propagates across a clock-to-output arc, and the SRAM and front-end
# views hold state without a register group, so their outputs would take the default activity.
# A run-time copy of such a Liberty turns those arcs into plain ones.
set libs {}
foreach lib [setting POWER_LIBS] {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regexp {\m(ff|latch)\s*\(} $text] && [regexp {timing_type\s*:\s*(rising|falling)_edge} $text]} {
    regsub -all {timing_type\s*:\s*(rising|falling)_edge\s*;} $text {timing_type : combinational ;} text
    set lib $out_folder/[file tail $lib]
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
    puts "power_states: $state: clocked outputs of $lib taken as plain arcs"
  }
  lappend libs $lib
}

# Read the layout at the typical corner
set start [clock seconds]
foreach lef [setting POWER_LEFS] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def [setting POWER_DEF]
read_sdc [setting POWER_SDC]
read_spef [setting POWER_SPEF]
puts "power_states: $state: layout, Liberty and parasitics read in [expr {[clock seconds] - $start}] s"

# Replace the clocks by one virtual clock
# The power engine gives every pin of an ungated clock tree the full rate of its clock, and
# the byte clock stops in ULPS. Without clocks every tree pin takes its simulated activity.
# The activity reader needs one clock.
delete_clock [all_clocks]
create_clock -name activity -period [setting POWER_PERIOD_NS]

# Take the activity of the window
set start [clock seconds]
read_vcd -scope $scope $vcd
puts "power_states: $state: activity read in [expr {[clock seconds] - $start}] s"

# Count the pins without simulated activity
# A pin takes its activity from the simulation, from its driver or from a constant. Any
# other origin is a default, which a missed window or a wrong scope would give silently.
set origins {}
set unannotated_pins {}
foreach pin [get_pins -hierarchical *] {
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  if {$origin ni {vcd propagated constant}} {
    lappend unannotated_pins "[get_full_name $pin] $origin"
  }
}
set channel [open $out_folder/unannotated.txt w]
puts $channel [join $unannotated_pins \n]
close $channel
set pins [tcl::mathop::+ {*}[dict values $origins]]
set unannotated [llength $unannotated_pins]
if {$pins == 0 || ![dict exists $origins vcd]} {
  give_up "no pin activity annotated from $vcd under scope $scope"
}
set share [expr {100.0 * $unannotated / $pins}]
puts [format "power_states: %s: pin activity by origin: %s" $state $origins]
puts [format "power_states: %s: %d of %d pins without simulated activity (%.3f%%, at most %s%%)" \
  $state $unannotated $pins $share $unannotated_limit]
if {$share > $unannotated_limit} {
  give_up [format "%.3f%% of the pins have no simulated activity, more than %s%%, listed in %s" \
    $share $unannotated_limit $out_folder/unannotated.txt]
}

# Report the design
report_power -digits 6 > $out_folder/power.txt

# Write the toggle density of every register's clock pin
set channel [open $out_folder/clocks.tsv w]
puts $channel "instance\tdensity"
foreach pin [get_pins {*/CLK}] {
  set inst [get_cells -of_objects $pin]
  if {![get_property $pin is_register_clock]} {
    continue
  }
  puts $channel "[get_full_name $inst]\t[lindex [get_property $pin activity] 0]"
}
close $channel

# Write each instance's power
set scene [sta::cmd_scene]
set table [open $out_folder/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
set missing 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  if {[llength $power] != 4} {
    incr missing
    continue
  }
  lassign $power internal switching leakage total
  foreach value $power {
    if {![string is double -strict $value] || [string match -nocase *nan* $value]} {
      give_up "instance [get_full_name $inst] has power $power"
    }
  }
  puts $table "[get_full_name $inst]\t$master\t$internal\t$switching\t$leakage\t$total"
  dict set sums internal [expr {[dict get $sums internal] + $internal}]
  dict set sums switching [expr {[dict get $sums switching] + $switching}]
  dict set sums leakage [expr {[dict get $sums leakage] + $leakage}]
  dict set sums total [expr {[dict get $sums total] + $total}]
}
close $table
if {$missing > 0} {
  give_up "$missing instances have no power"
}

# Pads apart from the core
set pad_total 0.0
foreach inst [get_cells u_pad_*] {
  set pad_total [expr {$pad_total + [lindex [sta::instance_power $inst $scene] 3]}]
}
set total [dict get $sums total]
set summary [open $out_folder/summary.txt w]
foreach {name value} [list total $total internal [dict get $sums internal] switching [dict get $sums switching] \
    leakage [dict get $sums leakage] pads $pad_total core [expr {$total - $pad_total}] unannotated_pct $share] {
  set line [format "%-16s %.6f" $name [expr {$name eq "unannotated_pct" ? $value : $value * 1e3}]]
  puts $summary $line
  puts "power_states: $state: $line[expr {$name eq "unannotated_pct" ? "" : " mW"}]"
}
close $summary
puts "power_states: $state: PASS, instances in $out_folder/instances.tsv"
