# Kathmandu-DSIRX functional constraints

# Byte clock
# Start the byte clock at the front end's output pin, which the lane-byte and
# delay-code arcs of the front end's Liberty view count from.
create_clock -name byte_clk -period 8.000 [get_pins u_dphy/BYTE_CLK]
set_clock_uncertainty -setup 0.24 [get_clocks byte_clk]
set_clock_uncertainty -hold 0.05 [get_clocks byte_clk]

# Pixel clock
create_clock -name pix_clk -period 12.987 [get_ports pix_clk]
set_clock_uncertainty -setup 0.3896 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# Panel clock
# Declare the forwarded pixel clock on its output port, so that the panel
# outputs are timed against the clock that the panel sees, pads included.
create_generated_clock -name lcd_clk -source [get_ports pix_clk] -divide_by 1 [get_ports lcd_clk]
# Give the ideal panel clock its own pad's delay into 10 pF (about 4 ns) less
# about 1 ns of clock tree, because the data pads count theirs. The timer
# drops this latency once the clocks are propagated.
set_clock_latency 3.0 [get_clocks lcd_clk]
set_clock_uncertainty -setup 0.3896 [get_clocks lcd_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lcd_clk]

# Escape clock
create_clock -name esc_clk -period 50.0 [get_ports esc_clk]
set_clock_uncertainty -setup 1.5 [get_clocks esc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks esc_clk]

# Functional mode
# Hold the test inputs low, so that the clock muxes select the front end and
# the pixel-clock pad, and the scan-out muxes pass panel data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Panel outputs
# The panel samples on the falling edge of lcd_clk, with 3 ns of setup and
# 3 ns of hold at its pins.
set_output_delay -clock lcd_clk -clock_fall -max 3.0 [get_ports {lcd_de lcd_hsync lcd_vsync lcd_rgb*}]
set_output_delay -clock lcd_clk -clock_fall -min -3.0 [get_ports {lcd_de lcd_hsync lcd_vsync lcd_rgb*}]

# Tearing effect
set_output_delay -clock pix_clk -max 4.0 [get_ports te]
set_output_delay -clock pix_clk -min 0.0 [get_ports te]

# Front end
# The lane bytes and delay codes are timed by the front end's Liberty arcs,
# and the LP transmitter by its arcs from ESC_CLK. Its LP line states come
# straight from the lane comparators with no clock, so bound them to one byte
# clock period. A path from a pin without a clock has no hold check to drop.
set_max_delay 8.000 -ignore_clock_latency -from [get_pins {u_dphy/LPCLK_DP u_dphy/LPCLK_DN u_dphy/LP?_DP u_dphy/LP?_DN}]

# Reset
# Bound rst_n to one byte clock period, because it is asserted with no clock
# and released through a synchronizer in each domain.
set_max_delay 8.000 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of an input that has no clock
set_false_path -hold -from [get_ports rst_n]

# Scan inputs
# Bound scan_in like rst_n, because it has no clock in this mode and reaches
# only scan data pins, which scan_en deselects.
set_max_delay 8.000 -ignore_clock_latency -from [get_ports scan_in*]
# Drop the hold check of an input that has no clock
set_false_path -hold -from [get_ports scan_in*]

# Crossings
# The byte, pixel and escape clocks are asynchronous, and every crossing
# passes a synchronizer, a held-data handshake or a Gray-coded pointer. Bound
# each crossing to one byte clock period instead of timing it between edges.
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks {pix_clk esc_clk}] -to [get_clocks byte_clk]
# Drop hold between clocks whose edges have no fixed relation
set_false_path -hold -from [get_clocks {pix_clk esc_clk}] -to [get_clocks byte_clk]
# Bound crossings into the pixel clock the same way
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks {byte_clk esc_clk}] -to [get_clocks pix_clk]
# Drop hold into the pixel clock the same way
set_false_path -hold -from [get_clocks {byte_clk esc_clk}] -to [get_clocks pix_clk]
# Bound crossings into the escape clock the same way
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks {byte_clk pix_clk}] -to [get_clocks esc_clk]
# Drop hold into the escape clock the same way
set_false_path -hold -from [get_clocks {byte_clk pix_clk}] -to [get_clocks esc_clk]

# Analog pads
# Disable the kit's 1000 ns arc from the analog pad's pin to itself, which no
# signal takes, so that the lanes and the front end's supply carry no timing.
set_disable_timing -from pad -to pad [get_lib_cells */sg13g2_IOPadAnalog]
