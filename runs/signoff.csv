name,figure,value
dsirx_chip,bench_payload_bytes_per_clock,4
dsirx_chip,bench_read_latency_bank0,5
dsirx_chip,bench_read_latency_bank1,5
dsirx_chip,bench_read_latency_bank2,5
dsirx_chip,bench_read_latency_bank3,5
dsirx_chip,bench_read_latency_bank4,5
dsirx_chip,bench_read_latency_bank5,5
dsirx_chip,bench_read_latency_bank6,5
dsirx_chip,bench_read_latency_bank7,5
dsirx_chip,bench_underrun_cycles,0
dsirx_chip,cell_area_um2,881709
dsirx_chip,core_area_um2,4.105e+06
dsirx_chip,die_area_um2,7.5076e+06
dsirx_chip,excepted_endpoints,2173
dsirx_chip,exceptions,20
dsirx_chip,hold_slack_ns,0.128972
dsirx_chip,max_delays_ns,8
dsirx_chip,period_ns,14.44
dsirx_chip,power_mw,99.5004
dsirx_chip,setup_slack_ns,0.527836
dsirx_chip,synth_cells,29352
dsirx_chip,timed_endpoints,56598
dsirx_chip,wire_length_um,3.4367e+06
dsirx_chip-eco,bench_payload_bytes_per_clock,4
dsirx_chip-eco,bench_read_latency_bank0,5
dsirx_chip-eco,bench_read_latency_bank1,5
dsirx_chip-eco,bench_read_latency_bank2,5
dsirx_chip-eco,bench_read_latency_bank3,5
dsirx_chip-eco,bench_read_latency_bank4,5
dsirx_chip-eco,bench_read_latency_bank5,5
dsirx_chip-eco,bench_read_latency_bank6,5
dsirx_chip-eco,bench_read_latency_bank7,5
dsirx_chip-eco,bench_underrun_cycles,0
dsirx_chip-eco,cell_area_um2,881709
dsirx_chip-eco,core_area_um2,4.105e+06
dsirx_chip-eco,die_area_um2,7.5076e+06
dsirx_chip-eco,excepted_endpoints,2175
dsirx_chip-eco,exceptions,20
dsirx_chip-eco,hold_slack_ns,0.128972
dsirx_chip-eco,max_delays_ns,8
dsirx_chip-eco,period_ns,14.44
dsirx_chip-eco,power_mw,99.5039
dsirx_chip-eco,setup_slack_ns,0.527837
dsirx_chip-eco,synth_cells,29431
dsirx_chip-eco,timed_endpoints,56602
dsirx_chip-eco,wire_length_um,3.43951e+06
