name,figure,value
plrx_chip,cell_area_um2,704845
plrx_chip,core_area_um2,2.98588e+06
plrx_chip,die_area_um2,4.97611e+06
plrx_chip,hold_slack_ns,0.142019
plrx_chip,period_ns,8.51
plrx_chip,power_mw,42.6241
plrx_chip,setup_slack_ns,0.904645
plrx_chip,synth_cells,33211
