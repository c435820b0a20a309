#!/usr/bin/env tclsh
# Front-end view generator

set root [file dirname [file dirname [file normalize [info script]]]]
set generator scripts/gen_dphy_fe_views.tcl

# Choose the output folder
# The views go to views/ unless a folder is given, which make uses to rebuild them beside
# the committed ones.
set views [file join $root views]
if {$argc > 0} { set views [lindex $argv 0] }
file mkdir $views

# Outline and pin shapes, in um
set size 300.0
set digital_width 0.24
set digital_depth 1.0
set analog_width 1.0
set analog_depth 2.0
set obs_clearance 0.3
set pitch {west 0.42 east 0.42 south 0.48 north 0.48}
set layer {west Metal3 east Metal3 south Metal4 north Metal4}

# Corners
# The front end's delays are assumed to scale as the kit's cells do:
# sg13g2_buf_4, sg13g2_mux2_2 and sg13g2_dfrbpq_1 take 0.67 of their slow
# delay at typical and 0.46 at fast. Hold stays at its slow value.
set corners {
    slow {name slow_1p08V_125C process 1 temperature 125 voltage 1.08 scale 1.00}
    typ  {name typ_1p20V_25C   process 1 temperature 25  voltage 1.20 scale 0.67}
    fast {name fast_1p32V_m40C process 1 temperature -40 voltage 1.32 scale 0.46}
}

# Interface timing at the slow corner, in ns and pF
# Lane bytes are valid 4.3 ns after BYTE_CLK at the lightest load, later under more.
set loads {0.001 0.01 0.02 0.05 0.1}
set output_max_load 0.1
set byte_clock_max_load 0.2
set lane_data_unloaded 4.3
set lane_data_per_pf 2.0
set slew_unloaded 0.05
set slew_per_pf 2.5
set setup_time 4.8
set hold_time 0.1
set input_capacitance 0.005
set clock_capacitance 0.006
set analog_capacitance 0.3
set input_max_slew 1.0
set clock_max_slew 0.5

# Supply stripes
# VDD and VSS run east to west on Metal5 across the inside of the block, so that the core's
# TopMetal1 straps cross them; no signal pin uses Metal5.
set supply_layer Metal5
set supply_width 5.0
set supply_margin 20.0
set supply_stripes {
    VDD 40.0
    VSS 80.0
    VDD 120.0
    VSS 160.0
    VDD 200.0
    VSS 240.0
}

# Pins
# Each row is name, direction, edge, bus width (0 for one bit) and extra
# tracks ahead of the row. Rows run west to east on the north and south
# edges and north to south on the west and east edges. Buses are laid out
# from their top bit.
set pins {
    DSI_D0_P   inout  west  0 0
    DSI_D0_N   inout  west  0 0
    DSI_CLK_P  inout  west  0 0
    DSI_CLK_N  inout  west  0 0
    DSI_D1_P   inout  west  0 0
    DSI_D1_N   inout  west  0 0
    AVDD       inout  west  0 0

    DSI_D2_P   inout  north 0 0
    DSI_D2_N   inout  north 0 0
    DSI_D3_P   inout  north 0 0
    DSI_D3_N   inout  north 0 0
    AVSS       inout  north 0 0

    LANE1_DLY  input  south 5 0
    LANE1_DATA output south 8 0
    LANE0_DLY  input  south 5 20
    LANE0_DATA output south 8 0
    BYTE_CLK   output south 0 20

    ESC_CLK    input  east  0 0
    LP_TX_DN   input  east  0 24
    LP_TX_DP   input  east  0 0
    LP_TX_EN   input  east  0 0
    LP3_DN     output east  0 24
    LP3_DP     output east  0 0
    LP2_DN     output east  0 0
    LP2_DP     output east  0 0
    LP1_DN     output east  0 0
    LP1_DP     output east  0 0
    LP0_DN     output east  0 0
    LP0_DP     output east  0 0
    LPCLK_DN   output east  0 0
    LPCLK_DP   output east  0 0
    LANE3_DLY  input  east  5 24
    LANE3_DATA output east  8 0
    LANE2_DLY  input  east  5 24
    LANE2_DATA output east  8 0
}

