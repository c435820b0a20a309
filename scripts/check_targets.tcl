# Targets that sign-off does not measure

package require json

set faults {}
set results {}

proc note {text} {
  puts "check_targets: $text"
  flush stdout
}

proc fail {text} {
  lappend ::faults $text
  puts "check_targets: FAIL $text"
}

# Stop on an input that cannot be read, because a check that cannot run fails
proc give_up {text} {
  puts "check_targets: FAIL cannot run: $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set"
  }
  return [string trim $::env($name)]
}

proc read_text {file} {
  if {![file readable $file]} {
    give_up "no file $file"
  }
  set in [open $file]
  set text [read $in]
  close $in
  return $text
}

proc number {value what} {
  if {![string is double -strict $value]} {
    give_up "$what is not a number: $value"
  }
  return $value
}

# Record one target's figure and verdict
proc judge {target figure rule passed} {
  lappend ::results [list $target $figure $rule [expr {$passed ? "pass" : "FAIL"}]]
  if {$passed} {
    note "$target: $figure ($rule)"
  } else {
    fail "$target: $figure, not $rule"
  }
}

proc without_comments {text} {
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all -line {//.*$} $text {} text
  return $text
}

set folder [setting CHECK_FOLDER]
file mkdir $folder
set description [setting DESIGN_JSON]
set design [json::json2dict [read_text $description]]
set design_files [dict get $design files]
set bench [dict get $design bench]

# Netlists for the bench's runs at the grade's clocks
# Each named netlist must exist, so a build that stopped short fails here, before any run.
set netlists {}
foreach netlist [setting BENCH_NETLISTS] {
  if {![file readable $netlist]} {
    give_up "no netlist $netlist"
  }
  set tag [file tail [file dirname [file normalize $netlist]]]
  if {[dict exists $netlists $tag]} {
    give_up "netlists $netlist and [dict get $netlists $tag] come from one folder, $tag"
  }
  dict set netlists $tag $netlist
  note "netlist $netlist, runs named $tag"
}

# Take the logs given for netlist runs, as NETLIST=LOG
proc netlist_logs {name} {
  set logs {}
  set given [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  foreach pair $given {
    if {![regexp {^(.+)=(.+)$} $pair -> netlist log]} {
      give_up "$name has an entry that is not NETLIST=LOG: $pair"
    }
    set found ""
    dict for {tag named} $::netlists {
      if {[file normalize $named] eq [file normalize $netlist]} {
        set found $tag
      }
    }
    if {$found eq ""} {
      give_up "$name gives $log for $netlist, which BENCH_NETLISTS does not name"
    }
    dict lappend logs $found $log
  }
  return $logs
}
set netlist_grade_logs [netlist_logs NETLIST_GRADE_LOGS]

# Find the bench's sources as its simulator would: the listed files, then whatever package or
# module they name from their folders and include folders, or from the extra files, packages
# ahead of their users
proc bench_sources {design_files bench {extra {}}} {
  set bench_files [dict get $bench files]
  set folders [dict get $bench inc]
  foreach file $bench_files {
    lappend folders [file dirname $file]
  }
  set folders [lsort -unique $folders]
  foreach file [concat $design_files $bench_files] {
    set text [without_comments [read_text $file]]
    set defines($file) [regexp -all -inline -line {^\s*(?:module|package|interface)\s+(\w+)} $text]
    set defines($file) [lmap {whole name} $defines($file) {set name}]
    set texts($file) $text
  }

  # Leave out design files whose modules the bench replaces with models
  set modeled {}
  foreach file $bench_files {
    lappend modeled {*}$defines($file)
  }
  set chosen {}
  set dropped {}
  foreach file $design_files {
    set overlap 0
    foreach name $defines($file) {
      if {$name in $modeled} {
        set overlap 1
      }
    }
    if {$overlap} {
      note "leaving out $file, the bench models [join $defines($file) {, }]"
      lappend dropped $file
    } else {
      lappend chosen $file
    }
  }
  lappend chosen {*}$bench_files

  # Add files from the bench's folders that define a name the chosen files use
  # A file that defines a name again is left out, because the simulator keeps the last
  # definition, and the front end's black-box stub would then replace the bench's model.
  set candidates {}
  foreach dir $folders {
    lappend candidates {*}[lsort [glob -nocomplain -directory $dir *.sv]]
  }
  lappend candidates {*}$extra
  set candidates [lmap file $candidates {expr {$file in $chosen || $file in $dropped ? [continue] : $file}}]
  foreach file $candidates {
    set text [without_comments [read_text $file]]
    set texts($file) $text
    set defines($file) [lmap {whole name} [regexp -all -inline -line {^\s*(?:module|package|interface)\s+(\w+)} $text] {set name}]
  }
  set added 1
  while {$added} {
    set added 0
    foreach file $candidates {
      if {$file in $chosen} {
        continue
      }
      set defined {}
      foreach user $chosen {
        lappend defined {*}$defines($user)
      }
      set again [lmap name $defines($file) {expr {$name in $defined ? $name : [continue]}}]
      if {[llength $again] > 0} {
        continue
      }
      foreach name $defines($file) {
        foreach user $chosen {
          if {[regexp "\\m$name\\s*(::|#|\\s+\\w+\\s*\\()" $texts($user)]} {
            lappend chosen $file
            set added 1
            note "adding $file for $name"
            break
          }
        }
        if {$file in $chosen} {
          break
        }
      }
    }
  }

  # Put each package ahead of the files that use it
  set ordered {}
  set left $chosen
  while {[llength $left] > 0} {
    set progress 0
    foreach file $left {
      set waiting 0
      foreach other $left {
        if {$other eq $file} {
          continue
        }
        foreach name $defines($other) {
          if {[regexp "\\m$name\\s*::" $texts($file)] && ![regexp "\\m$name\\s*::" $texts($other)]} {
            set waiting 1
          }
        }
      }
      if {!$waiting} {
        lappend ordered $file
        set left [lsearch -all -inline -not -exact $left $file]
        set progress 1
        break
      }
    }
    if {!$progress} {
      give_up "the packages of [join $left {, }] use each other in a circle"
    }
  }
  return [list $ordered $folders]
}

# Write the cell models once, for the first run that the check simulates
proc cell_models {} {
  set cells $::folder/cells.v
  if {[info exists ::cells_written]} {
    return $cells
  }

  # Build cell models from the slow Liberty with Yosys, for the kit cells in the RTL and netlists
  set liberty {}
  foreach lib [setting SLOW_LIB_FILES] {
    if {[string match *sg13g2_stdcell* [file tail $lib]]} {
      set liberty $lib
    }
  }
  if {$liberty eq "" || ![file readable $liberty]} {
    give_up "SLOW_LIB_FILES names no readable standard cell Liberty"
  }
  if {[catch {exec yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cells.body" 2>@1} message]} {
    give_up "Yosys could not read $liberty: $message"
  }
  set out [open $cells w]
  puts $out "`timescale 1ns/1ps"
  puts $out [read_text $cells.body]
  close $out
  file delete $cells.body
  set ::cells_written 1
  return $cells
}

# Copy a netlist without its bond pads, which are only metal and have no simulation model
proc netlist_copy {tag netlist} {
  set text [read_text $netlist]
  set pad [setting IO_BONDPAD_NAME]
  set pads [regsub -all -lineanchor "^\\s*$pad\\s+\[^;\]*;\n?" $text {} text]
  set modules [lmap {whole name} [regexp -all -inline -line {^\s*module\s+(\w+)} [without_comments $text]] {set name}]
  if {[llength $modules] == 0} {
    give_up "$netlist defines no module"
  }
  file mkdir $::folder/$tag
  set copy $::folder/$tag/[file tail $netlist]
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  note "$netlist defines [join $modules {, }]; $pads instances of $pad left out in $copy"
  return $copy
}

# Write the file list of the design under test: the kit's models, the design and the bench
# The simulator command always reads CHECK_FILE_LIST, so each design's list is copied there
# before its first run, and kept beside that design's logs.
proc prepare_simulation {} {
  if {[info exists ::listed] && $::listed eq $::under_test} {
    return
  }
  set cells [cell_models]
  if {$::under_test eq "rtl"} {
    lassign [bench_sources $::design_files $::bench] sources folders
    set kept $::folder/files_rtl.f
  } elseif {$::under_test eq "grade"} {
    lassign [bench_sources $::design_files $::grade_bench] sources folders
    set kept $::folder/files_grade.f
  } else {
    # Take RTL files only for a package or module that the bench needs and the netlist lacks
    set netlist [dict get $::netlists $::under_test]
    set copy [netlist_copy $::under_test $netlist]
    lassign [bench_sources [list $copy] $::bench $::design_files] sources folders
    set taken [lmap file $sources {expr {$file in $::design_files ? $file : [continue]}}]
    note "RTL files that the bench needs beside $netlist: [expr {[llength $taken] ? [join $taken {, }] : "none"}]"
    set kept $::folder/$::under_test/files.f
  }
  set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
  set sram [setting SRAM_MASTER]
  set out [open $kept w]
  foreach dir $folders {
    puts $out "+incdir+$dir"
  }
  foreach file [concat [list $cells scripts/check_scan_shift.v $kit/sg13g2_io/verilog/sg13g2_io.v \
      $kit/sg13g2_sram/verilog/$sram.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v] $sources] {
    if {![file readable $file]} {
      give_up "no file $file"
    }
    puts $out $file
  }
  close $out
  if {$::under_test eq "grade"} {
    file copy -force $kept [setting GRADE_FILE_LIST]
    set ::simulate [setting GRADE_SIM]
  } else {
    file copy -force $kept [setting CHECK_FILE_LIST]
    set ::simulate [setting CHECK_SIM]
  }
  note "file list of the $::under_test runs in $kept"
  set ::listed $::under_test
}

# Run the bench once and return the simulator's exit status, 124 after a time-out
# A run may take the time that the sign-off command allows all runs together.
proc run_bench {plusargs log} {
  prepare_simulation
  set seconds [expr {$::under_test eq "grade" ? $::grade_seconds : [dict get $::bench seconds]}]
  note "running the bench with $plusargs, log $log"
  set start [clock milliseconds]
  set started ""
  set run [open |[list sh -c "timeout -k 10 $seconds $::simulate $plusargs" 2>@1] r]
  set log_file [open $log w]
  while {[gets $run line] >= 0} {
    puts $log_file $line
    if {$started eq "" && [regexp {^bench: |^\[\s*0\.000 us\] } $line]} {
      set started [expr {([clock milliseconds] - $start) / 1000.0}]
    }
    if {[regexp {^FIGURE |^BENCH |^dphy_fe: byte clock } $line]} {
      note "bench: $line"
    }
  }
  close $log_file
  set status 0
  if {[catch {close $run} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
  }
  set elapsed [expr {([clock milliseconds] - $start) / 1000.0}]
  set ::run_seconds($::under_test) [expr {$::run_seconds($::under_test) + $elapsed}]
  incr ::run_count($::under_test)
  if {$started eq ""} {
    set started "never"
  } else {
    set started "after [format %.1f $started] s"
  }
  note "run $plusargs ($::under_test) ended after [format %.1f $elapsed] s with status $status, the bench started $started"
  return $status
}

# Read a bench log: its run, clock periods, figures, verdict and first error
# The last line leaves out the simulator's closing report, whose lines start with a dash.
proc read_bench_log {log} {
  set result [dict create test "" seed "" period "" byte_period "" figures {} error "" passed 0 failed 0 last ""]
  foreach line [split [read_text $log] \n] {
    set text [string trim $line]
    if {[dict get $result error] eq "" && ([regexp -nocase {^%?(error|fatal)\M|assertion failed} $text]
        || [regexp {\mERROR\M|\mFATAL\M|: error:} $text])} {
      dict set result error $text
    }
    if {[regexp {^FIGURE (\S+) (\S+)$} $text -> name value]} {
      dict set result figures $name [number $value "FIGURE $name of $log"]
    } elseif {[regexp {^FIGURE} $text]} {
      give_up "$log has a FIGURE line that cannot be read: $line"
    }
    if {[regexp {^bench: pixel clock period (\S+) ns$} $text -> period]} {
      dict set result period [number $period "the pixel clock period of $log"]
    }
    if {[regexp {^dphy_fe: byte clock period (\S+) ns$} $text -> period]} {
      dict set result byte_period [number $period "the byte clock period of $log"]
    }
    if {[regexp {^\[\s*[0-9.]+ us\] (\w+): start, seed (\d+)$} $text -> test seed]} {
      dict set result test $test
      dict set result seed $seed
    }
    if {$text eq "BENCH PASS"} {
      dict set result passed 1
    }
    if {$text eq "BENCH FAIL"} {
      dict set result failed 1
    }
    if {$text ne "" && ![string match "- *" $text]} {
      dict set result last $text
    }
  }
  return $result
}

proc bench_passed {result} {
  return [expr {[dict get $result passed] && ![dict get $result failed] && [dict get $result last] eq "BENCH PASS"}]
}

set limit [number [setting READ_LATENCY_MAX] READ_LATENCY_MAX]

# Judge the runs of one list at one pixel and byte period
# The check adds both clock arguments, so a list names neither. A run of design.json may name the
# byte period already, and it must name the one judged.
# The reason that tb/pending gives for a bench run of sign-off, or nothing
# A row names the run as sign-off does, for example run/test=frame,byte_period_ns=8.0.
proc pending_run {plusargs byte_period} {
  set item "run/[string map {" " , "+" ""} [string trim $plusargs]]"
  foreach line [split [read_text tb/pending] "\n"] {
    if {![regexp {^\s*([^:\s]+):bench:(\S+)\s+(.+)$} $line -> design name reason] || $design ne [setting DESIGN_NAME]} {
      continue
    }
    if {[regexp {^(.*),byte_period_ns=([0-9.]+)$} $name -> name period] && abs($period - $byte_period) > 0.0005} {
      continue
    }
    if {$name eq $item} {
      return [string trim $reason]
    }
  }
  return ""
}

proc judge_runs {run_list pixel_period byte_period label prefix logs} {
  set runs {}
  foreach line $run_list {
    set plusargs [string trim $line]
    if {$plusargs eq ""} {
      continue
    }
    if {[regexp {(?:^|\s)\+byte_period_ns=(\S+)} $plusargs -> named]} {
      if {![string is double -strict $named] || abs($named - $byte_period) > 0.0005} {
        give_up "the run $plusargs names a byte period other than $byte_period ns"
      }
      regsub {(?:^|\s)\+byte_period_ns=\S+} $plusargs {} plusargs
      set plusargs [string trim $plusargs]
    }
    if {![regexp {(?:^|\s)\+test=(\w+)(?:\s|$)} $plusargs -> test] || [regexp {\+(?:byte_)?period_ns=} $plusargs]} {
      give_up "a run cannot be read: $plusargs"
    }
    set seed 1
    set name $test
    if {[regexp {(?:^|\s)\+seed=(\d+)(?:\s|$)} $plusargs -> seed]} {
      set name "$test seed $seed"
    }
    dict set runs [list $test $seed] [list $plusargs $name]
  }
  if {[dict size $runs] == 0} {
    give_up "no run to judge at $label"
  }
  set clocks "+byte_period_ns=$byte_period +period_ns=$pixel_period"
  set rule "BENCH PASS at $pixel_period ns, byte clock $byte_period ns"

  # Take each given log in place of the run that it names
  set given {}
  foreach log $logs {
    set result [read_bench_log $log]
    set key [list [dict get $result test] [dict get $result seed]]
    if {[dict get $result test] eq ""} {
      fail "$log names no run of the bench"
    } elseif {![dict exists $runs $key]} {
      fail "$log is a run that is not judged at $label ([join $key {, seed }])"
    } elseif {[dict exists $given $key]} {
      fail "$log and [dict get $given $key] are logs of one run"
    } else {
      dict set given $key $log
    }
  }

  dict for {key run} $runs {
    lassign $run plusargs name
    set target "$name at $label"
    set reason [pending_run $plusargs $byte_period]
    if {[dict exists $given $key]} {
      set log [dict get $given $key]
      note "bench log $log for $name"
    } else {
      set log $::folder/${prefix}_[string map {" " _} $name].log
      set status [run_bench "$plusargs $clocks" $log]
      if {$status == 124} {
        judge "run $target" "timed out after [dict get $::bench seconds] s" $rule 0
        continue
      } elseif {$status != 0 && !($status == 1 && $reason ne "")} {
        fail "the simulator ended the bench's run $target with status $status"
      }
    }

    # Judge the verdict and the clocks that the log shows
    set result [read_bench_log $log]
    if {[dict get $result error] ne "" && $reason eq ""} {
      fail "the bench's run $target reports an error: [dict get $result error]"
    }
    if {[bench_passed $result]} {
      set verdict "BENCH PASS"
    } elseif {[dict get $result failed]} {
      set verdict "BENCH FAIL"
    } elseif {[dict get $result passed]} {
      set verdict "BENCH PASS, then \"[dict get $result last]\""
    } else {
      set verdict "no final BENCH PASS"
    }
    set period [dict get $result period]
    if {$period eq ""} {
      append verdict " at the default period"
      set period 0
    } else {
      append verdict " at [format %.3f $period] ns"
    }
    set clocks_right [expr {abs($period - $pixel_period) < 0.0005}]
    set byte [dict get $result byte_period]
    if {$byte eq ""} {
      append verdict ", no byte clock period"
      set clocks_right 0
    } else {
      append verdict ", byte clock [format %.3f $byte] ns"
      set clocks_right [expr {$clocks_right && abs($byte - $byte_period) < 0.0005}]
    }
    set passed [expr {[bench_passed $result] && [dict get $result error] eq "" && $clocks_right}]
    if {!$passed && $clocks_right && [dict get $result failed] && $reason ne ""} {
      lappend ::results [list "run $target" $verdict $rule "miss"]
      note "run $target: $verdict, not $rule (listed miss in tb/pending: $reason)"
      if {[dict get $result error] ne ""} {
        note "run $target: [dict get $result error]"
      }
    } elseif {$passed && $reason ne ""} {
      judge "run $target" "$verdict, but tb/pending lists it" "no row in tb/pending for a run that passes" 0
    } else {
      judge "run $target" $verdict $rule $passed
    }

    # Judge the figures of the workload and the latency run
    set test [lindex $key 0]
    if {$test eq "latency"} {
      for {set bank 0} {$bank < 8} {incr bank} {
        if {![dict exists $result figures read_latency_bank$bank]} {
          fail "$log gives no FIGURE read_latency_bank$bank"
          continue
        }
        set cycles [dict get $result figures read_latency_bank$bank]
        judge "read latency of bank $bank at $label" "[format %g $cycles] cycles" "at most $::limit" \
            [expr {$cycles >= 1 && $cycles <= $::limit}]
      }
    }
    if {$test ne "workload"} {
      continue
    }
    foreach figure_name {payload_bytes_per_clock underrun_cycles} {
      if {![dict exists $result figures $figure_name]} {
        fail "$log gives no FIGURE $figure_name"
      }
    }
    if {[dict exists $result figures payload_bytes_per_clock]} {
      set rate [dict get $result figures payload_bytes_per_clock]
      judge "payload at $label" "[format %.3f $rate] bytes per byte clock" "at least $::payload_least" \
          [expr {$rate >= $::payload_least}]
    }
    if {[dict exists $result figures underrun_cycles]} {
      set underrun [dict get $result figures underrun_cycles]
      judge "underrun at $label" "[format %g $underrun] cycles" "0 cycles" [expr {$underrun == 0}]
    }
  }
}

proc given_logs {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

set payload_least [number [setting PAYLOAD_RATE_MIN] PAYLOAD_RATE_MIN]

# Read a run list, one run a line
proc run_lines {file} {
  return [lmap line [split [read_text $file] \n] {expr {[string trim $line] eq "" ? [continue] : $line}}]
}

# Runs of design.json at the grade's clocks: the pixel period of its first clock and the byte
# period of the grade
set pixel_period [dict get [lindex [dict get $design clocks] 0] period_ns]
set pixel_period [number $pixel_period "the first clock's period in $description"]
set byte_period [number [setting GRADE_BYTE_NS] GRADE_BYTE_NS]
set grade_label "$pixel_period ns, byte clock $byte_period ns"
set under_test rtl
set run_seconds(rtl) 0
set run_count(rtl) 0
judge_runs [dict get $bench plusargs] $pixel_period $byte_period $grade_label grade [given_logs GRADE_LOGS]
note "RTL: $run_count(rtl) runs in [format %.1f $run_seconds(rtl)] s"

# Runs of the grade testbench on the RTL, at the same clocks
# It shares the chip testbench's files and replaces only its top.
set grade_top [setting GRADE_TOP]
set grade_file [setting GRADE_FILE]
set grade_bench [dict create files [concat [lrange [dict get $bench files] 0 end-1] [list $grade_file]] \
  inc [dict get $bench inc]]
set grade_seconds [number [setting GRADE_SECONDS] GRADE_SECONDS]
set under_test grade
set run_seconds(grade) 0
set run_count(grade) 0
judge_runs [run_lines [setting GRADE_RUNS]] $pixel_period $byte_period "$grade_label, $grade_top" extra \
  [given_logs GRADE_EXTRA_LOGS]
note "$grade_top: $run_count(grade) runs in [format %.1f $run_seconds(grade)] s"

# Runs of the netlists at the grade's clocks
# They are judged exactly as the RTL runs, each target named with its netlist.
set netlist_runs [run_lines [setting NETLIST_RUNS]]
dict for {tag netlist} $netlists {
  set under_test $tag
  set run_seconds($tag) 0
  set run_count($tag) 0
  set logs [expr {[dict exists $netlist_grade_logs $tag] ? [dict get $netlist_grade_logs $tag] : ""}]
  judge_runs $netlist_runs $pixel_period $byte_period "$grade_label, $tag netlist" $tag/grade $logs
  note "$tag netlist $netlist: $run_count($tag) runs in [format %.1f $run_seconds($tag)] s"
}

# Standard cells of the synthesized netlist, without buffers and tie cells
set netlist [setting SYNTH_NETLIST]
set count(logic) 0
set count(buffer) 0
set count(tie) 0
set count(pad) 0
set count(gate) 0
set count(other) 0
foreach {whole master} [regexp -all -inline -line {^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} [read_text $netlist]] {
  switch -glob -- $master {
    module - input - output - inout - wire - assign {
      continue
    }
    sg13g2_IOPad* {
      incr count(pad)
    }
    sg13g2_buf_* {
      incr count(buffer)
    }
    sg13g2_tie* {
      incr count(tie)
    }
    sg13g2_*gcp_* {
      incr count(gate)
      incr count(logic)
    }
    sg13g2_* {
      incr count(logic)
    }
    default {
      incr count(other)
    }
  }
}
note "$netlist: $count(logic) logic cells, $count(buffer) buffers, $count(tie) tie cells, $count(pad) pads, $count(other) macros"
set cell_target [number [setting CELL_TARGET] CELL_TARGET]
set tolerance [number [setting CELL_TOLERANCE_PCT] CELL_TOLERANCE_PCT]
set low [expr {round($cell_target * (1 - $tolerance / 100.0))}]
set high [expr {round($cell_target * (1 + $tolerance / 100.0))}]
judge "standard cells" "$count(logic) cells" "$low to $high" [expr {$count(logic) >= $low && $count(logic) <= $high}]
judge "clock gating" "$count(gate) integrated clock gates" "at least one" [expr {$count(gate) > 0}]

# Keep spare cells out of the count above
# The layout adds the spares after synthesis, so a spare in this netlist would be counted as logic.
set netlist_spares [regexp -all -line {^\s*[A-Za-z_][\w$]*\s+spare_c\d+_\S*\s*\(} [read_text $netlist]]
if {$netlist_spares > 0} {
  fail "standard cells: $netlist holds $netlist_spares spare cells, which the count would take as logic"
} else {
  note "standard cells counts $netlist, which holds no spare cell; the final layout's spares are counted apart"
}

# Scan-out FIFO depth of the RTL
set depth ""
foreach file $design_files {
  if {[regexp {SO_FIFO_DEPTH\s*=\s*(\d+)} [without_comments [read_text $file]] -> value]} {
    set depth $value
    set depth_file $file
    break
  }
}
if {$depth eq ""} {
  give_up "no file of $description sets SO_FIFO_DEPTH"
}
lassign [setting FIFO_DEPTH_RANGE] depth_low depth_high
judge "scan-out FIFO depth" "$depth entries in $depth_file" "$depth_low to $depth_high" [expr {$depth >= $depth_low && $depth <= $depth_high}]

# Front-end interface timing of the slow view
# Read the Liberty groups into a tree of {kind argument attributes children}.
proc liberty_tree {text} {
  set text [regsub -all {/\*.*?\*/} $text {}]
  set text [regsub -all {\\\n} $text { }]
  set stack [list [list root {} {} {}]]
  foreach statement [regexp -all -inline {[^;{}]*[;{}]} $text] {
    set body [string trim [string range $statement 0 end-1]]
    set end [string index $statement end]
    if {$end eq "\{"} {
      if {![regexp {^(\w+)\s*\((.*)\)$} $body -> kind argument]} {
        give_up "Liberty group cannot be read: $body"
      }
      lappend stack [list $kind [string trim $argument { "}] {} {}]
    } elseif {$end eq "\}"} {
      if {$body ne ""} {
        give_up "Liberty text before a closing brace: $body"
      }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[llength $stack] == 0} {
        give_up "Liberty braces do not balance"
      }
      set parent [lindex $stack end]
      lset parent 3 [concat [lindex $parent 3] [list $group]]
      lset stack end $parent
    } elseif {$body ne ""} {
      if {[regexp {^(\w+)\s*:\s*(.*)$} $body -> name value]} {
        set value [string trim $value { "}]
      } elseif {[regexp {^(\w+)\s*\((.*)\)$} $body -> name value]} {
        set value [string map {\" {}} $value]
      } else {
        give_up "Liberty statement cannot be read: $body"
      }
      set current [lindex $stack end]
      lset current 2 [concat [lindex $current 2] [list $name $value]]
      lset stack end $current
    }
  }
  if {[llength $stack] != 1} {
    give_up "Liberty braces do not balance"
  }
  return [lindex $stack 0]
}

proc children {group kind} {
  return [lsearch -all -inline -index 0 [lindex $group 3] $kind]
}

proc attribute {group name} {
  set attributes [lindex $group 2]
  set found ""
  foreach {key value} $attributes {
    if {$key eq $name} {
      set found $value
    }
  }
  return $found
}

# Every value of the tables of a pin's timing arcs of one type from one pin
proc arc_values {cell pin related types tables} {
  set values {}
  foreach group [concat [children $cell pin] [children $cell bus]] {
    if {![string match $pin [lindex $group 1]]} {
      continue
    }
    foreach arc [children $group timing] {
      if {[attribute $arc related_pin] ne $related || [attribute $arc timing_type] ni $types} {
        continue
      }
      foreach table $tables {
        foreach entry [children $arc $table] {
          foreach value [split [attribute $entry values] ", "] {
            if {$value ne ""} {
              lappend values [number $value "$pin $table"]
            }
          }
        }
      }
    }
  }
  return $values
}

set fe_view [setting FE_SLOW_LIB]
set tree [liberty_tree [read_text $fe_view]]
set library [lindex [children $tree library] 0]
set cell [lsearch -inline -index 1 [children $library cell] [setting FE_MASTER]]
if {$cell eq ""} {
  give_up "$fe_view has no cell [setting FE_MASTER]"
}
set byte_delay [number [setting LANE_BYTE_DELAY_NS] LANE_BYTE_DELAY_NS]
set setup [number [setting FE_SETUP_NS] FE_SETUP_NS]
for {set lane 0} {$lane < 4} {incr lane} {
  set delays [arc_values $cell LANE${lane}_DATA BYTE_CLK rising_edge {cell_rise cell_fall}]
  set setups [arc_values $cell LANE${lane}_DLY BYTE_CLK setup_rising {rise_constraint fall_constraint}]
  if {[llength $delays] == 0 || [llength $setups] == 0} {
    give_up "$fe_view has no timing of LANE${lane}_DATA or LANE${lane}_DLY"
  }
  set least [tcl::mathfunc::min {*}$delays]
  judge "lane $lane bytes after BYTE_CLK" "[format %.3f $least] ns at the least load" "at least $byte_delay ns" [expr {$least >= $byte_delay - 1e-6}]
  set least [tcl::mathfunc::min {*}$setups]
  judge "lane $lane delay code setup" "[format %.3f $least] ns" "at least $setup ns" [expr {$least >= $setup - 1e-6}]
}
foreach pin {LP_TX_EN LP_TX_DP LP_TX_DN} {
  set setups [arc_values $cell $pin ESC_CLK setup_rising {rise_constraint fall_constraint}]
  if {[llength $setups] == 0} {
    give_up "$fe_view has no setup of $pin"
  }
  set least [tcl::mathfunc::min {*}$setups]
  judge "$pin setup" "[format %.3f $least] ns" "at least $setup ns" [expr {$least >= $setup - 1e-6}]
}

# Power and hold targets of the layout
# A build that stops before the final layout gives LAYOUT_TARGETS=0, and the check says so.
# A target named in TARGET_MISSES (NAME=REASON, separated by semicolons) that fails is listed
# as a miss with its reason instead of failing the check.
proc listed_miss {target} {
  foreach entry [split [expr {[info exists ::env(TARGET_MISSES)] ? $::env(TARGET_MISSES) : ""}] ";"] {
    set entry [string trim $entry]
    if {$entry eq ""} {
      continue
    }
    set separator [string first "=" $entry]
    if {$separator < 1} {
      give_up "TARGET_MISSES entry without a reason: $entry"
    }
    if {[string trim [string range $entry 0 [expr {$separator - 1}]]] eq $target} {
      return [string trim [string range $entry [expr {$separator + 1}] end]]
    }
  }
  return ""
}

proc judge_layout {target figure rule passed} {
  set reason [listed_miss $target]
  if {$passed || $reason eq ""} {
    judge $target $figure $rule $passed
    return
  }
  lappend ::results [list $target $figure $rule "miss"]
  note "$target: $figure, not $rule (listed miss: $reason)"
}

# Worst slack of each path group in a timing report
proc group_slacks {report} {
  set slacks {}
  set group ""
  foreach line [split [read_text $report] "\n"] {
    if {[regexp {^Path Group:\s+(\S+)} $line -> name]} {
      set group $name
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {$group eq ""} {
        give_up "$report gives a slack before any path group"
      }
      if {![dict exists $slacks $group] || $slack < [dict get $slacks $group]} {
        dict set slacks $group $slack
      }
    }
  }
  if {[dict size $slacks] == 0} {
    give_up "$report holds no path"
  }
  return $slacks
}

proc report_layout {target figure} {
  lappend ::results [list $target $figure reported reported]
  note "$target: $figure (reported)"
}

# Class and size in microns of each macro and site of some LEF files
proc lef_sizes {files} {
  set sizes {}
  foreach file $files {
    set name ""
    foreach line [split [read_text $file] \n] {
      if {[regexp {^\s*(?:MACRO|SITE)\s+([^\s;]+)\s*$} $line -> word]} {
        set name $word
        dict set sizes $name [dict create class "" width "" height ""]
      } elseif {$name eq ""} {
        continue
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> word] && $word eq $name} {
        set name ""
      } elseif {[regexp {^\s*CLASS\s+([^;]*?)\s*;} $line -> class] && [dict get $sizes $name class] eq ""} {
        dict set sizes $name class $class
      } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height] && [dict get $sizes $name width] eq ""} {
        dict set sizes $name width [number $width "the width of $name in $file"]
        dict set sizes $name height [number $height "the height of $name in $file"]
      }
    }
  }
  return $sizes
}

proc lef_size {sizes master} {
  if {![dict exists $sizes $master] || [dict get $sizes $master width] eq ""} {
    give_up "no LEF file gives the size of $master"
  }
  return [list [dict get $sizes $master width] [dict get $sizes $master height]]
}

# Spare cells that a metal-only change has taken into use
# A spare is used once one of its pins, other than a flip-flop's clock and reset, is on a net that
# is not one of the spare ties (spare_cNN_..._net).
proc def_spares_used {def} {
  set used {}
  set statement ""
  set in_nets 0
  set in [open $def]
  while {[gets $in line] >= 0} {
    if {[regexp {^NETS\s} $line]} {
      set in_nets 1
      continue
    }
    if {!$in_nets} {
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    append statement " " $line
    if {![regexp {;\s*$} $line]} {
      continue
    }
    if {[regexp {^\s*-\s+(\S+)} $statement -> net] && ![string match spare_c*_net $net]} {
      foreach {all inst pin} [regexp -all -inline {\(\s*(spare_c\d+_\S+)\s+(\S+)\s*\)} $statement] {
        if {$pin ni {CLK RESET_B}} {
          dict set used $inst 1
        }
      }
    }
    set statement ""
  }
  close $in
  if {!$in_nets} {
    give_up "$def has no NETS section"
  }
  return [dict keys $used]
}

# Units, rows and components of a DEF, up to the end of its components
# Each row is {site x y columns rows step_x step_y} and each component {name master x y orient},
# in the DEF's units.
# Direction of every pin of the macros of some LEF files
proc lef_pin_directions {files} {
  set directions {}
  foreach file $files {
    set macro ""
    set pin ""
    foreach line [split [read_text $file] \n] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {$macro eq ""} {
        continue
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
      } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
        dict set directions $macro $pin $direction
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> word]} {
        if {$word eq $pin} {
          set pin ""
        } elseif {$word eq $macro} {
          set macro ""
        }
      }
    }
  }
  return $directions
}

# Pins of every net of a DEF, each {component pin}, with a port as {PIN name}
# Only the part of a net's statement ahead of its first option lists pins, since routing points
# have the same form.
proc def_net_pins {def} {
  set nets {}
  set statement ""
  set in_nets 0
  set in [open $def]
  while {[gets $in line] >= 0} {
    if {[regexp {^NETS\s} $line]} {
      set in_nets 1
      continue
    }
    if {!$in_nets} {
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    append statement " " $line
    if {![regexp {;\s*$} $line]} {
      continue
    }
    if {[regexp {^\s*-\s+(\S+)([^+;]*)} $statement -> net connections]} {
      dict set nets $net [lmap {all component pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $connections] {
        list $component $pin
      }]
    }
    set statement ""
  }
  close $in
  if {!$in_nets} {
    give_up "$def has no NETS section"
  }
  return $nets
}

# Root of a clock net, traced up through every cell with a single input or a clock gate's CLK
# The trace stops at a cell of several inputs (the clock multiplexers), a port or a pad.
proc clock_root_of {net} {
  set start $net
  while {![dict exists $::clock_roots $net]} {
    if {![dict exists $::net_drivers $net]} {
      break
    }
    lassign [dict get $::net_drivers $net] component pin
    set master [dict get $::component_masters $component]
    if {![string match CORE* [dict get $::cell_sizes $master class]]} {
      break
    }
    set inputs [dict get $::component_inputs $component]
    if {[dict exists $inputs CLK] && [dict exists $::pin_directions $master GCLK]} {
      set net [dict get $inputs CLK]
    } elseif {[dict size $inputs] == 1} {
      set net [lindex [dict values $inputs] 0]
    } else {
      break
    }
  }
  set root [expr {[dict exists $::clock_roots $net] ? [dict get $::clock_roots $net] : $net}]
  dict set ::clock_roots $start $root
  return $root
}

proc def_placement {def} {
  if {![file readable $def]} {
    give_up "no file $def"
  }
  set units ""
  set rows {}
  set components {}
  set statement ""
  set in_components 0
  set in [open $def]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?} \
        $line -> site x y columns lines step_x step_y]} {
      lappend rows [list $site $x $y [expr {$columns eq "" ? 1 : $columns}] [expr {$lines eq "" ? 1 : $lines}] \
        [expr {$step_x eq "" ? 0 : $step_x}] [expr {$step_y eq "" ? 0 : $step_y}]]
      continue
    }
    if {[regexp {^COMPONENTS\s} $line]} {
      set in_components 1
      continue
    }
    if {!$in_components} {
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
      break
    }
    append statement " " $line
    if {![regexp {;\s*$} $line]} {
      continue
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master]} {
      give_up "$def has a component that cannot be read: [string trim $statement]"
    }
    if {[regexp {\+\s*(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> x y orient]} {
      lappend components [list $name $master $x $y $orient]
    } else {
      lappend components [list $name $master "" "" ""]
    }
    set statement ""
  }
  close $in
  if {!$in_components} {
    give_up "$def has no COMPONENTS section"
  }
  if {$units eq ""} {
    give_up "$def gives no database units"
  }
  return [dict create units $units rows $rows components $components]
}

# Box of a placed component, in the DEF's units
proc placed_box {component sizes units} {
  lassign $component name master x y orient
  if {$x eq ""} {
    give_up "$name ($master) is not placed"
  }
  lassign [lef_size $sizes $master] width height
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  return [list $x $y [expr {$x + round($width * $units)}] [expr {$y + round($height * $units)}]]
}

# Area of the union of boxes clipped to a window, summed over strips between the boxes' x edges
proc union_area {boxes window} {
  lassign $window wx1 wy1 wx2 wy2
  set clipped {}
  set edges [list $wx1 $wx2]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, $wx1)}]
    set y1 [expr {max($y1, $wy1)}]
    set x2 [expr {min($x2, $wx2)}]
    set y2 [expr {min($y2, $wy2)}]
    if {$x1 < $x2 && $y1 < $y2} {
      lappend clipped [list $x1 $y1 $x2 $y2]
      lappend edges $x1 $x2
    }
  }
  set area 0.0
  set edges [lsort -integer -unique $edges]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $clipped {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$top eq "" || $low > $top} {
        incr covered [expr {$high - $low}]
        set top $high
      } elseif {$high > $top} {
        incr covered [expr {$high - $top}]
        set top $high
      }
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return $area
}

# Farthest of some points from its nearest centre, and the points beyond a reach
# The result is {distance index outside}, or {} without centres, and outside lists
# {distance index} of each point beyond the reach.
proc farthest_point {points centres reach} {
  if {[llength $centres] == 0} {
    return {}
  }
  set worst -1.0
  set worst_index -1
  set outside {}
  set index 0
  foreach point $points {
    lassign $point x y
    set nearest Inf
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_index $index
    }
    if {$nearest > $reach} {
      lappend outside [list $nearest $index]
    }
    incr index
  }
  return [list $worst $worst_index $outside]
}

set layout_targets [setting LAYOUT_TARGETS]
if {$layout_targets eq "0"} {
  note "core power, hold cells, idle power and spare cells are not judged: LAYOUT_TARGETS=0 (a build without a final layout)"
} else {
  # Core power on the workload, against release 2.0's on the same run, corner and command
  set report [json::json2dict [read_text [setting SIGNOFF_REPORT]]]
  if {![dict exists $report checks power figures]} {
    give_up "[setting SIGNOFF_REPORT] has no power figures"
  }
  set power [dict get $report checks power]
  foreach name {power_mw pad_power_mw} {
    if {![dict exists $power figures $name value]} {
      give_up "[setting SIGNOFF_REPORT] has no $name"
    }
    set figure($name) [number [dict get $power figures $name value] $name]
  }
  set run ""
  foreach item [dict get $power items] {
    if {[dict get $item name] eq "total"} {
      set run [dict get $item text]
    }
  }
  set expected_run [setting POWER_RUN]
  set version [dict get $report version]
  set baseline_version [setting POWER_BASELINE_VERSION]
  if {[string first $expected_run $run] < 0} {
    fail "core power: sign-off's power run is \"$run\", not on \"$expected_run\""
  } elseif {$version ne $baseline_version} {
    fail "core power: sign-off version $version, not $baseline_version of the baseline"
  } else {
    set core [expr {$figure(power_mw) - $figure(pad_power_mw)}]
    set baseline [number [setting CORE_POWER_BASELINE_MW] CORE_POWER_BASELINE_MW]
    set cut [number [setting CORE_POWER_CUT_PCT] CORE_POWER_CUT_PCT]
    set ceiling [expr {$baseline * (1 - $cut / 100.0)}]
    set saved [expr {100.0 * (1 - $core / $baseline)}]
    judge_layout "core power on the workload" \
      [format "%.2f mW (%.1f%% below %.2f mW)" $core $saved $baseline] \
      [format "at most %.2f mW" $ceiling] [expr {$core <= $ceiling}]
  }

  # Hold cells of the final layout
  set def [setting CHECK_DEF]
  set hold_cells 0
  set delay_cells 0
  set in_components 0
  set in [open $def]
  while {[gets $in line] >= 0} {
    if {[regexp {^COMPONENTS\s} $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      if {[string match [setting HOLD_CELL_NAMES] $name]} {
        incr hold_cells
        if {[string match sg13g2_dlygate* $master]} {
          incr delay_cells
        }
      }
    }
  }
  close $in
  if {!$in_components} {
    give_up "$def has no COMPONENTS section"
  }
  set hold_baseline [number [setting HOLD_CELL_BASELINE] HOLD_CELL_BASELINE]
  set hold_ceiling [expr {int(floor($hold_baseline * 2 / 3.0))}]
  judge_layout "hold cells" "$hold_cells cells, $delay_cells of them delay cells" \
    "at most $hold_ceiling, a third fewer than $hold_baseline" [expr {$hold_cells <= $hold_ceiling}]

  # Worst hold of each clock group at the fast corner, against release 1.1's
  set timing [setting SIGNOFF_TIMING]
  foreach {mode group floor} [setting HOLD_FLOORS] {
    set slacks [group_slacks $timing/$mode/[setting FAST_CORNER]/hold.rpt]
    if {![dict exists $slacks $group]} {
      fail "hold of $group in $mode: no path in $timing/$mode/[setting FAST_CORNER]/hold.rpt"
      continue
    }
    set slack [dict get $slacks $group]
    judge_layout "hold of $group in $mode" [format "%+.3f ns" $slack] "at least +$floor ns, release 1.1's" \
      [expr {$slack >= $floor - 1e-6}]
  }

  # Core power with the display off and the link in ULPS, against the workload's
  set summary [setting IDLE_SUMMARY]
  set idle ""
  foreach line [split [read_text $summary] "\n"] {
    if {[lindex $line 0] eq "core"} {
      set idle [number [lindex $line 1] "core power in $summary"]
    }
  }
  if {$idle eq ""} {
    give_up "$summary gives no core power"
  }
  if {[info exists core]} {
    set share [expr {$idle / $core}]
    judge_layout "core power, display off in ULPS" [format "%.3f mW, %.1f%% of %.2f mW" $idle [expr {100 * $share}] $core] \
      "at most a quarter of the workload's" [expr {$share <= 0.25}]
  } else {
    fail "core power, display off in ULPS: no workload figure to compare"
  }

  # Spare cells of the final layout
  # A cluster is every instance named spare_cNN_*, and its centre is that of the cells' bounding
  # box. Logic cells are the CORE cells that are not spares, so fill, decap and antenna cells
  # (CORE SPACER and CORE ANTENNACELL) are left out.
  set sizes [lef_sizes [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]]]
  set placement [def_placement $def]
  set units [dict get $placement units]
  set clusters {}
  set logic {}
  set logic_names {}
  set fe {}
  set srams {}
  set spare_area 0.0
  foreach component [dict get $placement components] {
    lassign $component name master
    if {[regexp {^spare_c(\d+)_(.+)$} $name -> cluster member]} {
      set box [placed_box $component $sizes $units]
      dict lappend clusters $cluster [list $member $master $box]
      lassign [lef_size $sizes $master] width height
      set spare_area [expr {$spare_area + $width * $height}]
    } elseif {$master eq [setting FE_MASTER]} {
      lappend fe [placed_box $component $sizes $units]
    } elseif {$master eq [setting SRAM_MASTER]} {
      lappend srams [placed_box $component $sizes $units]
    } elseif {[dict exists $sizes $master] && [dict get $sizes $master class] eq "CORE"} {
      lassign [placed_box $component $sizes $units] x1 y1 x2 y2
      lappend logic [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
      lappend logic_names "$name ($master)"
    } elseif {![dict exists $sizes $master]} {
      give_up "no LEF file gives the class of $master"
    }
  }
  set spare_count 0
  dict for {cluster members} $clusters {
    incr spare_count [llength $members]
  }
  note "$def: [llength $logic] logic cells, $spare_count spare cells in [dict size $clusters] clusters"

  # Count the clusters that hold the planned mix and both ties
  set planned {}
  foreach {kind spare_master copies} [setting SPARE_CELLS] {
    for {set index 0} {$index < $copies} {incr index} {
      lappend planned ${kind}_$index $spare_master
    }
  }
  set tie_low [setting SPARE_TIE_LOW]
  set tie_high [setting SPARE_TIE_HIGH]
  set spares_used [def_spares_used $def]
  report_layout "spare cells used" "[llength $spares_used][expr {[llength $spares_used] ? " ([join [lsort $spares_used] {, }])" : ""}]"
  set full 0
  set lacking {}
  set centres {}
  foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set members {}
    set boxes {}
    foreach entry [dict get $clusters $cluster] {
      lassign $entry member master box
      dict set members $member $master
      lappend boxes $box
    }
    set missing {}
    foreach {member cell} $planned {
      if {![dict exists $members $member] || [dict get $members $member] ne $cell} {
        lappend missing "$member ($cell)"
      }
    }
    foreach {prefix cell} [list tielo $tie_low tiehi $tie_high] {
      set found 0
      dict for {member master} $members {
        if {[regexp "^${prefix}_\\d+\$" $member] && $master eq $cell} {
          set found 1
        }
      }
      if {!$found} {
        lappend missing "a $prefix tie ($cell)"
      }
    }
    set taken [lsearch -all -inline -glob $spares_used spare_c${cluster}_*]
    if {[llength $taken] > 0} {
      lappend lacking "spare_c$cluster has used spares: [join [lsort $taken] {, }]"
    } elseif {[llength $missing] == 0} {
      incr full
    } else {
      lappend lacking "spare_c$cluster lacks [join $missing {, }]"
    }
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    lappend centres [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
  }
  foreach line [lrange $lacking 0 4] {
    note $line
  }
  if {[llength $lacking] > 5} {
    note "and [expr {[llength $lacking] - 5}] more clusters without the full mix"
  }
  set least [number [setting SPARE_MIN_CLUSTERS] SPARE_MIN_CLUSTERS]
  judge_layout "full spare clusters" "$full of [dict size $clusters] clusters, none of their spares used" \
    "at least $least with the planned mix" [expr {$full >= $least}]

  # Find the logic cell farthest from its nearest cluster
  set reach [number [setting SPARE_REACH] SPARE_REACH]
  if {[llength $logic] == 0} {
    give_up "$def has no logic cell"
  }
  set farthest [farthest_point $logic $centres [expr {$reach * $units + 1e-3}]]
  if {[llength $farthest] == 0} {
    judge_layout "spare reach" "no cluster" "every logic cell within $reach um" 0
  } else {
    lassign $farthest distance index outside
    set distance [expr {$distance / $units}]
    note "[llength $outside] logic cells lie farther than $reach um from every cluster"
    foreach far [lrange [lsort -real -decreasing -index 0 $outside] 0 4] {
      note [format "%.1f um from the nearest cluster: %s" [expr {[lindex $far 0] / $units}] [lindex $logic_names [lindex $far 1]]]
    }
    judge_layout "spare reach" [format "%.1f um, %s" $distance [lindex $logic_names $index]] \
      "every logic cell within $reach um" [expr {[llength $outside] == 0}]
  }

  # Trace every flip-flop's clock to its domain
  # A flip-flop is a cell with a CLK input and a Q output. Each domain's root is that of its
  # reset synchronizer's second stage, as the spare stage finds it.
  set ::cell_sizes $sizes
  set ::pin_directions [lef_pin_directions [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]]]
  set ::component_masters {}
  foreach component [dict get $placement components] {
    dict set ::component_masters [lindex $component 0] [lindex $component 1]
  }
  set ::net_drivers {}
  set ::component_inputs {}
  set ::clock_roots {}
  dict for {net pins} [def_net_pins $def] {
    foreach entry $pins {
      lassign $entry component pin
      if {$component eq "PIN" || ![dict exists $::component_masters $component]} {
        continue
      }
      set master [dict get $::component_masters $component]
      if {![dict exists $::pin_directions $master $pin]} {
        continue
      }
      switch [dict get $::pin_directions $master $pin] {
        OUTPUT {
          dict set ::net_drivers $net [list $component $pin]
        }
        INPUT {
          dict set ::component_inputs $component $pin $net
        }
      }
    }
  }
  set domain_of_root {}
  foreach {domain synchronizer} [setting SPARE_DOMAINS] {
    set reference "$synchronizer.stage2_reg\$_DFF_PN0_"
    if {![dict exists $::component_inputs $reference CLK]} {
      give_up "$def has no clocked reset synchronizer $reference for the $domain domain"
    }
    dict set domain_of_root [clock_root_of [dict get $::component_inputs $reference CLK]] $domain
  }
  set flops {}
  set spare_flops {}
  set flops_alone {}
  foreach component [dict get $placement components] {
    lassign $component name master
    if {![dict exists $::pin_directions $master CLK] || ![dict exists $::pin_directions $master Q]
        || ![dict exists $::component_inputs $name CLK]} {
      continue
    }
    set root [clock_root_of [dict get $::component_inputs $name CLK]]
    lassign [placed_box $component $sizes $units] x1 y1 x2 y2
    set entry [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $name]
    if {![dict exists $domain_of_root $root]} {
      lappend flops_alone "$name (clock $root)"
    } elseif {[string match spare_c* $name]} {
      dict lappend spare_flops [dict get $domain_of_root $root] $entry
    } else {
      dict lappend flops [dict get $domain_of_root $root] $entry
    }
  }

  # Find the flip-flop farthest from a spare flip-flop of its own domain
  set worst {-1 ""}
  set beyond 0
  dict for {domain entries} $flops {
    set centres [expr {[dict exists $spare_flops $domain] ? [dict get $spare_flops $domain] : {}}]
    set farthest [farthest_point $entries $centres [expr {$reach * $units + 1e-3}]]
    if {[llength $farthest] == 0} {
      note "$domain domain: [llength $entries] flip-flops and no spare flip-flop"
      incr beyond [llength $entries]
      set worst [list Inf "[lindex $entries 0 2] ($domain)"]
      continue
    }
    lassign $farthest distance index outside
    note [format "%s domain: %d flip-flops, %d spare flip-flops, %d beyond %s um, the farthest %.1f um" $domain \
      [llength $entries] [llength $centres] [llength $outside] $reach [expr {$distance / $units}]]
    foreach far [lrange [lsort -real -decreasing -index 0 $outside] 0 4] {
      note [format "%.1f um from a %s spare flip-flop: %s" [expr {[lindex $far 0] / $units}] $domain [lindex $entries [lindex $far 1] 2]]
    }
    incr beyond [llength $outside]
    if {$distance / $units > [lindex $worst 0]} {
      set worst [list [expr {$distance / $units}] "[lindex $entries $index 2] ($domain)"]
    }
  }
  foreach flop [lrange $flops_alone 0 4] {
    note "flip-flop in no spare domain: $flop"
  }
  if {[dict size $flops] == 0} {
    give_up "$def has no flip-flop in the domains of SPARE_DOMAINS"
  }
  set flop_figure [format "%.1f um, %s; %d beyond" {*}$worst $beyond]
  if {[llength $flops_alone] > 0} {
    append flop_figure ", [llength $flops_alone] in no domain"
  }
  judge_layout "spare flip-flop reach" $flop_figure "every flip-flop within $reach um of a spare flip-flop of its domain" \
    [expr {$beyond == 0 && [llength $flops_alone] == 0}]

  # Check that every full cluster holds a delay cell for hold fixes
  # A full cluster is one that holds spare flip-flops.
  set delay_masters [setting HOLD_DELAY_CELLS]
  set full_clusters 0
  set without_delay {}
  foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set has_flop 0
    set has_delay 0
    foreach entry [dict get $clusters $cluster] {
      lassign $entry member master
      if {[dict exists $::pin_directions $master CLK] && [dict exists $::pin_directions $master Q]} {
        set has_flop 1
      }
      if {$master in $delay_masters} {
        set has_delay 1
      }
    }
    if {$has_flop} {
      incr full_clusters
      if {!$has_delay} {
        lappend without_delay spare_c$cluster
      }
    }
  }
  set delay_figure "[expr {$full_clusters - [llength $without_delay]}] of $full_clusters full clusters"
  if {[llength $without_delay] > 0} {
    append delay_figure ", none in [join [lrange $without_delay 0 2] {, }][expr {[llength $without_delay] > 3 ? " and [expr {[llength $without_delay] - 3}] more" : ""}]"
  }
  judge_layout "spare delay cells" $delay_figure "a delay cell of the hold repair in every full cluster" \
    [expr {$full_clusters > 0 && [llength $without_delay] == 0}]

  # Measure the spares' share of the core left by SRAMs, halos and the keep-out
  # The rows' bounding box is the core, as the layout database takes it.
  set core_box {}
  foreach row [dict get $placement rows] {
    lassign $row site x y columns lines step_x step_y
    lassign [lef_size $sizes $site] width height
    set box [list $x $y [expr {$x + ($columns - 1) * $step_x + round($width * $units)}] \
      [expr {$y + ($lines - 1) * $step_y + round($height * $units)}]]
    if {$core_box eq ""} {
      set core_box $box
    } else {
      set core_box [list [expr {min([lindex $core_box 0], [lindex $box 0])}] [expr {min([lindex $core_box 1], [lindex $box 1])}] \
        [expr {max([lindex $core_box 2], [lindex $box 2])}] [expr {max([lindex $core_box 3], [lindex $box 3])}]]
    }
  }
  if {$core_box eq ""} {
    give_up "$def has no rows"
  }
  if {[llength $fe] != 1} {
    give_up "$def has [llength $fe] instances of [setting FE_MASTER], not one"
  }
  set guard [expr {round([number [setting FE_GUARD_BAND] FE_GUARD_BAND] * $units)}]
  lassign [lindex $fe 0] x1 y1 x2 y2
  set taken [list [list [expr {$x1 - $guard}] [expr {$y1 - $guard}] [expr {$x2 + $guard}] [expr {$y2 + $guard}]]]
  lassign [setting MACRO_PLACE_HALO] halo_x halo_y
  set halo_x [expr {round([number $halo_x MACRO_PLACE_HALO] * $units)}]
  set halo_y [expr {round([number $halo_y MACRO_PLACE_HALO] * $units)}]
  foreach box $srams {
    lassign $box x1 y1 x2 y2
    lappend taken [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]
  }
  lassign $core_box x1 y1 x2 y2
  set free [expr {(double($x2 - $x1) * ($y2 - $y1) - [union_area $taken $core_box]) / $units / $units}]
  if {$free <= 0} {
    give_up "SRAMs, halos and keep-out leave no core area in $def"
  }
  set area_limit [number [setting SPARE_AREA_MAX_PCT] SPARE_AREA_MAX_PCT]
  set area_share [expr {100.0 * $spare_area / $free}]
  judge_layout "spare cell area" [format "%.0f um2, %.2f%% of %.3f mm2" $spare_area $area_share [expr {$free / 1e6}]] \
    "at most $area_limit% of the free core" [expr {$area_share <= $area_limit}]

  # Count the logic cells apart from the spares
  report_layout "cells of the final layout" "[llength $logic] logic cells and $spare_count spare cells"

  # Sum the spares' rows of sign-off's power table
  # A table with another number of spares is of another layout, so it fails and cannot be listed
  # as a miss.
  set table [setting SIGNOFF_INSTANCES]
  set lines [split [string trimright [read_text $table] \n] \n]
  if {[lrange [split [lindex $lines 0] \t] 0 5] ne {instance cell internal_w switching_w leakage_w total_w}} {
    give_up "$table does not begin with the header of an instance table"
  }
  set total_power 0.0
  set spare_power 0.0
  set spare_rows 0
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      give_up "$table has a line that cannot be read: $line"
    }
    set watts [number [lindex $fields 5] "the power of [lindex $fields 0] in $table"]
    set total_power [expr {$total_power + $watts}]
    if {[string match spare_c* [lindex $fields 0]]} {
      set spare_power [expr {$spare_power + $watts}]
      incr spare_rows
    }
  }
  if {$total_power <= 0} {
    give_up "$table gives no power"
  }
  set power_figure [format "%.3f mW, %.2f%% of %.3f mW in %d rows" [expr {$spare_power * 1e3}] \
    [expr {100.0 * $spare_power / $total_power}] [expr {$total_power * 1e3}] $spare_rows]
  if {$spare_rows == $spare_count} {
    report_layout "spare cells' power" $power_figure
  } else {
    judge "spare cells' power" $power_figure "a table with the $spare_count spares" 0
  }
}

# Write the table of targets
set out [open $folder/targets.txt w]
puts $out [format "%-46s %-46s %-42s %s" target figure rule result]
foreach row $results {
  puts $out [format "%-46s %-46s %-42s %s" {*}$row]
}
close $out
note "table of targets in $folder/targets.txt"

# Give the verdict
if {[llength $faults] > 0} {
  puts "check_targets: FAIL [join $faults {; }]"
  exit 1
}
set misses [llength [lsearch -all -index 3 $results miss]]
set met [llength [lsearch -all -index 3 $results pass]]
set reported [llength [lsearch -all -index 3 $results reported]]
set verdict "check_targets: PASS $met targets met"
if {$misses > 0} {
  append verdict ", $misses listed as misses"
}
if {$reported > 0} {
  append verdict ", $reported [expr {$reported == 1 ? "figure" : "figures"}] reported"
}
puts $verdict
exit 0
