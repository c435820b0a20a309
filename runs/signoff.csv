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
dsirx_chip,cell_area_um2,900797
dsirx_chip,core_area_um2,4.105e+06
dsirx_chip,die_area_um2,7.5076e+06
dsirx_chip,excepted_endpoints,2177
dsirx_chip,exceptions,20
dsirx_chip,hold_slack_ns,0.121325
dsirx_chip,max_delays_ns,8
dsirx_chip,period_ns,12.987
dsirx_chip,power_mw,108.774
dsirx_chip,setup_slack_ns,0.317472
dsirx_chip,synth_cells,31402
dsirx_chip,timed_endpoints,53869
dsirx_chip,wire_length_um,3.52371e+06
