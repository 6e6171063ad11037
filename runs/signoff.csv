name,figure,value
iob_bank,bench_rx_latency_cycles,2.3
iob_bank,bench_rx_mbps,11519.1
iob_bank,bench_tx_latency_cycles,3
iob_bank,bench_tx_mbps,11519.1
iob_bank,cell_area_um2,223917
iob_bank,core_area_um2,3.74309e+06
iob_bank,die_area_um2,3.84812e+06
iob_bank,excepted_endpoints,538
iob_bank,exceptions,15
iob_bank,hold_slack_ns,0.056199
iob_bank,max_delays_ns,61.111
iob_bank,period_ns,11.111
iob_bank,power_mw,89.6414
iob_bank,rx_latency_spread_cycles,1.2
iob_bank,setup_slack_ns,0.511435
iob_bank,synth_cells,8172
iob_bank,timed_endpoints,21219
iob_bank,tx_latency_spread_cycles,0
iob_bank,wire_length_um,1.5886e+06
iob_group,bench_rx_latency_cycles,2.3
iob_group,bench_rx_mbps,11519.1
iob_group,bench_tx_latency_cycles,3
iob_group,bench_tx_mbps,11519.1
iob_group,cell_area_um2,217949
iob_group,core_area_um2,412252
iob_group,die_area_um2,432640
iob_group,excepted_endpoints,8
iob_group,exceptions,11
iob_group,hold_slack_ns,0.075637
iob_group,period_ns,11.111
iob_group,power_mw,14.3524
iob_group,setup_slack_ns,0.069111
iob_group,synth_cells,17718
iob_group,timed_endpoints,12092
iob_group,wire_length_um,787538
