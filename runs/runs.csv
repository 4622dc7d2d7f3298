date,level,run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
2026-12-24,rx_dsp,r1,place_global,-1.604,-142.726,-0.650,,,969251,"LANES 6, first placement of the full RTL; LMS write-back path misses"
2026-12-24,rx_dsp,r1,place_detail,-1.791,-159.904,-0.639,0,,996227,repair_design only; no global-route overflow
2026-12-24,rx_dsp,r2,place_global,-1.680,-747.193,-0.652,,,961309,"LANES 4, Han-Carlson adders; ideal clocks"
2026-12-24,rx_dsp,r2,place_detail,-0.273,-9.966,-0.648,0,,988402,repair_design and worst-path setup repair; no global-route overflow
2026-12-24,mahlab_rx,r2,place_global,-1.220,-12.717,-1.628,,,106068,partition from r2 by its abstract and slow timing model
2026-12-24,mahlab_rx,r2,place_detail,-1.138,-11.884,-1.630,0,,111087,"only the framer pins miss, against an ideal forwarded clock; internal worst +0.188 ns"
2026-12-24,mahlab_rx,r3,place_global,1.188,0.000,-0.173,,,105985,"framer clocks with the latency of their divider, gates and pad; partition by its slow view without driving cell"
2026-12-24,mahlab_rx,r3,place_detail,1.196,0.000,-0.896,0,,110987,framer bus +3.230 ns against fr_clk; worst path bist_done at +1.196 ns
2026-12-24,mahlab_rx,r4,cts,-3.953,-137.511,-7.448,,,136399,"partition by its placed views; root gate drives the 2.25 pF clk pin of the partition's model, 11.96 ns to the pin; 764 hold cells"
2026-12-24,mahlab_rx,r4,route_global,-4.056,-144.025,-7.535,0,,136944,"Metal2 0.65, Metal3 0.5, above 0.15; 100 diodes at the partition's edge"
2026-12-24,mahlab_rx,r4,route,,,,,0,137074,"routed in 5 iterations, one antenna round; no markers"
2026-12-24,mahlab_rx,r4,finish,-4.270,-153.175,-7.908,,,137074,"metal fill, OpenRCX; misses follow the partition's clock pin"
2026-12-24,rx_dsp,r4,cts,-0.204,-6.677,0.035,,,1091870,SRAM clocks on register leaves; scan_en buffered (1189 buffers); 208 hold buffers
2026-12-24,rx_dsp,r4,route_global,-3.921,-495.315,-0.657,0,,1091870,no overflow; routed slews of buf_1 fanout trees cost 3.7 ns; no repair at this stage
2026-12-24,rx_dsp,r4,route,,,,,1000,1093045,"stopped at iteration 10; markers over the back-to-back SRAM pairs, mostly Metal4 shorts with VSS"
2026-12-24,rx_dsp,r4,finish,-4.566,-347.943,-0.284,,,1093045,"metal fill, OpenRCX; setup misses as at global route, hold -0.077 ns at the fast corner"
2026-12-24,rx_dsp,r5,place_detail,-0.339,-12.582,-0.669,0,,1000086,"scan chains stitched, scan enable buffered"
2026-12-24,rx_dsp,r5,cts,-0.477,-29.724,0.047,,,,"buffers every 200 um, 9 levels at most"
2026-12-24,rx_dsp,r5,route_global,-1.513,-133.799,-0.026,0,,,"repair on global-route parasitics, 209 rebuffer cells removed"
2026-12-24,rx_dsp,r5,route,,,,,2108,,stopped after iteration 5 and an antenna round; markers over the back-to-back SRAM pairs
2026-12-24,rx_dsp,r5,finish,-2.261,-101.904,-0.084,,,1107107,"metal fill, OpenRCX; sign-off setup -2.773 ns"
2026-12-25,mahlab_rx,r5,cts,-0.784,-1.072,-0.079,,,,slow corner alone; top register tree balanced to the partition with 10 buffers
2026-12-25,mahlab_rx,r5,route_global,-0.064,-0.094,0.445,0,,,"slow corner alone, after fast, shift and BIST repair stages"
2026-12-25,mahlab_rx,r5,route,,,,,0,,2 antenna nets left
2026-12-25,mahlab_rx,r5,finish,-0.248,-0.248,0.190,,,,slow corner alone; sign-off setup -0.482 ns
2026-12-25,mahlab_rx,r6,cts,-0.845,-0.876,0.093,,,,reset registers out of the chains; otherwise as r5
2026-12-25,mahlab_rx,r6,route_global,0.054,0.000,0.395,0,,,slow corner alone
2026-12-25,mahlab_rx,r6,route,,,,,0,,no antenna net
2026-12-25,mahlab_rx,r6,finish,0.072,0.000,0.454,,,,"slow corner alone; scan flush passes, 962 to 964 cycles"
2026-12-25,rx_dsp,r7,place_detail,-0.067,-0.297,-0.653,0,,995824,packed y_stage; TopMetal1 tracks at 3.28 um
2026-12-25,rx_dsp,r7,cts,-0.266,-9.278,0.037,,,1084187,
2026-12-25,rx_dsp,r7,route_global,-1.437,-121.682,-0.020,0,,1100089,every net routed again after repair; 12 congestion iterations
2026-12-25,rx_dsp,r7,route,,,,,2,,two Metal2 shorts with the supplies; no antenna net
2026-12-25,rx_dsp,r7,finish,-4.391,-304.448,-0.293,,,1100824,wires between bands detour around the stack's east end
2026-12-25,rx_dsp,r7c,route_global,-0.891,-54.912,-0.045,0,,1098278,scratch build: r7 netlist with the stack centred
2026-12-25,rx_dsp,r8,place_detail,-0.010,-0.010,-0.632,0,,996456,"new FFE and register RTL; stack centred, back-to-back macros 1 um apart"
2026-12-25,rx_dsp,r8,cts,-0.173,-3.395,0.032,,,1082108,
2026-12-25,rx_dsp,r8,route_global,-0.972,-21.508,-0.008,0,,1088883,
2026-12-25,rx_dsp,r8,route,,,,,2,1089607,2 antenna nets
2026-12-25,rx_dsp,r8,eco,,,,,0,1091360,every signal net routed again; 2 antenna nets
2026-12-25,rx_dsp,r8,finish,-2.055,-46.009,-0.056,,,1091360,sign-off setup -2.725 ns; weak cells on the ECO's new long nets
2026-12-25,mahlab_rx,r8,finish,0.716,0.000,0.283,,0,,slow corner alone; sign-off setup and hold met in every mode and corner
2026-12-25,rx_dsp,r8e,eco,,,,,0,1090641,"scratch build: ECO on r8's route with parasitics from a separate extraction, 227 nets routed again, 0 antenna nets"
2026-12-25,rx_dsp,r8e,finish,-0.901,-24.700,-0.145,,,1090641,scratch build; hold is removal at rst_n
2026-12-25,rx_dsp,r9b,route_global,-1.482,-166.022,-0.110,0,,1103872,"clock tree and global route only; sign-off's capacitance scale in every estimate; read registers at their SRAM pins without output buffers: coef_lo_rdata to the LMS write data, 2.5 ns in two weak stages"
2026-12-25,rx_dsp,r9,place_global,-0.723,-5.457,-0.629,,,980972,"control register copies, read registers at SRAM pins with buf_16 output buffers, sign-off's capacitance scale"
2026-12-25,rx_dsp,r9,place_detail,-0.315,-4.831,-0.632,0,,1016637,"own reset tree, 585 buffers in three levels and a root at the pin"
2026-12-25,rx_dsp,r9,cts,-0.899,-34.597,0.007,,,1105946,"SRAM clock and BIST clock pins buffered, root buffer at the clock pin, setup margin 0.3 ns"
2026-12-25,rx_dsp,r9,route_global,-2.123,-401.766,-0.067,0,,1123173,decoder ACS paths -2.12 ns; slot_ctrl paths no longer worst
2026-12-25,rx_dsp,r9,eco_1,,,,,0,1129021,"routed slack -3.25 ns before, -3.29 ns after (extracted); the ECO's estimate of -2.15 ns did not hold once routed"
2026-12-25,rx_dsp,r9,eco_2,,,,,0,1129576,-3.29 ns before; estimate -2.36 ns
2026-12-25,rx_dsp,r9,finish,-2.997,-434.951,0.050,,,1129576,slow corner with sign-off's capacitance scale; hold met at the fast corner; worst paths inside the decoder's ACS
2026-12-25,rx_dsp,r10x,cts,-1.759,-62.494,0.039,,,1116756,"scratch, not kept: a buffer beside each of the 690 SRAM input pins, port buffers, and repair without buffer removal"
2026-12-25,rx_dsp,r10x,route_global,-6.071,-929.114,-0.243,0,,1133913,"scratch, not kept: decoder branch-metric paths at -6.07 ns; the flow changes were dropped"
2026-12-25,mahlab_rx,r9,bist,-0.498,-0.892,0.101,,,156303,on r9's partition views; slow corner alone
2026-12-25,mahlab_rx,r9,route_global,-1.250,-26.925,-1.627,1287,,162989,"not finished: the incremental global route stopped with GRT-0232 after 17 minutes, and after repair about 1,300 gcells of overflow stayed in the east band between the partition and the framer pads; u_fmt_out paths at -1.25 ns; stopped before detailed routing"
2026-12-25,mahlab_rx,r9t1,route_global,0.088,0.000,0.530,0,,162131,"on r9's partition views, flow of c1e81c6: the repair's buffers legalized without padding; the stage's metrics file read 4,588 from an earlier run's congestion report, and the router reported no congestion"
2026-12-25,mahlab_rx,r9t1,route,,,,,0,162180,
2026-12-25,mahlab_rx,r9t1,finish,-0.679,-0.679,0.403,,,162180,"one endpoint: u_chip_regs/result_fail_any's next-state loop, 2 mm from the register at its south pad and back; whole sign-off run recorded"
2026-12-25,mahlab_rx,r9t2,finish,-0.156,-0.156,0.425,,,162790,"scratch build with four threads: the BIST result registers' next-state gates beside them; worst u_fmt_out queue_head to stage_data, +0.214 ns at global route"
2026-12-25,mahlab_rx,r9t3,route_global,0.501,0.000,0.397,0,,162864,scratch build with four threads: and setup repaired to a 0.5 ns margin on global-route wires
2026-12-25,mahlab_rx,r9t3,finish,0.061,0.000,0.410,,,162924,setup and hold met at finish on r9's partition views
2026-12-25,rx_dsp,r10,place_global,-0.257,-3.963,-0.611,,,979611,ACS difference through two carry-save rows and one adder (RTL b442ca4)
2026-12-25,rx_dsp,r10,place_detail,-0.408,-5.478,-0.607,0,,1014698,
2026-12-25,rx_dsp,r10,cts,-0.554,-4.648,0.023,,,1104042,worst paths in the FFE's LMS update; the decoder's ACS no longer among them
2026-12-25,rx_dsp,r10,route_global,-0.960,-60.284,0.005,0,,1116520,"u_ffe g_lms[3] operand to part_high, and coef_lo_rdata to the coefficient write data"
2026-12-25,rx_dsp,r10,route,,,,,32,1117005,routed slack -1.60 ns extracted
2026-12-25,rx_dsp,r10,eco_1,,,,,0,1120886,"20 SRAM input pins and 69 ports buffered; estimate -0.46 ns, -1.29 ns once routed and extracted"
2026-12-25,rx_dsp,r10,eco_2,,,,,0,1121158,4 more SRAM input pins buffered; estimate -0.30 ns
2026-12-25,rx_dsp,r10,finish,-0.528,-4.765,0.051,,,1121158,"slow corner with sign-off's capacitance scale; worst u_ffe g_lms[3] operand[9] to part_high[20], a multiplier on single-drive XOR cells; its netlist had 19 output-port buffers looped through a shared name, found by sign-off's structure check, so its sign-off was stopped"
2026-12-25,rx_dsp,r10e,eco_1,,,,,0,1121365,"from r10's routed database, ECO setup margin 0.3 ns: estimate -0.21 ns, -1.35 ns once routed and extracted"
2026-12-25,rx_dsp,r10e,eco_2,,,,,0,1121673,estimate -0.18 ns
2026-12-25,rx_dsp,r10e,finish,-0.398,-3.182,0.052,,,1121673,the 0.3 ns ECO margin is kept for r11
2026-12-25,mahlab_rx,r10,route_global,0.280,0.000,0.444,0,,159749,on r10's partition views
2026-12-25,mahlab_rx,r10,finish,0.301,0.000,0.390,,,159803,router markers 0; setup and hold met at finish
2026-12-25,rx_dsp,r11,eco_1,,,,,0,1121343,"release run of c8053cc from r10's routed database (same stamps): output-port buffers on their own nets, ECO setup margin 0.3 ns; 20 SRAM input pins and 69 ports buffered; estimate -0.21 ns, -1.31 ns once routed and extracted"
2026-12-25,rx_dsp,r11,eco_2,,,,,0,1121617,3 more SRAM input pins buffered; estimate -0.21 ns
2026-12-25,rx_dsp,r11,finish,-0.516,-3.505,0.044,,,1121617,worst u_ffe g_lms[3] operand[9] to part_high[20]; then coef_lo_rdata to the coefficient write data at -0.19 ns
2026-12-25,mahlab_rx,r11,route_global,0.077,0.000,0.349,0,,160683,on r11's partition views
2026-12-25,mahlab_rx,r11,finish,0.335,0.000,0.403,,,160721,router markers 0; the route stage's antenna count 2
2026-12-25,rx_dsp,r12,route_global,-0.960,-60.284,0.005,0,,1116520,clean rebuild of c8053cc on the new machine; every stage repeats r10 and r11
2026-12-25,rx_dsp,r12s,route_global,-0.851,-22.949,-0.016,0,,1116025,scratch from r12 placement: useful skew for 219 registers on 91 leaves at the clock tree; worst still lane-3 part_high[20]
2026-12-25,rx_dsp,r12,finish,-0.516,-3.505,0.044,,,1121617,"equal to r11: lane-3 part_high at -0.516 ns, and six u_coef_mid A_BIST_DIN slews of 0.61 ns in the flow's own finish report"
2026-12-25,rx_dsp,r12e,eco_1,,,,,0,1121546,from r12's routed database with 34 SRAM input drivers sized to drive 4 (0.4 ns bar) and 16 pins buffered
2026-12-25,rx_dsp,r12e,finish,-0.484,-2.753,0.050,,,1121833,no slew over the limit at finish; one reset tree buffer drives 8 buffers and 2 antenna diodes (fanout 10 against 8)
2026-12-25,mahlab_rx,r12t,route,,,,,0,160767,on r12's partition views with the top fixes of aeb0547 and c62267f; two antenna rounds after detailed routing left no net
2026-12-25,mahlab_rx,r12t,finish,0.535,0.000,0.397,,,160767,setup and hold met at finish
2026-12-25,rx_dsp,r13,place_global,-0.803,-13.184,-0.590,,,981384,"release run from an empty build folder: BIST start after the memory initialization (RTL f2f69fd), useful skew at the clock tree, SRAM input drivers sized in the ECO"
2026-12-25,rx_dsp,r13,place_detail,-0.371,-5.251,-0.590,0,,1017060,
2026-12-25,rx_dsp,r13,cts,-0.427,-2.329,0.046,,,1106958,useful skew for 209 registers on 89 leaves
2026-12-25,rx_dsp,r13,route_global,-0.671,-18.230,-0.041,0,,1116627,hold -0.041 ns left to the ECO's hold repair
2026-12-25,rx_dsp,r13,route,,,,,1,1117046,routed slack -1.05 ns extracted; 1 marker and 1 antenna net left to the ECO
2026-12-25,rx_dsp,r13,eco_1,,,,,0,1120339,"30 SRAM input drivers sized, 26 pins and 70 ports buffered; -0.06 ns estimated, -0.05 ns once routed and extracted"
2026-12-25,rx_dsp,r13,eco_2,,,,,0,1120628,+0.14 ns estimated
2026-12-25,rx_dsp,r13,finish,-0.134,-0.134,0.051,,,1120628,"one endpoint, u_tcm_dec product1; a buf_1 from eco_2's long-wire repair carries eight antenna diodes to u_coef_lo A_BIST_ADDR[5] (1.24 ns of slew, fanout 10)"
2026-12-26,rx_dsp,r14a,eco_1,,,,,0,1121127,"from r13's route; 22 clock pins moved to leaves, 2 registers skewed; -0.06 ns estimated, -0.67 ns and hold -1.18 ns once extracted (the decoder's clock gate moved with the flops)"
2026-12-26,rx_dsp,r14a,eco_2,,,,,0,1125853,"253 hold misses repaired, 7 registers skewed; -0.07 ns estimated"
2026-12-26,rx_dsp,r14a,finish,-0.113,-0.310,0.006,,,1125853,"rst_n into u_gate_ffe's enable and coefficient write data; sign-off: electrical pass, clock pin slew 72 ps, port skew 1.18 ns"
2026-12-26,rx_dsp,r14a,eco_3,-1.205,-396.29,0.051,,0,,third pass: a dlygate4sd2_1 taken for a fanout buffer in the reset tree; not kept
2026-12-26,mahlab_rx,r14a,finish,-0.098,,0.219,,,,"on r14a's views: scan hand-over latch into the partition's scan_in[1]; sign-off with the scan-input exception: setup +0.247 ns, BIST hold -0.106 ns (fe_data[0])"
2026-12-26,rx_dsp,r14b,eco_1,,,,,0,,"flip-flops only, delay cells out of the design repair: 21 clock pins moved, 2 registers skewed; -0.29 ns and hold -0.11 ns once extracted"
2026-12-26,rx_dsp,r14b,eco_2,,,,,,,"stopped in setup repair, RSZ-0074; with repair going on without rebuffering (r14c), a segmentation fault"
2026-12-26,rx_dsp,r14d,eco_2,,,,,,,"clock pins kept to flip-flops, delay cells allowed: the second pass stopped again with RSZ-0074; the flow went back to r14a's commands"
2026-12-26,mahlab_rx,r14,finish,0.112,0.000,0.201,,0,159538,"on r14a's partition views, BIST hold margin 0.1 ns (0.25 ns overflowed the global route by 82); sign-off: crossings pass, hold -0.086 ns in shift and bist"
2026-12-26,rx_dsp,r15,eco_1,,,,,0,1121127,"from r13's route with fresh global routes in each pass: 7 clock pins moved (flip-flops on tree buffers), 2 registers skewed; -0.06 ns estimated, -0.01 ns and hold -0.03 ns once extracted"
2026-12-26,rx_dsp,r15,eco_2,,,,,0,1121381,"22 cells changed, no register skewed; +0.14 ns estimated"
2026-12-26,rx_dsp,r15,finish,0.061,0.000,0.051,,,1121381,"sign-off (stopped before drc): every check that ran passed but clocks, port skew 0.558 ns on u_ffe/g_lms[3].part_high[20] (two ECO skew buffers under the tree's three)"
2026-12-26,mahlab_rx,r15,finish,,,,,0,,"on r15's views: sign-off clock pin slew 150.54 ps at u_fe_rx/u_fifo.memory[4][10], 1,221 um from its driver with one reach buffer"
2026-12-26,mahlab_rx,r15c,finish,0.173,,0.052,,0,159703,"reach buffers every 300 um at most; sign-off --only: slack, clocks, crossings, electrical, constrained, exceptions, antenna, parasitics pass"
2026-12-26,rx_dsp,r16,eco_1,,,,,0,1121098,"as r15, with useful skew kept 0.1 ns inside the port skew bound: 1 register skewed, u_ffe/g_lms[3].part_high[20] left 0.294 ns after the mean"
2026-12-26,rx_dsp,r16,eco_2,,,,,0,1121397,33 cells changed
2026-12-26,rx_dsp,r16,finish,0.050,0.000,0.050,,,1121397,the run's partition; sign-off below
2026-12-26,mahlab_rx,r16,finish,0.150,,0.062,,0,,"on r16's views: sign-off port skew 0.570 ns in bist at slow, u_fe_rx/beat_data[0] before the mean"
2026-12-26,mahlab_rx,r16b,eco_shift,,,,,0,,"test clock balance to the group's mean on routed wires: 5 buffers; sign-off beat_data[5] 0.541 ns after the mean, bist setup -0.186 ns on a scan lockup path"
2026-12-26,mahlab_rx,r16c,eco_shift,,,,,0,160495,"front-end port registers centred on the mean: 2 buffers, 15 hold buffers"
2026-12-26,mahlab_rx,r16c,eco_bist,,,,,0,160593,6 hold buffers
2026-12-26,mahlab_rx,r16c,finish,0.145,,0.060,,0,160593,"the run's top; sign-off --only: slack, clocks (bist port skew 0.331 ns), crossings, electrical, constrained, exceptions, antenna, parasitics pass"
2026-12-27,rx_dsp,r18,cts,-0.263,-1.241,0.043,,,1106612,"gates take their taps' common delay ahead of their clock pin (bist 10, ffe 4, regs 8, snr 13 buf_2), balance set again after legalization; rst_n's four logic loads on a buffer of their own"
2026-12-27,rx_dsp,r18,route_global,-0.802,-14.568,0.036,0,,1116685,"global route repair; r17 -0.967 ns, TNS -65.1 ns"
2026-12-27,rx_dsp,r18,route,,,,,14,1117121,detailed route
2026-12-27,rx_dsp,r18,eco_1,,,,,0,1120893,"first ECO pass: 381 cells, 903 nets"
2026-12-27,rx_dsp,r18,eco_2,,,,,0,1121094,"second ECO pass: 17 cells, 62 nets"
2026-12-27,rx_dsp,r18,finish,0.070,0.000,0.050,,,1121094,"sign-off whole: FAIL, 27 passed; setup +0.070 ns, hold +0.050 ns; port skew 0.519 ns, 20 registers behind the clock tree stage's useful skew; slack failed only on r17's pending row"
2026-12-27,mahlab_rx,r18b,cts,-0.114,-0.114,-0.084,,,137902,"ring taps on r18's views: 16 core, 5 front end, 65 delay cells; partition balance 6 cells, front-end balance 8"
2026-12-27,mahlab_rx,r18b,bist,-0.309,-0.309,0.104,,,154300,"trial route without overflow (r17's top on its views stopped here); estimate -0.309 ns at the root gate's enable, +0.18 ns once extracted in the BIST ECO"
2026-12-27,mahlab_rx,r18b,route,,,,,0,159344,detailed route
2026-12-27,mahlab_rx,r18b,finish,0.183,0.000,0.254,,,159402,buf_8 ring taps; own clock slew passes (140 ps at slow)
2026-12-27,rx_dsp,r18c,eco_1,,,,,0,1120771,"r18's ECO passes again with the late skewed registers moved up a stage: 79 registers, 23 stages removed; 381 cells, 926 nets"
2026-12-27,rx_dsp,r18c,eco_2,,,,,0,1121129,"6 registers moved up; 35 cells, 101 nets"
2026-12-27,rx_dsp,r18c,finish,0.067,0.000,0.050,,,1121129,"sign-off --only slack, clocks, electrical, corners, parasitics: port skew 0.485 ns, setup +0.067 ns, hold +0.050 ns"
2026-12-27,mahlab_rx,r18d,finish,0.100,0.000,0.271,,,159527,"on r18c's partition, the SPI inverter on the mux's root buffer: spi_miso 0.255 ns earlier than in r18b; own clock slew 139 ps at slow"
2026-12-27,rx_dsp,r19,finish,0.067,0.000,0.050,,,1121129,"release 1.2: fresh clone of 66c8e5f, empty build folder, eight threads; database equal to r18c's; sign-off --release PASS, 30 checks (again on b58bf97 with the record)"
2026-12-27,mahlab_rx,r19,finish,0.100,0.000,0.271,,,159527,"release 1.2: database equal to r18d's; sign-off --release failed record alone on 66c8e5f (wire length 3.1% under release 1.1's), sign-off --release PASS on b58bf97 with the record, 31 checks; own checks pass, clock slew 139 ps at slow"
2026-12-27,rx_dsp,r21,noise_alarm,-1.360,,0.050,,0,1129346,"noise alarm ECO transplant on release 1.2's routed partition (r20's): 28 registers, 592 gates, 343 isolation buffers, 3 branches, 208 cells removed; slack on its extracted parasitics"
2026-12-27,rx_dsp,r21,noise_alarm_repair_1,0.020,,0.050,,0,1129890,"one repair pass on the transplant's parasitics, useful_skew_29_2 from buf_2 to buf_4 in place; slack before routing; 1 antenna net left"
2026-12-27,rx_dsp,r21,noise_alarm_antenna,,,,,0,1129896,"1 diode on eco_net_isolate_307, 0 antenna nets"
2026-12-27,rx_dsp,r21,finish,0.067,0.000,0.049,,,1129896,"release 1.3: own clock slew 149 ps at slow (r20: 158 ps)"
2026-12-27,mahlab_rx,r21,finish,0.100,0.000,0.271,,,159527,"release 1.2's top database on release 1.3's partition views; sign-off --release failed levels alone, on the partition's port-skew FAIL"
2026-12-28,rx_dsp,r22,route_global,-0.627,-17.902,0.039,0,,1125077,"RTL repairs of issue 28 laid out from synthesis on a new machine"
2026-12-28,rx_dsp,r22,eco_2,-0.277,-0.277,0.051,,0,1129422,"extracted after the second ECO pass; u_ffe/g_lms[3].part_high[20] behind an xnor2_1 at 0.66 ns of slew"
2026-12-28,rx_dsp,r22,finish,-0.204,-0.204,0.051,,0,1129524,"after the load-split stage in two rounds (4 splits and 12 earlier launches, then 1 and 2); not signed off"
2026-12-28,mahlab_rx,r22,finish,-0.270,-0.270,0.317,,,162189,"on an SPI slave variant since replaced; bist_busy_q into the partition's root clock gate; not signed off"
2026-12-28,rx_dsp,r23,finish,0.110,0.000,0.051,,0,,"load-split stage sizes cells by their endpoints' slack on extracted parasitics (r22: -0.204 ns); sign-off whole PASS, 30 checks; own clock slew 150.1 ps at the decoder gate's trunk buffer"
2026-12-28,mahlab_rx,r23,finish,0.133,0.000,0.420,,,,"u_chip_regs/bist_busy_q clocked 0.441 ns earlier from an ancestor net (r22: -0.270 ns); own clock slew up to 158 ps at 12 SPI leaf pins"
2026-12-28,rx_dsp,r24,route_global,-0.627,-17.902,0.039,0,,1125077,"commit a002f5a from synthesis in an empty build folder on a new machine"
2026-12-28,rx_dsp,r24,eco_split,-0.060,,0.050,,0,1129517,"clock pin slew step: 3 clock buffers resized, worst 150.1 ps to 142.9 ps; 9 cells sized, 5 load splits, 12 earlier launches"
2026-12-28,rx_dsp,r24,finish,0.081,0.000,0.051,,0,1129540,"second load-split round: 6 cells sized, 2 earlier launches; release 1.4, sign-off --release PASS, 30 checks"
2026-12-28,mahlab_rx,r24,route_global,0.000,0.000,0.316,0,,161228,"on r24's partition views; 0.000 ns is the lockup latch scan_3_handover borrowing"
2026-12-28,mahlab_rx,r24,finish,0.000,0.000,0.465,,,161255,"release 1.4: sign-off --release PASS, 31 checks; +0.170 ns at the worst flip-flop or gate (the partition's root clock gate)"
2026-12-29,rx_dsp,r25,finish,0.081,0.000,0.051,,0,1129540,"release 1.4 rebuilt from synthesis on 83c41c1; r24's figures and routed picture; clock slew 0 of 11,588 pins over, 144 ps"
2026-12-29,mahlab_rx,r25,finish,0.000,0.000,0.465,,,161255,"release 1.4 rebuilt; r24's figures and routed picture; clock slew with the pads' core pins judged: 3 over at slow func (u_pad_core_clk/p2c 192.1 ps), 1 in shift and bist"
