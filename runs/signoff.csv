name,figure,value
hdmb,bench_dmem_latency_cycles,5
hdmb,bench_host_gbps,63.71
hdmb,cell_area_um2,11387.2
hdmb,core_area_um2,31026.2
hdmb,die_area_um2,31415.8
hdmb,excepted_endpoints,304
hdmb,exceptions,17
hdmb,hold_slack_ns,0.007662
hdmb,max_delays_ns,1
hdmb,period_ns,1
hdmb,power_mw,72.368
hdmb,setup_slack_ns,0.007079
hdmb,synth_cells,51468
hdmb,timed_endpoints,60214
hdmb,wire_length_um,591250
hdmb_b0,bench_dmem_latency_cycles,5
hdmb_b0,bench_host_gbps,63.71
hdmb_b0,cell_area_um2,11387.2
hdmb_b0,core_area_um2,31026.2
hdmb_b0,die_area_um2,31415.8
hdmb_b0,excepted_endpoints,304
hdmb_b0,exceptions,17
hdmb_b0,hold_slack_ns,0.007662
hdmb_b0,max_delays_ns,1
hdmb_b0,period_ns,1
hdmb_b0,power_mw,72.3749
hdmb_b0,setup_slack_ns,0.006255
hdmb_b0,synth_cells,51858
hdmb_b0,timed_endpoints,60216
hdmb_b0,wire_length_um,592279
