run,design,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
first-placement,full RTL CORR_WINDOW 64,place (check failed),-2.65,-96.89,-0.60,not run,not run,664406,ideal clocks; clk group +0.40; 4 scan_in SCD pins untimed
first-placement,full RTL CORR_WINDOW 64,cts (manual run),-3.58,-129.02,0.05,not run,not run,689336,clk skew 1.55 ns over the 0.6 ns target; 506 hold buffers
flow-constraints,full RTL CORR_WINDOW 64 with constraints/flow.sdc,place (check failed),-2.04,-125.91,-0.57,not run,not run,656002,clk group +0.96; 5958 SCE and 4 SCD pins untimed; llr_data budget -0.32
