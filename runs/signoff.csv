name,figure,value
mahlab_rx,bench_bist_cycles,11593
mahlab_rx,bench_idle_end_ns,703492
mahlab_rx,bench_idle_start_ns,693492
mahlab_rx,bench_load_end_ns,137036
mahlab_rx,bench_load_start_ns,62466
mahlab_rx,bench_payload_mbps,51.221
mahlab_rx,cell_area_um2,161255
mahlab_rx,core_area_um2,2.90085e+06
mahlab_rx,die_area_um2,5.88062e+06
mahlab_rx,excepted_endpoints,894
mahlab_rx,exceptions,38
mahlab_rx,hold_slack_ns,0.062404
mahlab_rx,max_delays_ns,7.512
mahlab_rx,multicycles,3
mahlab_rx,period_ns,7.512
mahlab_rx,power_mw,38.4535
mahlab_rx,setup_slack_ns,0
mahlab_rx,synth_cells,5359
mahlab_rx,timed_endpoints,7739
mahlab_rx,wire_length_um,579991
rx_dsp,bench_bist_cycles,11593
rx_dsp,bench_idle_end_ns,703492
rx_dsp,bench_idle_start_ns,693492
rx_dsp,bench_load_end_ns,137036
rx_dsp,bench_load_start_ns,62466
rx_dsp,bench_payload_mbps,51.221
rx_dsp,cell_area_um2,1.12954e+06
rx_dsp,core_area_um2,2.3873e+06
rx_dsp,die_area_um2,2.43463e+06
rx_dsp,excepted_endpoints,0
rx_dsp,exceptions,6
rx_dsp,hold_slack_ns,0.05083
rx_dsp,period_ns,7.512
rx_dsp,power_mw,23.0261
rx_dsp,setup_slack_ns,0.080886
rx_dsp,synth_cells,66125
rx_dsp,timed_endpoints,54960
rx_dsp,wire_length_um,3.8291e+06
