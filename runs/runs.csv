run,design,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
first-placement,full RTL CORR_WINDOW 64,place (check failed),-2.65,-96.89,-0.60,not run,not run,664406,ideal clocks; clk group +0.40; 4 scan_in SCD pins untimed
first-placement,full RTL CORR_WINDOW 64,cts (manual run),-3.58,-129.02,0.05,not run,not run,689336,clk skew 1.55 ns over the 0.6 ns target; 506 hold buffers
flow-constraints,full RTL CORR_WINDOW 64 with constraints/flow.sdc,place (check failed),-2.04,-125.91,-0.57,not run,not run,656002,clk group +0.96; 5958 SCE and 4 SCD pins untimed; llr_data budget -0.32
scan-inputs,full RTL CORR_WINDOW 76 with scan_en and scan_in timed,place,-0.22,-2.16,-0.56,not run,not run,670856,func at the slow corner with ideal clocks; every group within -0.43; check passes
global-route,full RTL CORR_WINDOW 76 core 1760 um,grt (first route),not noted,not noted,not noted,14838,not run,not noted,rail via stacks under every Metal5 strap close Metal2 to Metal4
global-route,full RTL CORR_WINDOW 76 core 1760 um density 0.45,grt,not noted,not noted,not noted,16392,not run,not noted,lower density did not help
global-route,full RTL CORR_WINDOW 76 core 1760 um,grt,not noted,not noted,not noted,315,not run,not noted,rail to Metal5 vias held to four cuts; all left in the FIFO and FFT gap
clock-tree,full RTL CORR_WINDOW 76 core 1728 um,cts,0.942,0.00,0.100,not run,not run,693189,flow and shift scenes at both corners; falling-edge pins moved up the tree
global-route,full RTL CORR_WINDOW 76 core 1728 um,grt,0.805,0.00,0.100,0,not run,695356,soft blockage in the gap up to fifo_ram1; TopMetal1 rail vias four cuts
routed,full RTL CORR_WINDOW 76 core 1760 um,eco (sign-off closing-routed),0.943,0.00,0.125,0,0,700255,sign-off 8 checks pass; clock skew 0.652 ns; utilization 51.07%
routed,full RTL CORR_WINDOW 76 core 1728 um,eco (sign-off closing-final),0.929,0.00,0.123,0,0,705130,sign-off 8 checks pass; clock skew 0.486 ns; utilization 53.19%; project clock check passes
first-signoff,full RTL CORR_WINDOW 76 commit de0a56a layout,whole sign-off,0.905,0.00,0.142,0,0,704850,28 checks pass; ir fails (VSS 1.93%); drc and lvs pass
power-grid-trial,full RTL CORR_WINDOW 76 de0a56a netlist with rail stacks and keep-out frame,power and ir (build/pg/b),0.905,0.00,0.135,0,0,,static drop VDD 0.381% VSS 0.413%; worst followpin 63.9% of allowed
new-grid-whole,full RTL commit 0460081 working tree,whole sign-off (build/signoff/plrx_chip),0.876,0.00,0.140,0,0,708046,28 checks pass; rtl errored on fft_core.v read while it was being edited; drop VDD 0.373% VSS 0.434%
release-1.0,full RTL commit 2e91616 clean checkout,whole sign-off and --release (make signoff),0.878,0.00,0.140,0,0,707919,SIGNOFF PASS in both; drop VDD 0.373% VSS 0.434%; clock skew 0.578 ns; extra DRC rules pass
release-1.1,full RTL commit 212eb87 clean checkout (release 1.0 core DEF),whole sign-off and --release (make signoff),0.878,0.00,0.140,0,0,707919,SIGNOFF PASS in both; bonded GDS with 55 bond pads; DEF equals release 1.0; strict antenna deck 0 markers; extra DRC rules pass
release-1.2,full RTL commit d1436f7 clean checkout (release 1.1 floorplan),whole sign-off (make signoff),0.829,0.00,0.136,0,0,726306,SIGNOFF FAIL on mutants alone (25 of 30); floorplan equals release 1.1; drop VDD 0.399% VSS 0.435%; clock skew 0.500 ns; extra DRC rules and strict antenna pass on the same DEF; views-check fails on scan_out in shift
release-1.2,full RTL commit 9529f9a clean checkout (release 1.1 floorplan); release run at 86a892b on the same build,whole sign-off and --release (make signoff),0.829,0.00,0.136,0,0,726306,SIGNOFF PASS in both; mutants 26 and 27 of 30; drop VDD 0.399% VSS 0.435%; clock skew 0.500 ns; extra DRC rules and strict antenna pass; views-check passes
release-1.3,full RTL commit 139e69a clean checkout (release 1.1 floorplan; RTL and synthesis of release 1.2),whole sign-off and --release (make signoff),0.853,0.00,0.112,0,0,720221,SIGNOFF PASS in both; 33 spare groups (495 cells); utilization 53.70% with spares 53.51% without; faults 6 of 6; rebuilt 7 of 7; drop VDD 0.371% VSS 0.419%; clock skew 0.363 ns; Metal2 41.26%; extra DRC rules and strict antenna pass on the same layout
release-1.4,metal-only ECO on the release 1.3 base; commit a408e07 clean checkout; release run on the same build,whole sign-off and --release of plrx_chip_eco1 (make signoff),0.853,0.00,0.112,0,0,720221,SIGNOFF PASS in both (32 and 33 passed; record 18 of 18); cells added removed moved resized 0; nets rerouted 5; frozen 15 of 15 with Via3 to TopMetal2 unchanged; GDS differs from the release 1.3 digests on Metal1 to Metal3 with Via1 and Via2 alone; faults 7 of 7; spares 493 of 495 unused; extra DRC rules and strict antenna pass on the same masks
speed-grade-census,release 1.4 function (patched RTL) at commit 07bb8c8 with GRADE=130 (clk 7.69 ns) on the release 1.1 floorplan,routed to final; sign-off timing of plrx_chip_130mhz (--only timing),0.025,0.00,0.110,0,0,724261,trial for the census; 34292 cells from synthesis; sdc 34 of 34; kit Liberty revision -0.011 ns setup (llr_clk flop reset recovery) and +0.097 ns hold; five classes under +0.10 ns; no fix made
release-1.5-first-step,release 1.4 (metal-only ECO on the 1.3 base) with the period rule and constraint variables; commit e678d2b clean checkout,whole sign-off of plrx_chip_eco1 (make signoff),0.853,0.00,0.112,0,0,720221,SIGNOFF PASS (32 passed; faults 7 of 7; frozen 15 of 15); base DEF and 65 GDS layers equal the release 1.3 digests; record unchanged; own checks pass; repeated runs 53 s
clock-check-rc-max,release 1.4 (metal-only ECO on the 1.3 base) built from commit 5410fba in an empty folder; check at e813697,routed ECO layout (make eco-finish); sign-off --only parasitics; clock check,not run,not run,not run,not run,not run,not run,clock check PASS on the sign-off's slow-corner SPEF (maximum RC; C_UNIT 1.12 PF and R_UNIT 1 OHM): worst insertion llr_div 3.135 ns (3.035 at nominal; 3.139 at 1.12 times the calibrated extraction); worst skew spi_sclk 0.360 ns (0.369 at nominal; 0.360 at 1.12); sign-off parasitics PASS 3 of 3 on the same layout; ECO DEF as release 1.4; the check fails on that SPEF cut in half and without the adc_clk mux net
release-1.5-ac5595b,release 1.5 RTL (DR-49 and DR-50 mended; release 1.4 STATUS change in the RTL); clean checkout of ac5595b,whole sign-off of plrx_chip (make signoff),0.723,0.00,0.106,0,0,728980,SIGNOFF PASS (31 passed; faults 7 of 7); own checks failed: released-floorplan compare (trunk buffer one row up) and clock check (llr_div insertion 3.618 ns over 3.5 ns); release run failed record alone (excepted_endpoints 3530 against 3496 then committed)
release-1.5-9fb83d9,release 1.5 with the trunk buffer on the centre row and the llr_div divider's data loads behind a buffer; development build of 9fb83d9,routed; sign-off parasitics run (--only parasitics) and clock check by hand,not run,not run,not run,0,not run,not run,clock check failed on two 0.96 um trunk jogs against Metal4's direction round a clock leaf net of adc_clk; llr_div insertion 3.296 ns; released-floorplan compare passed; the whole run of the commit was stopped in the sign-off
release-1.5,release 1.5 with the trunk column routed clear in the layout's last stage; clean checkout of c6f8339,whole sign-off of plrx_chip (make signoff),0.487,0.00,0.111,0,0,727257,SIGNOFF PASS (31 passed; rebuilt 7 of 7; faults 7 of 7; gatesim 24 of 24); every own check passed; release run on the same build SIGNOFF PASS (32 passed; record 18 of 18); llr_div insertion 3.295 ns and clk skew 0.530 ns on the sign-off's slow parasitics; mutants 28 of 30 and 18 of 20; twelve runs 20.9 s; kit Liberty setup +0.165 ns and hold +0.099 ns
release-1.6-22d85f8,release 1.6 RTL (preamble detector at lag 128 confirmed by 4C < -(E + P)); clean checkout of 22d85f8,whole sign-off of plrx_chip (make signoff),0.750,0.00,0.105,0,0,785223,SIGNOFF PASS (31 passed; rebuilt 7 of 7; faults 7 of 7; gatesim 24 of 24); own checks failed: clock check (the trunk stepped off its column twice on Metal4 and never came back; clk skew 0.579 ns; llr_div insertion 3.396 ns) and floorplan check (utilization 55.86% of the routed design against 55.00%); every other own check passed
release-1.6-da58c80,release 1.6 with the trunk column finder taking every piece off the run's column; development build of da58c80,routed; sign-off parasitics run (--only parasitics) and clock check by hand,not run,not run,not run,0,0,not run,trunk straight from 707.70 um to its pin after four nets were moved out of its column; clock check passed (clk skew 0.579 ns in shift; llr_div insertion 3.395 ns)
release-1.6,release 1.6 with the trunk column finder taking every piece off the run's column; clean checkout of 2d8d5de,whole sign-off of plrx_chip (make signoff),0.749,0.00,0.105,0,0,785223,SIGNOFF PASS (31 passed; rebuilt 7 of 7; faults 7 of 7; gatesim 24 of 24); own checks: floorplan check failed on utilization 55.86% of the routed design against 55.00% (open); every other own check passed (clk skew 0.579 ns; llr_div insertion 3.395 ns; trunk straight); release run on the same build SIGNOFF PASS (32 passed; record 18 of 18); mutants 28 of 30 and 18 of 20; twelve runs 21.5 s; kit Liberty setup +0.403 ns and hold +0.091 ns; strict antenna 0 markers on the run's GDS; extra DRC 3 of 3 on the development build of the same masks
release-1.6-plain-flops,release 1.6 RTL with the delay line's shift registers stitched as chain pieces of plain flops (patch not kept); development build of 9d3e2ca,routed,not run,not run,not run,0,0,not run,floorplan check failed: utilization 55.77% routed (53.66% placed); hold repair put a delay cell or two buffers on nearly every flop-to-flop link of the line
release-1.6-rings-low-phase,delay line in latch rings written in the low phase through an inverter and a clock gate per word; development build of 2771a50,routed; sign-off parasitics run (--only parasitics) and clock check by hand,not run,not run,not run,0,0,not run,floorplan check passed (54.31%); clock check failed: adc_clk skew 0.666 ns (words opened from the falling edge); llr_div insertion 3.630 ns; clk skew 0.655 ns in shift
release-1.6-rings-fall-registers,delay line rings written in the high phase from a register on a falling edge (of the line's clock and then of adc_clk); development builds,routed; sign-off parasitics run and clock check by hand,not run,not run,not run,0,0,not run,floorplan check passed (54.39 to 54.45%); clock check failed: adc_clk skew 0.638 and 0.629 ns and clk skew 0.643 and 0.763 ns in shift from the falling-edge registers and their lockup latches
release-1.6-rings-high-phase,delay line rings written in the high phase at each advance from the ring's input register; development build of 46062c8,routed; sign-off parasitics run and clock check by hand,not run,not run,not run,0,0,not run,floorplan check passed (54.50%); clock check passed (clk 0.371 ns; adc_clk 0.375 ns; llr_div 2.993 ns)
release-1.6-800f741,release 1.6 with the delay line in latch rings; clean checkout of 800f741,whole sign-off of plrx_chip (make signoff),0.000,0.00,0.107,0,0,744710,SIGNOFF PASS (31 passed; rebuilt 7 of 7; faults 7 of 7; gatesim 24 of 24); every own check passed (utilization 54.50%; clk skew 0.371 ns; adc_clk 0.375 ns; llr_div insertion 2.993 ns); WNS 0.000 is the latch words' borrowed inputs and clk paths have +0.644 ns; mutants 28 of 30 and 18 of 20; twelve runs 110 s
