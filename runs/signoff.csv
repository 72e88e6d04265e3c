name,figure,value
getxo_ete,bench_latency_cycles,18763
getxo_ete,cell_area_um2,8029.06
getxo_ete,core_area_um2,20647.4
getxo_ete,die_area_um2,22151.3
getxo_ete,excepted_endpoints,0
getxo_ete,exceptions,2
getxo_ete,hold_slack_ns,0.00777
getxo_ete,period_ns,0.8
getxo_ete,power_mw,41.7263
getxo_ete,setup_slack_ns,0.02052
getxo_ete,synth_cells,50484
getxo_ete,timed_endpoints,33466
getxo_ete,wire_length_um,335718
getxo_ete_889,bench_latency_cycles,18763
getxo_ete_889,cell_area_um2,7990.89
getxo_ete_889,core_area_um2,20647.4
getxo_ete_889,die_area_um2,22151.3
getxo_ete_889,excepted_endpoints,0
getxo_ete_889,exceptions,2
getxo_ete_889,hold_slack_ns,0.006949
getxo_ete_889,period_ns,0.889
getxo_ete_889,power_mw,39.182
getxo_ete_889,setup_slack_ns,0.098438
getxo_ete_889,synth_cells,50484
getxo_ete_889,timed_endpoints,33212
getxo_ete_889,wire_length_um,341693
getxo_ete_eco,bench_latency_cycles,18763
getxo_ete_eco,cell_area_um2,8029.06
getxo_ete_eco,core_area_um2,20647.4
getxo_ete_eco,die_area_um2,22151.3
getxo_ete_eco,excepted_endpoints,0
getxo_ete_eco,exceptions,2
getxo_ete_eco,hold_slack_ns,0.008258
getxo_ete_eco,period_ns,0.8
getxo_ete_eco,power_mw,41.7302
getxo_ete_eco,setup_slack_ns,0.02052
getxo_ete_eco,synth_cells,50542
getxo_ete_eco,timed_endpoints,33474
getxo_ete_eco,wire_length_um,337047
getxo_ete_l5,bench_latency_cycles,15857
getxo_ete_l5,cell_area_um2,8811.98
getxo_ete_l5,core_area_um2,22068
getxo_ete_l5,die_area_um2,23621.9
getxo_ete_l5,excepted_endpoints,0
getxo_ete_l5,exceptions,2
getxo_ete_l5,hold_slack_ns,0.008083
getxo_ete_l5,period_ns,0.8
getxo_ete_l5,power_mw,44.4283
getxo_ete_l5,setup_slack_ns,0.021116
getxo_ete_l5,synth_cells,55385
getxo_ete_l5,timed_endpoints,36240
getxo_ete_l5,wire_length_um,365659
getxo_ete_w64,bench_latency_cycles,18763
getxo_ete_w64,cell_area_um2,8022.88
getxo_ete_w64,core_area_um2,20647.4
getxo_ete_w64,die_area_um2,22151.3
getxo_ete_w64,excepted_endpoints,0
getxo_ete_w64,exceptions,2
getxo_ete_w64,hold_slack_ns,0.003897
getxo_ete_w64,period_ns,0.8
getxo_ete_w64,power_mw,39.5186
getxo_ete_w64,setup_slack_ns,0.01962
getxo_ete_w64,synth_cells,49865
getxo_ete_w64,timed_endpoints,34038
getxo_ete_w64,wire_length_um,341808