# Port order of the model, as the design contract lists them
set port_order {
    DSI_CLK_P DSI_CLK_N DSI_D0_P DSI_D0_N DSI_D1_P DSI_D1_N
    DSI_D2_P DSI_D2_N DSI_D3_P DSI_D3_N AVDD AVSS
    BYTE_CLK LANE0_DATA LANE1_DATA LANE2_DATA LANE3_DATA
    LPCLK_DP LPCLK_DN LP0_DP LP0_DN LP1_DP LP1_DN LP2_DP LP2_DN LP3_DP LP3_DN
    LANE0_DLY LANE1_DLY LANE2_DLY LANE3_DLY
    LP_TX_EN LP_TX_DP LP_TX_DN ESC_CLK
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc fmt {values} {
    return [join [lmap v $values { format %.3f $v }] " "]
}

# Expand the rows of one edge into bits
proc edge_bits {edge} {
    set bits {}
    foreach {name direction side width gap} $::pins {
        if {$side ne $edge} continue
        if {$width == 0} {
            lappend bits [list $name $direction $gap]
            continue
        }
        for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
            lappend bits [list "$name\[$i\]" $direction [expr {$i == $width - 1 ? $gap : 0}]]
        }
    }
    return $bits
}

# Place pins
# Analog pins are spread evenly along their edge. Digital pins stand 12 tracks
# apart and end 24 tracks from the south-east corner, which faces the lane
# receivers.
set placed {}
foreach edge {west north} {
    set bits [edge_bits $edge]
    set step [expr {$size / [llength $bits]}]
    set i 0
    foreach bit $bits {
        set along [expr {($i + 0.5) * $step}]
        if {$edge eq "west"} { set along [expr {$size - $along}] }
        lappend placed [list [lindex $bit 0] [lindex $bit 1] $edge [snap $along [dict get $pitch $edge]] analog]
        incr i
    }
}
foreach edge {south east} {
    set track [dict get $pitch $edge]
    set bits [edge_bits $edge]
    set span 0
    foreach bit [lrange $bits 1 end] { incr span [expr {12 + [lindex $bit 2]}] }
    if {$edge eq "south"} {
        set step $track
        set along [snap [expr {$size - (24 + $span) * $track}] $track]
    } else {
        set step [expr {-$track}]
        set along [snap [expr {(24 + $span) * $track}] $track]
    }
    foreach bit $bits {
        if {$bit ne [lindex $bits 0]} { set along [expr {$along + (12 + [lindex $bit 2]) * $step}] }
        lappend placed [list [lindex $bit 0] [lindex $bit 1] $edge [snap $along $track] digital]
    }
}

proc pin_rect {edge along kind} {
    global size digital_width digital_depth analog_width analog_depth
    set half [expr {($kind eq "analog" ? $analog_width : $digital_width) / 2.0}]
    set depth [expr {$kind eq "analog" ? $analog_depth : $digital_depth}]
    switch $edge {
        west  { return [list 0.0 [expr {$along - $half}] $depth [expr {$along + $half}]] }
        east  { return [list [expr {$size - $depth}] [expr {$along - $half}] $size [expr {$along + $half}]] }
        south { return [list [expr {$along - $half}] 0.0 [expr {$along + $half}] $depth] }
        north { return [list [expr {$along - $half}] [expr {$size - $depth}] [expr {$along + $half}] $size] }
    }
}

