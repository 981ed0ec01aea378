name,figure,value
ascella_ll,bench_cycles,31824
ascella_ll,bench_header_only_request_pct,94.08
ascella_ll,bench_nak_to_replay_cycles,9
ascella_ll,bench_rx_flit_rate_pct,100
ascella_ll,bench_tx_flit_rate_pct,100
ascella_ll,cell_area_um2,11699.1
ascella_ll,core_area_um2,38656.2
ascella_ll,die_area_um2,39728.2
ascella_ll,excepted_endpoints,4064
ascella_ll,exceptions,33
ascella_ll,hold_slack_ns,0.007862
ascella_ll,max_delays_ns,11.6
ascella_ll,period_ns,1
ascella_ll,power_mw,103.103
ascella_ll,setup_slack_ns,0.006622
ascella_ll,synth_cells,78921
ascella_ll,timed_endpoints,52059
ascella_ll,wire_length_um,608547
