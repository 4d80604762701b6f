name,figure,value
plrx_chip,bench_data_end_ns,1.40028e+06
plrx_chip,bench_data_start_ns,1.08496e+06
plrx_chip,bench_symbol_cycles,3472
plrx_chip,cell_area_um2,707919
plrx_chip,core_area_um2,2.98588e+06
plrx_chip,die_area_um2,4.97611e+06
plrx_chip,excepted_endpoints,3174
plrx_chip,exceptions,31
plrx_chip,hold_slack_ns,0.139881
plrx_chip,max_delays_ns,147.02
plrx_chip,period_ns,8.51
plrx_chip,power_mw,42.8718
plrx_chip,setup_slack_ns,0.878205
plrx_chip,synth_cells,33281
plrx_chip,timed_endpoints,49386
plrx_chip,wire_length_um,1.934e+06
