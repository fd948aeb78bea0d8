run,stage,wns_core_ps,wns_rx_ps,wns_cfg_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,instances,note
flow_bringup,detailed placement,,,,,,,,,,"stand-in top; scripts proven, timing not judged (runs/01_flow_bringup.rst)"
rtl_place_1,detailed placement,35.4,441.7,467.0,0,-3627.2,0,,11510.9,59256,"first RTL; scan enable hold from a wrong multicycle (runs/02_rtl_placement.rst)"
rtl_place_2,detailed placement,4.8,411.1,378.6,0,-4.9,0,,11576.2,59541,"multicycle fixed; make place end to end, 29.5 min"
rtl_place_3,detailed placement,7.2,429.7,382.4,0,-4.7,0,,11388.3,58166,"later RTL; outline 214.5 x 134.5 um"
rtl_place_4,detailed placement,-18.6,429.7,414.3,-75.6,-4.3,0,,11391.8,58195,"grid fixes at the keep-out edge; ci-place passes (19.8 min from floorplan)"
full_pass_1,global route (detailed route stops: DRT-0255),-52.7,275.2,271.6,-1481,-11.2,0,,13377.5,73193,"RTL 8b330eb, flow a855911; scan regrouped, trees balanced (core skew 95 ps); runs/04_first_full_pass.rst"
full_pass_2,detailed route (stopped: 1858 violations after 6 iterations),-71.0,245.2,253.4,-5180,-10.5,0,1858,13344.3,72803,"RTL 8b330eb, flow c02a455; macro pins on tracks, core skew 80.6 ps at the tree; figures at global route; runs/05_second_full_pass.rst"
full_pass_3a,detailed route iteration 0 (stopped; tree compared only),-52.2,,,-1351,,0,,13400.2,74138,"RTL 8b330eb, flow 0a218d8, 8 threads; hold repair with BUFx2 (7,949 at the tree); figures at global route; runs/06_third_full_pass.rst"
full_pass_3,signoff (whole run),-39.3,340.6,368.6,-976,-3.9,0,8,13080.3,69614,"RTL 8b330eb, flow 45a9824; placement of full_pass_3a, hold repair with HB4xp67, route alone on 14 threads, iterations 0 to 4; SIGNOFF FAIL with open rows only; runs/06_third_full_pass.rst"
full_pass_4,signoff (whole run),19.8,,,0,-8.3,0,0,13155,69915,"RTL 5e7d93f, flow 155c80c; W register slice, fixed outline, grid E, clock wires split at 50 um; route 0 violations after 10 iterations (96 min); ECO stage stopped (1.26 M violations); setup is the worst of all clocks at SS; runs/08_fourth_full_pass.rst"
full_pass_5,signoff (whole run),-9.6,,,-73.9,-5.1,0,0,14090,73275,"RTL 5e7d93f, flow b38e18b; W queue gate copies and wide placement, grid E2, two-sided timing models; route 0 violations after 7 iterations (104.6 min); SIGNOFF OPEN after the supply points were rewritten (d19c634); runs/09_fifth_full_pass.rst"
full_pass_5_eco,signoff (ECO stage and after),6.6,,,0,4.5,0,0,14103,73388,"full_pass_5 continued by the ECO stage of c18137b: 102 hold buffers, 11 buffers (one far-load buffer on the W queue test enable), 20 resized (18 Vt swaps); reroute of 232 nets 0 violations in its third attempt (89.1 min); SIGNOFF OPEN, goals only (IR goal); runs/10_eco_pass.rst"
full_pass_6,signoff (whole run),9.1,,,0,2.0,0,0,14174,73654,"RTL eae01db (mended link training, train error, unattributed count, AW re-arming), flow 17cc910 from an empty build folder; route 0 violations after 7 iterations (88 min); ECO stage 137 hold buffers, 10 buffers, 5 resized, 296 nets rerouted in its third attempt (100.5 min); eco-vt stage of f426c0e swapped one SLVT buffer for a -0.36 ps hold miss; SIGNOFF OPEN, goals only (IR goal 19.9 mV); runs/11_sixth_full_pass.rst"
full_pass_7,signoff (whole run),15.3,,,0,3.0,0,0,14117,73268,"RTL d78edaf (lane search hold limit in cycles; declaration order 5305149 gives the same netlist), flow 17cc910 + f426c0e from an empty build folder; ECO stage 186 hold buffers, 6 buffers, 6 resized, 385 nets in its second attempt (101.5 min); SIGNOFF OPEN, goals only (IR goal 19.828 mV); record, picture and hand-off views lost with the build folder; runs/12_seventh_full_pass.rst"
full_pass_8,detailed route,,,,,,0,0,,,"RTL be14793 (lane search drop by distance in words), flow 17cc910 + f426c0e from an empty build folder; place stage -2.9 ps, closed at the tree; GRT overflow 0 (819,860 um); detailed route 0 violations after 7 iterations (207 min); ECO stage repair 170 hold buffers, 9 buffers, 24 resized, slow setup -12.3 to +12.9 ps and fast hold -1.9 to +5.0 ps before its reroute; reroute, sign-off and hand-off not yet done; runs/13_eighth_full_pass.rst"
full_pass_9,detailed route,,,,,,0,0,,,"RTL be14793, flow 4aad68c (leaf splits above 42 ps and port registers delayed to within 20 ps of the mean at the tree) from an empty build folder; tree estimate core skew 84.8 ps; GRT overflow 0 (819,740 um), setup +0.53 ps, hold +5.0 ps; detailed route 0 violations after 7 iterations (189 min); routed and extracted before ECO: port registers -23.5 to +16.4 ps of the mean, worst clock pin slew 57.0 ps at SS (own reading); ECO repair 179 hold buffers, 15 buffers, 41 resized; reroute, sign-off and hand-off not yet done; runs/14_ninth_full_pass.rst"
full_pass_10,signoff (whole run),-2.2,,,-2.2,4.4,0,0,14221,,"RTL 4f15cb1 (a dropping lane does not count towards the wait limit), flow 4aad68c, from an empty build folder at 41dd1e5; synthesis 61,741 cells; place stage +40.1 ps; tree estimate port registers -17.7 to +22.3 ps of the mean; GRT overflow 0 (813,046 um), setup +0.67 ps, hold +5.0 ps; detailed route 0 violations after 9 iterations (189 min, 648,746 um); ECO stage 95 hold buffers, 10 buffers, reroute of 208 nets to 0 violations in its first attempt (91.5 min), threshold-voltage stage 0 swaps (own readings: SS setup +11.0 ps, FF hold +4.4 ps); SIGNOFF FAIL: 25 passed, slack fails (setup -2.2 ps at SS, m_axi_arready into an AR queue clock gate) and ir fails (VSS 21.9 mV, 3.13%), goals open (IR goal); clocks pass (port skew 28.5 ps, clock pin slew 44.9 ps at TT); record renewed (2,132 excepted endpoints); own checks core skew 98.7 ps, 5,796 trunk runs; handoff-checks pass; runs/15_tenth_full_pass.rst"
full_pass_10_eco,signoff (whole run),13.9,,,0,4.3,0,0,14221,,"ECO, eco-vt and final stages of 2484781 on the routed database of full_pass_10 (RTL 4f15cb1, flow 4aad68c): port budgets read again after the SPEF in both ECO stages, clkbuf_leaf_4_core_clk and place8840 moved onto their VSS strap; ECO 94 hold buffers, 10 buffers, 9 resized, reroute of 210 nets to 0 violations in its first attempt (91.4 min); eco-vt 0 swaps; SIGNOFF OPEN: 27 passed, open only on the IR goal (19.8 mV against 19); setup +13.9 ps at SS, hold +4.3 ps at FF, VSS drop 19.8 mV (2.83%), VDD 16.1 mV (2.30%), port skew 28.4 ps, clock pin slew 44.9 ps; record renewed; own checks core skew 98.7 ps, 5,796 trunk runs; runs/16_tenth_full_pass_eco.rst"
