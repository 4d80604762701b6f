name,figure,value
plrx_chip,bench_data_end_ns,1.40412e+06
plrx_chip,bench_data_start_ns,1.08884e+06
plrx_chip,bench_symbol_cycles,3474
plrx_chip,cell_area_um2,744710
plrx_chip,core_area_um2,2.98588e+06
plrx_chip,die_area_um2,4.97611e+06
plrx_chip,excepted_endpoints,8604
plrx_chip,exceptions,31
plrx_chip,hold_slack_ns,0.106722
plrx_chip,max_delays_ns,147.02
plrx_chip,period_ns,8.51
plrx_chip,power_mw,42.1155
plrx_chip,setup_slack_ns,0
plrx_chip,synth_cells,39291
plrx_chip,timed_endpoints,56435
plrx_chip,wire_length_um,2.20273e+06
plrx_chip_eco1,bench_data_end_ns,1.40029e+06
plrx_chip_eco1,bench_data_start_ns,1.08496e+06
plrx_chip_eco1,bench_symbol_cycles,3474
plrx_chip_eco1,cell_area_um2,720221
plrx_chip_eco1,core_area_um2,2.98588e+06
plrx_chip_eco1,die_area_um2,4.97611e+06
plrx_chip_eco1,excepted_endpoints,3496
plrx_chip_eco1,exceptions,31
plrx_chip_eco1,hold_slack_ns,0.111642
plrx_chip_eco1,max_delays_ns,147.02
plrx_chip_eco1,period_ns,8.51
plrx_chip_eco1,power_mw,43.7027
plrx_chip_eco1,setup_slack_ns,0.853476
plrx_chip_eco1,synth_cells,33863
plrx_chip_eco1,timed_endpoints,51501
plrx_chip_eco1,wire_length_um,1.91702e+06
