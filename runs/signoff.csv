name,figure,value
bbrx_stream,bench_throughput_mbps,20745
bbrx_stream,cell_area_um2,3801.97
bbrx_stream,core_area_um2,6164.42
bbrx_stream,die_area_um2,6521.39
bbrx_stream,excepted_endpoints,104
bbrx_stream,exceptions,30
bbrx_stream,hold_slack_ns,0.00629
bbrx_stream,max_delays_ns,2.625
bbrx_stream,period_ns,0.868
bbrx_stream,power_mw,5.7429
bbrx_stream,setup_slack_ns,0.002405
bbrx_stream,synth_cells,22866
bbrx_stream,timed_endpoints,13100
bbrx_stream,wire_length_um,216676
bbrx_top,bench_throughput_mbps,20745
bbrx_top,cell_area_um2,1665.55
bbrx_top,core_area_um2,47369.8
bbrx_top,die_area_um2,48372.9
bbrx_top,excepted_endpoints,536
bbrx_top,exceptions,22
bbrx_top,hold_slack_ns,0.01087
bbrx_top,max_delays_ns,11.468
bbrx_top,period_ns,0.868
bbrx_top,power_mw,86.6443
bbrx_top,setup_slack_ns,0.015522
bbrx_top,synth_cells,9404
bbrx_top,timed_endpoints,9458
bbrx_top,wire_length_um,139833
