name,figure,value
iob_bank,bench_rx_latency_cycles,3
iob_bank,bench_rx_mbps,11519.1
iob_bank,bench_tx_latency_cycles,3
iob_bank,bench_tx_mbps,11519.1
iob_bank,cell_area_um2,224908
iob_bank,core_area_um2,3.74309e+06
iob_bank,die_area_um2,3.84812e+06
iob_bank,excepted_endpoints,536
iob_bank,exceptions,15
iob_bank,hold_slack_ns,0.045747
iob_bank,max_delays_ns,61.111
iob_bank,period_ns,11.111
iob_bank,power_mw,90.6795
iob_bank,rx_latency_spread_cycles,0
iob_bank,setup_slack_ns,0.03232
iob_bank,synth_cells,8062
iob_bank,timed_endpoints,21178
iob_bank,tx_latency_spread_cycles,0
iob_bank,wire_length_um,1.55165e+06
iob_group,bench_rx_latency_cycles,3
iob_group,bench_rx_mbps,11519.1
iob_group,bench_tx_latency_cycles,3
iob_group,bench_tx_mbps,11519.1
iob_group,cell_area_um2,219728
iob_group,core_area_um2,412252
iob_group,die_area_um2,432640
iob_group,excepted_endpoints,8
iob_group,exceptions,11
iob_group,hold_slack_ns,0.083717
iob_group,period_ns,11.111
iob_group,power_mw,14.4672
iob_group,setup_slack_ns,0.053622
iob_group,synth_cells,17555
iob_group,timed_endpoints,13052
iob_group,wire_length_um,764976