# Obstruction of one layer
# The outline is covered but for a band along each edge that has pins on
# this layer. Each band is then filled between its pins, leaving a clearance
# around each pin, so that the only way in is along the pin from outside.
# Pins of one layer lie on opposite edges only, so bands never meet.
proc obstruction {metal} {
    global size placed obs_clearance digital_depth analog_depth digital_width analog_width layer
    set band {west 0.0 east 0.0 south 0.0 north 0.0}
    set cuts {west {} east {} south {} north {}}
    foreach p $placed {
        lassign $p name direction edge along kind
        if {[dict get $layer $edge] ne $metal} continue
        set depth [expr {($kind eq "analog" ? $analog_depth : $digital_depth) + $obs_clearance}]
        set half [expr {($kind eq "analog" ? $analog_width : $digital_width) / 2.0 + $obs_clearance}]
        dict set band $edge [expr {max([dict get $band $edge], $depth)}]
        dict lappend cuts $edge [list [expr {$along - $half}] [expr {$along + $half}]]
    }
    set rects [list [list [dict get $band west] [dict get $band south] \
        [expr {$size - [dict get $band east]}] [expr {$size - [dict get $band north]}]]]

    # Leave the supply stripes and their clearance open on their layer
    global supply_layer supply_stripes supply_width supply_margin
    if {$metal eq $supply_layer} {
        lassign [lindex $rects 0] x1 y1 x2 y2
        set rects {}
        set bottom $y1
        foreach {net y} $supply_stripes {
            set low [expr {$y - $supply_width / 2.0 - $obs_clearance}]
            set high [expr {$y + $supply_width / 2.0 + $obs_clearance}]
            lappend rects [list $x1 $bottom $x2 $low]
            lappend rects [list $x1 $low [expr {$supply_margin - $obs_clearance}] $high]
            lappend rects [list [expr {$size - $supply_margin + $obs_clearance}] $low $x2 $high]
            set bottom $high
        }
        lappend rects [list $x1 $bottom $x2 $y2]
    }

    foreach edge {west east south north} {
        set depth [dict get $band $edge]
        if {$depth == 0.0} continue
        set start 0.0
        set spans {}
        foreach cut [lsort -real -index 0 [dict get $cuts $edge]] {
            lassign $cut low high
            if {$low > $start} { lappend spans [list $start $low] }
            set start $high
        }
        if {$size > $start} { lappend spans [list $start $size] }
        foreach span $spans {
            lassign $span low high
            switch $edge {
                west  { lappend rects [list 0.0 $low $depth $high] }
                east  { lappend rects [list [expr {$size - $depth}] $low $size $high] }
                south { lappend rects [list $low 0.0 $high $depth] }
                north { lappend rects [list $low [expr {$size - $depth}] $high $size] }
            }
        }
    }
    return $rects
}

# Write the LEF
set out [open [file join $views dphy_fe.lef] w]
puts $out "# D-PHY front end abstract"
puts $out "# Generated by $generator, which is the file to edit."
puts $out ""
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO dphy_fe"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN dphy_fe 0 0 ;"
puts $out "  SIZE [fmt $size] BY [fmt $size] ;"
puts $out "  SYMMETRY X Y ;"
foreach p $placed {
    lassign $p name direction edge along kind
    set metal [dict get $layer $edge]
    puts $out "  PIN $name"
    puts $out "    DIRECTION [string toupper $direction] ;"
    puts $out "    USE [expr {$name in {BYTE_CLK ESC_CLK} ? "CLOCK" : "SIGNAL"}] ;"
    if {$direction in {input inout}} { puts $out "    ANTENNAGATEAREA [expr {$kind eq "analog" ? "1.0" : "0.2"}] LAYER $metal ;" }
    if {$direction in {output inout}} { puts $out "    ANTENNADIFFAREA [expr {$kind eq "analog" ? "1.0" : "0.5"}] LAYER $metal ;" }
    puts $out "    PORT"
    puts $out "      LAYER $metal ;"
    puts $out "        RECT [fmt [pin_rect $edge $along $kind]] ;"
    puts $out "    END"
    puts $out "  END $name"
}
foreach net {VDD VSS} {
    puts $out "  PIN $net"
    puts $out "    DIRECTION INOUT ;"
    puts $out "    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $out "    PORT"
    puts $out "      LAYER $supply_layer ;"
    foreach {stripe y} $supply_stripes {
        if {$stripe ne $net} continue
        puts $out "        RECT [fmt [list $supply_margin [expr {$y - $supply_width / 2.0}] [expr {$size - $supply_margin}] [expr {$y + $supply_width / 2.0}]]] ;"
    }
    puts $out "    END"
    puts $out "  END $net"
}
puts $out "  OBS"
foreach metal {Metal1 Metal2 Metal3 Metal4 Metal5} {
    puts $out "    LAYER $metal ;"
    foreach rect [obstruction $metal] { puts $out "      RECT [fmt $rect] ;" }
}
puts $out "  END"
puts $out "END dphy_fe"
puts $out ""
puts $out "END LIBRARY"
close $out
puts "gen_dphy_fe_views: wrote [file join $views dphy_fe.lef] with [llength $placed] pins"

