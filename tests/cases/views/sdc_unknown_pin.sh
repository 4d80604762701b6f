# mbist constraints naming a pin that the netlist does not have
sed 's|u_port_a_clock/u_cell/S}|u_port_a_clock/u_cell/SEL}|' sdc/plrx_chip_mbist.sdc > changed.sdc
mv changed.sdc sdc/plrx_chip_mbist.sdc
