# Kathmandu-DSIRX chip: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# about 31,000 cells planned; a ceiling of twice that
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# bound on every crossing and asynchronous input: one byte clock
[timing]
max_delay_ns = 8.0

# functional clocks, all asynchronous to each other
# 125 MHz for 1.0 Gbps per lane, the grade of release 2.0 (103.9 MHz before)
[[timing.clock]]
name = "byte_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# 77.0 MHz for 1920x1200 at 60 Hz, the grade of release 3.0 (69.25 MHz before)
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 12.987
uncertainty_ns = [0.05, 0.3896]

[[timing.clock]]
name = "lcd_clk"
modes = ["func"]
period_ns = 12.987
uncertainty_ns = [0.05, 0.3896]

[[timing.clock]]
name = "esc_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift from the escape-clock pad
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# panel outputs, sampled on the falling edge of lcd_clk with 3 ns setup and hold
[[timing.port]]
name = "lcd_rgb*"
modes = ["func"]
output_ns = [-3.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "lcd_de"
modes = ["func"]
output_ns = [-3.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "lcd_hsync"
modes = ["func"]
output_ns = [-3.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "lcd_vsync"
modes = ["func"]
output_ns = [-3.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# throughput over 16 lines of burst-mode video
[[goal]]
figure = "bench_payload_bytes_per_clock"
min = 4.0

[[goal]]
figure = "bench_underrun_cycles"
max = 0

# line-store read latency of each bank, in byte clocks
[[goal]]
figure = "bench_read_latency_bank0"
max = 6

[[goal]]
figure = "bench_read_latency_bank1"
max = 6

[[goal]]
figure = "bench_read_latency_bank2"
max = 6

[[goal]]
figure = "bench_read_latency_bank3"
max = 6

[[goal]]
figure = "bench_read_latency_bank4"
max = 6

[[goal]]
figure = "bench_read_latency_bank5"
max = 6

[[goal]]
figure = "bench_read_latency_bank6"
max = 6

[[goal]]
figure = "bench_read_latency_bank7"
max = 6

# outline fixed at RTL freeze: the 2026.08 um square core for 52% utilization in a 2740 um die
[[goal]]
figure = "die_area_um2"
max = 7507600
