# Kathmandu-DSIRX scan shift constraints

# Scan clock from the escape-clock pad
create_clock -name scan_clk -period 40.0 [get_ports esc_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Panel clock
# Declare the scan clock that the panel-clock pad forwards in this mode, so
# that it is not timed as data against a tester strobe.
create_generated_clock -name lcd_clk -source [get_ports esc_clk] -divide_by 1 [get_ports lcd_clk]
set_clock_uncertainty -setup 1.2 [get_clocks lcd_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lcd_clk]

# Shift mode
# Hold the test inputs high, so that the clock muxes select the escape-clock
# pad, the reset synchronizers pass rst_n through, and the flops shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# Hold the idle pixel-clock pad low, since its clock mux is switched away
set_case_analysis 0 [get_ports pix_clk]
# Hold the front end's byte clock low, where it stops while the lanes are in
# LP, as they are throughout scan shift.
set_case_analysis 0 [get_pins u_dphy/BYTE_CLK]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Derate the kit's analog pad by 10%, because its tables are the same at
# every corner and so count as a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {esc_clk pix_clk rst_n test_mode scan_en scan_in*}]
# Board loads of 10 pF, in the libraries' pF
set_load 10.0 [get_ports {te lcd_clk lcd_de lcd_hsync lcd_vsync lcd_rgb*}]
set_max_fanout 8 [current_design]

# Chain inputs and reset
# The reset synchronizers are bypassed in test mode, so the tester drives
# rst_n against the scan clock like a chain input.
set_input_delay -clock scan_clk -max 10.0 [get_ports {scan_in* rst_n}]
set_input_delay -clock scan_clk -min 0.0 [get_ports {scan_in* rst_n}]
# Leave out the hold of rst_n at the clock gates' enables, which it reaches through the
# bypassed synchronizers and the gates' reset terms. scan_en holds every gate open through
# its test enable in this mode, so the enable cannot change a gated clock, and padding rst_n
# for these pins would push its functional 8.0 ns bound past the byte reset synchronizer.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {*u_icg/GATE}]

# Chain and panel outputs
set_output_delay -clock scan_clk -max 10.0 [get_ports {te lcd_de lcd_hsync lcd_vsync lcd_rgb*}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {te lcd_de lcd_hsync lcd_vsync lcd_rgb*}]

# Analog pads
# Disable the kit's 1000 ns arc from the analog pad's pin to itself, which no
# signal takes, so that the lanes and the front end's supply carry no timing.
set_disable_timing -from pad -to pad [get_lib_cells */sg13g2_IOPadAnalog]
