name,figure,value
singaraja_pme,bench_convolution_cycles,27372
singaraja_pme,cell_area_um2,7433.51
singaraja_pme,core_area_um2,27835
singaraja_pme,die_area_um2,29118
singaraja_pme,excepted_endpoints,8
singaraja_pme,exceptions,6
singaraja_pme,hold_slack_ns,0.008798
singaraja_pme,max_delays_ns,19.8757
singaraja_pme,period_ns,0.941
singaraja_pme,power_mw,79.1066
singaraja_pme,setup_slack_ns,0.01089
singaraja_pme,synth_cells,50179
singaraja_pme,timed_endpoints,29220
singaraja_pme,wire_length_um,470683
singaraja_pme-eco,bench_convolution_cycles,27372
singaraja_pme-eco,cell_area_um2,7433.51
singaraja_pme-eco,core_area_um2,27835
singaraja_pme-eco,die_area_um2,29118
singaraja_pme-eco,excepted_endpoints,8
singaraja_pme-eco,exceptions,6
singaraja_pme-eco,hold_slack_ns,0.008798
singaraja_pme-eco,max_delays_ns,19.8757
singaraja_pme-eco,period_ns,0.941
singaraja_pme-eco,power_mw,79.1075
singaraja_pme-eco,setup_slack_ns,0.01089
singaraja_pme-eco,synth_cells,50515
singaraja_pme-eco,timed_endpoints,29224
singaraja_pme-eco,wire_length_um,470897
singaraja_pme-eco_1_5,bench_convolution_cycles,27372
singaraja_pme-eco_1_5,cell_area_um2,7433.51
singaraja_pme-eco_1_5,core_area_um2,27835
singaraja_pme-eco_1_5,die_area_um2,29118
singaraja_pme-eco_1_5,excepted_endpoints,8
singaraja_pme-eco_1_5,exceptions,6
singaraja_pme-eco_1_5,hold_slack_ns,0.008798
singaraja_pme-eco_1_5,max_delays_ns,19.8757
singaraja_pme-eco_1_5,period_ns,0.941
singaraja_pme-eco_1_5,power_mw,79.1075
singaraja_pme-eco_1_5,setup_slack_ns,0.01089
singaraja_pme-eco_1_5,synth_cells,50546
singaraja_pme-eco_1_5,timed_endpoints,29224
singaraja_pme-eco_1_5,wire_length_um,470905
