# Liberty with inout pins as inputs

# Copy a Liberty file with every inout pin of one cell made a plain input, without function
# or timing, or one of them an output that follows another pin. Synthesis cannot map
# sg13g2_IOPadAnalog's arc from its pad pin to itself (MAP-001), and inout pins between the
# analog pads and the front end make the lane nets look driven from both ends, or by nothing,
# which the equivalence reference and check refuse (UTIL-011, candidate-undriven-net).
lassign $argv source target cell output follows
set in [open $source]
set text [read $in]
close $in

# Index of the brace that closes the group opened at or after a place
proc group_end {text from} {
  set depth 0
  for {set i [string first "\{" $text $from]} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $i
        }
      }
    }
  }
  error "unbalanced group"
}

set start [string first "cell ($cell)" $text]
if {$start < 0} {
  error "$source has no cell $cell"
}
set end [group_end $text $start]
set body [string range $text $start $end]

# Rewrite each inout pin of the cell
set done 0
set from 0
while {[regexp -start $from -indices {pin \([^)]+\) \{} $body where]} {
  set open [lindex $where 0]
  set close [group_end $body $open]
  set pin [string range $body $open $close]
  if {[regexp {direction : "?inout"?;} $pin]} {
    regsub {\n\s*function : "[^"]*";} $pin {} pin
    if {[regexp "^pin \\($output\\)" $pin]} {
      regsub {direction : "?inout"?;} $pin "direction : output;\n            function : \"$follows\";" pin
    } else {
      regsub {direction : "?inout"?;} $pin {direction : input;} pin
    }
    while {[set timing [string first "timing () \{" $pin]] >= 0} {
      set pin [string replace $pin $timing [group_end $pin $timing]]
    }
    set body [string replace $body $open $close $pin]
    set close [expr {$open + [string length $pin] - 1}]
    incr done
  }
  set from [expr {$close + 1}]
}

set out [open $target w]
puts -nonewline $out [string replace $text $start $end $body]
close $out
puts "inout liberty: $target with $done inout pins of $cell rewritten"
