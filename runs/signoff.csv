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
dsirx_chip,cell_area_um2,900953
dsirx_chip,core_area_um2,4.105e+06
dsirx_chip,die_area_um2,7.5076e+06
dsirx_chip,excepted_endpoints,2173
dsirx_chip,exceptions,20
dsirx_chip,hold_slack_ns,0.123999
dsirx_chip,max_delays_ns,8
dsirx_chip,period_ns,12.987
dsirx_chip,power_mw,108.482
dsirx_chip,setup_slack_ns,0.55677
dsirx_chip,synth_cells,29512
dsirx_chip,timed_endpoints,56778
dsirx_chip,wire_length_um,3.54408e+06