# Liberty tables
proc load_table {indent template unloaded per_pf scale} {
    set values [lmap load $::loads { format %.4f [expr {$scale * ($unloaded + $per_pf * $load)}] }]
    return "$indent$template (load_table) {\n$indent  values (\"[join $values {, }]\");\n$indent}"
}

proc check_table {indent template value} {
    return "$indent$template (scalar) {\n$indent  values (\"[format %.4f $value]\");\n$indent}"
}

proc delay_arc {indent related scale} {
    global lane_data_unloaded lane_data_per_pf slew_unloaded slew_per_pf
    set lines [list "${indent}timing () {" "$indent  related_pin : \"$related\";" "$indent  timing_type : rising_edge;"]
    foreach template {cell_rise cell_fall} {
        lappend lines [load_table "$indent  " $template $lane_data_unloaded $lane_data_per_pf $scale]
    }
    foreach template {rise_transition fall_transition} {
        lappend lines [load_table "$indent  " $template $slew_unloaded $slew_per_pf $scale]
    }
    lappend lines "$indent}"
    return [join $lines \n]
}

proc check_arcs {indent related setup hold} {
    set lines {}
    foreach {kind value} [list setup_rising $setup hold_rising $hold] {
        lappend lines "${indent}timing () {" "$indent  related_pin : \"$related\";" "$indent  timing_type : $kind;"
        lappend lines [check_table "$indent  " rise_constraint $value] [check_table "$indent  " fall_constraint $value]
        lappend lines "$indent}"
    }
    return [join $lines \n]
}

proc bus_width {name} {
    foreach {pin direction side width gap} $::pins {
        if {$pin eq $name} { return $width }
    }
    error "no pin $name"
}

proc pin_direction {name} {
    foreach {pin direction side width gap} $::pins {
        if {$pin eq $name} { return $direction }
    }
    error "no pin $name"
}

# Write the Liberty views
dict for {short corner} $corners {
    set scale [dict get $corner scale]
    set library "dphy_fe_[dict get $corner name]"
    set out [open [file join $views dphy_fe_$short.lib] w]
    puts $out "/* D-PHY front end timing, [dict get $corner name] */"
    puts $out "/* Generated by $generator, which is the file to edit. */"
    puts $out ""
    puts $out "library ($library) {"
    puts $out "  delay_model : table_lookup;"
    puts $out "  time_unit : \"1ns\";"
    puts $out "  voltage_unit : \"1V\";"
    puts $out "  current_unit : \"1uA\";"
    puts $out "  pulling_resistance_unit : \"1kohm\";"
    puts $out "  leakage_power_unit : \"1pW\";"
    puts $out "  capacitive_load_unit (1, pf);"
    puts $out "  nom_process : [dict get $corner process];"
    puts $out "  nom_temperature : [dict get $corner temperature];"
    puts $out "  nom_voltage : [dict get $corner voltage];"
    puts $out "  operating_conditions ([dict get $corner name]) {"
    puts $out "    process : [dict get $corner process];"
    puts $out "    temperature : [dict get $corner temperature];"
    puts $out "    voltage : [dict get $corner voltage];"
    puts $out "  }"
    puts $out "  default_operating_conditions : [dict get $corner name];"
    puts $out "  voltage_map (VDD, [dict get $corner voltage]);"
    puts $out "  voltage_map (VSS, 0);"
    foreach key {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
        puts $out "  $key : 50;"
    }
    foreach key {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} { puts $out "  $key : 20;" }
    foreach key {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} { puts $out "  $key : 80;" }
    puts $out "  slew_derate_from_library : 1;"
    puts $out "  default_max_transition : $input_max_slew;"
    puts $out "  default_fanout_load : 1;"
    puts $out "  default_input_pin_cap : $input_capacitance;"
    puts $out "  default_output_pin_cap : 0;"
    puts $out "  default_inout_pin_cap : $analog_capacitance;"
    puts $out "  default_cell_leakage_power : 0;"
    puts $out "  default_leakage_power_density : 0;"
    puts $out ""
    puts $out "  lu_table_template (load_table) {"
    puts $out "    variable_1 : total_output_net_capacitance;"
    puts $out "    index_1 (\"[join $loads {, }]\");"
    puts $out "  }"
    foreach width {8 5} {
        puts $out "  type (bus$width) {"
        puts $out "    base_type : array;"
        puts $out "    data_type : bit;"
        puts $out "    bit_width : $width;"
        puts $out "    bit_from : [expr {$width - 1}];"
        puts $out "    bit_to : 0;"
        puts $out "    downto : true;"
        puts $out "  }"
    }
    puts $out ""
    puts $out "  cell (dphy_fe) {"
    puts $out "    area : [format %.1f [expr {$size * $size}]];"
    puts $out "    is_macro_cell : true;"
    puts $out "    pg_pin (VDD) {"
    puts $out "      voltage_name : VDD;"
    puts $out "      pg_type : primary_power;"
    puts $out "    }"
    puts $out "    pg_pin (VSS) {"
    puts $out "      voltage_name : VSS;"
    puts $out "      pg_type : primary_ground;"
    puts $out "    }"
    puts $out "    dont_touch : true;"
    puts $out "    dont_use : true;"
    foreach name $port_order {
        set direction [pin_direction $name]
        set width [bus_width $name]
        set group [expr {$width == 0 ? "pin ($name)" : "bus ($name)"}]
        puts $out "    $group {"
        if {$width != 0} { puts $out "      bus_type : bus$width;" }
        puts $out "      direction : $direction;"
        switch -glob $name {
            DSI_* - AVDD - AVSS {
                puts $out "      capacitance : $analog_capacitance;"
            }
            BYTE_CLK {
                puts $out "      max_capacitance : $byte_clock_max_load;"
            }
            ESC_CLK {
                puts $out "      clock : true;"
                puts $out "      capacitance : $clock_capacitance;"
                puts $out "      max_transition : $clock_max_slew;"
            }
            LANE*_DATA {
                puts $out "      max_capacitance : $output_max_load;"
                puts $out [delay_arc "      " BYTE_CLK $scale]
            }
            LANE*_DLY {
                puts $out "      capacitance : $input_capacitance;"
                puts $out "      max_transition : $input_max_slew;"
                puts $out [check_arcs "      " BYTE_CLK [expr {$scale * $setup_time}] $hold_time]
            }
            LP_TX_* {
                puts $out "      capacitance : $input_capacitance;"
                puts $out "      max_transition : $input_max_slew;"
                puts $out [check_arcs "      " ESC_CLK [expr {$scale * $setup_time}] $hold_time]
            }
            LP* {
                puts $out "      max_capacitance : $output_max_load;"
            }
        }
        puts $out "    }"
    }
    puts $out "  }"
    puts $out "}"
    close $out
    puts "gen_dphy_fe_views: wrote [file join $views dphy_fe_$short.lib] for [dict get $corner name]"
}

# Write the port model for synthesis
set out [open [file join $views dphy_fe_stub.sv] w]
puts $out "// D-PHY front end ports"
puts $out "// Generated by $generator, which is the file to edit."
puts $out ""
puts $out "(* blackbox *)"
puts $out "module dphy_fe ("
set lines {}
foreach name $port_order {
    set width [bus_width $name]
    set range [expr {$width == 0 ? "     " : [format "\[%d:0\]" [expr {$width - 1}]]}]
    lappend lines [format "    %-6s wire %s %s" [pin_direction $name] $range $name]
}
puts $out [join $lines ",\n"]
puts $out ");"
puts $out "endmodule"
close $out

puts "gen_dphy_fe_views: wrote [file join $views dphy_fe_stub.sv]"
