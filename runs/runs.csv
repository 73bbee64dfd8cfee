run,date,commit,lanes,stage,cells,registers,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
r01a,2026-12-22,8a16c86,1,synthesis,74927,7867,-3.218,-4061.7,,,,2892444,first count; Jacobi phase vectoring misses by 3.2 ns
r01b,2026-12-22,8a16c86,2,synthesis,114860,9031,-4.939,-8027.9,,,,3179285,first count; LANES=1 chosen
r02a,2026-12-22,e63d6ff,1,synthesis,60347,8822,-2.236,-1404.3,,,,2804414,Jacobi at two micro-rotations a cycle; step 20 cycles
r02b,2026-12-22,af40c18,1,placement,60347,8822,0.805,0,,178,,3017999,placed at ss; scan swapped; ideal clocks
r03a,2026-12-23,2a81346,1,route,78245,8822,0.430,0.0,0.100,27,0,,flow figures at global route; gated branches 1 to 2 ns late; clk_core skew 1.97 ns at ss
r03b,2026-12-23,2a81346,1,final,77079,8822,0.503,0.0,0.085,38,0,,sign-off slack 36 of 36; clk_core skew 1.49 ns at ss; port window 0.40 ns
r03c,2026-12-23,2a81346,1,final,77128,8822,0.568,0.0,0.061,130,0,3052655,sign-off slack 36 of 36; clk_core insertion 4.21 and skew 1.13 ns at ss; SRAM capture ahead by 0.09 ns or more
r04a,2026-12-23,b1c6fbb,1,route,,8822,0.38,,0.100,,,,r03c flow on six threads; clk_core 2.89 to 4.44 ns and skew 1.55 ns at ss extracted
r04b,2026-12-23,b1c6fbb,1,cts,,8822,0.09,,0.100,,,,gated trees built first then main trees; insertion 5.1 to 7.4 ns at ss on estimates; rejected
r04c,2026-12-23,b1c6fbb,1,cts,,8822,-0.23,,0.100,,,,capture registers at their pins with no dout repeater; tree cells moved to loads; insertion 5.0 to 7.6 ns at ss on estimates; rejected
r06a,2026-12-23,b1c6fbb,1,final,76680,8822,0.923,0.0,0.051,6,0,3046952,clock leaves moved into their registers' region; sign-off tt clock slew 113.8 ps worst and 0 pins over; port window 0.63 ns at ss
r06b,2026-12-23,b1c6fbb,1,final,78153,8822,0.689,0.0,0.050,71,0,3059902,r06a with early gated branches judged against the mean of all registers; clocks pass; 25 pins over 0.75 ns of slew at ss
r06c,2026-12-23,b1c6fbb,1,final,78864,8822,0.751,0.0,0.089,19,0,3052770,r06b with strongest drivers on branches that take hoisted gates and a clk_axi root buffer; slack electrical and clocks pass; clk_core insertion 4.06 and skew 0.89 ns at ss extracted
r06d,2026-12-23,b1c6fbb,1,cts,,8822,0.09,,0.100,,,,r06c with capture registers at their SRAM pins; main tree 3.3 to 3.7 ns deep; insertion 6.3 ns at ss on estimates; rejected
r07a,2026-12-23,2a81346,1,signoff,60586,8822,0.624,0,0.066,,0,709528,whole sign-off: FAIL on structure crossings clocks electrical record
r07b,2026-12-23,5237d91,1,signoff,60586,8822,0.751,0,0.089,,0,709528,whole sign-off: SIGNOFF PASS; own clock report fails insertion 4.061 and skew 0.893 ns at ss
r08,2026-12-23,74bae9a,1,signoff,60358,8822,0.697,0,0.075,,0,720251,whole sign-off: SIGNOFF PASS; placed netlist proved equal register by register; own clock report fails insertion 4.488 and skew 1.107 ns at ss
r09a,2026-12-23,4fc46e1,1,route,,8822,0.27,,0.100,12,,,r07b flow on four threads; clk_core 3.38 to 4.49 ns and skew 1.11 ns at ss extracted; placement differs from eight threads
r09b,2026-12-23,4fc46e1,1,route,,8822,0.62,,0.100,11,,,root kept at the pin; gates at their registers; skew bound 0.45 ns; registers 2.92 to 3.84 ns; two macros ahead of their captures; rejected
r09c,2026-12-23,4fc46e1,1,route,,8822,0.55,,0.100,14,,,r09b with gate feeds from the root and late branches counted twice; clk_core 2.56 to 3.30 ns and skew 0.735 ns at ss extracted
r09d,2026-12-23,4fc46e1,1,route,,8822,0.55,,0.100,10,,,r09c with clkbuf_16 SRAM clocks moved to earlier leaves; skew 0.664 ns at ss extracted
r09e,2026-12-23,3470479,1,final,77951,8822,0.854,0,-0.003,11,0,3059135,SRAM clocks aimed 0.2 ns after their captures; clock script passes (2.57 to 3.14 ns and skew 0.563 ns at ss); sign-off hold at ff misses by 3 ps on cir_data[3]
r09f,2026-12-23,598beb4,1,final,77915,8822,0.993,0,0.123,13,0,3055112,r09e with hold margin 0.15 ns; clock script passes (2.57 to 3.12 ns and skew 0.551 ns at ss and 0.323 ns at ff); slack electrical and clocks pass
r10a,2026-12-23,5237d91,1,eco,,8822,0.751,0,0.089,,0,,base layout of r07b at the ECO budgets with the pins unmoved; adc_out +2.512 and cir +3.075 ns setup at ss; slack electrical clocks pass
r10b,2026-12-23,,1,eco,,8822,0.757,0,0.089,,0,,ECO with chain cells spread evenly (scripts before 7bbc235); electrical fails 0.7545 ns slew at u_adc_east.q[189] Q; frozen lists 568 moved cells
r10c,2026-12-23,7934dcc,1,eco,,8822,0.757,0,0.089,,0,,ECO: adc_out on the north edge; 0 cells added 568 moved 0 resized 762 nets rerouted; adc_out +2.833 ns at ss; slack electrical clocks frozen sdc pass
r10d,2026-12-23,0cbbbc4,1,eco,,8822,0.697,0,0.075,,0,,ECO on the base of r08: whole sign-off stopped after electrical failed on 22 adc_out pins (worst 1.017 ns slew at ss behind buf_1 hold buffers)
r10e,2026-12-23,2c04604,1,eco,,8822,0.993,0,0.123,,0,711875,ECO on the base of r12: whole sign-off SIGNOFF PASS; 0 cells added 540 moved 102 resized 733 nets rerouted; adc_out +2.928 ns at ss
r10f,2026-12-23,2c04604,1,eco,,8822,0.939,0,0.040,,0,715300,ECO on the base of r14: whole sign-off SIGNOFF PASS; 0 cells added 543 moved 102 resized 738 nets rerouted; adc_out +2.840 ns at ss
r12,2026-12-23,36fe050,1,signoff,60358,8822,0.993,0,0.123,,0,711870,whole sign-off: SIGNOFF PASS; own clock report with the kit's max RC rules fails skew 0.622 ns at ss (insertion 3.314 ns)
r13c,2026-12-23,,1,final,,8822,0.68,,,,,,r12 placement; deeper clock gates fed from the root; mixed clock leaves moved; SRAM model with a wire term; skew 0.704 ns at ss max RC (SRAM clk1 3.484 ns); port window +0.303 ns; rejected
r13e,2026-12-23,,1,final,,8822,0.63,,,13,,,r13c with SRAM clocks on branch nets where no leaf serves; skew 0.541 ns at ss; g_antenna[2] bank 1 clk1 3 ps before its capture; rejected
r13f,2026-12-23,36dddb8,1,final,,8822,0.939,0,0.040,4,0,3058534,r13e without the wire term; clock script passes (2.78 to 3.33 ns and skew 0.545 ns at ss max RC; 0.257 ns at ff); port window +0.356 ns; SRAM lead 0.073 ns ss 0.043 ns ff; slack electrical and clocks pass
r14,2026-12-23,36dddb8,1,signoff,60358,8822,0.939,0,0.040,,0,715292,whole sign-off: SIGNOFF PASS; own checks pass; clock skew 0.545 ns at ss with the kit's max RC rules
r15a,2026-12-23,74bae9a,1,synthesis,60358,8822,-2.903,-1814.8,,,,526193,frozen RTL timing-driven as the layout builds it; standard cells only (60366 with the 8 macros); Jacobi solver 36871; per-unit sum is the corrected plan
r15b,2026-12-23,558bd42,1,synthesis,38722,8822,-44.328,-47294.6,,,,454050,frozen RTL area-mapped at a 1 us period; standard cells only; timing-driven mapping adds 21636 cells (35.8%) and 72143 um2 (13.7%); Jacobi solver 19267; not placed
r15c,2026-12-23,e63d6ff,1,synthesis,60339,8822,-2.236,-1404.3,,,,528106,RTL of run r02 with the script of r15a; standard cells only; reproduces r02a (60347 with the macros) and its Jacobi solver count of 36848
r18a,2026-12-23,b04225c,1,final,,8822,0.939,0,0.040,,0,,layout of r14 rebuilt; hook after global route sizes adc_in[51] hold delay cell back to buf_2 (flow 0.147 to 0.014 ns); flow final report +0.019 ns
r18b,2026-12-23,b6010dd,1,final,,8822,0.934,0,0.122,,0,,hold repaired again after the hook's design-rule repair; flow final +0.104 ns; flow on sign-off parasitics within 29 ps per endpoint (reference pin); slack electrical pass
r16a,2026-12-23,041a38b,1,final,,8822,,,,4,0,3058530,layout of b04225c rebuilt (r13f clock figures); SRAM read capture margin worst +0.702 ns ss +0.364 ns ff (bar 0.05; C estimated from the typical view); no port short; sign-off not run
r16b,2026-12-23,041a38b,1,eco,,8822,,,,,,,ECO on r16a; SRAM read capture margin worst +0.703 ns ss +0.364 ns ff; sign-off not run
r16c,2026-12-23,041a38b,1,final,,8822,,,,,,,failing input: antenna 2 bank 0 clk1 buffer moved to clk_core_centre_net in a copy of the r16a DEF; margin -0.568 ns ss -0.107 ns ff; clock script fails
r17,2026-12-23,8991db4,1,function,,,,,,,,,mutant survivors: 5 and 110 of the default draw and 13 of --seed 2 proved equal at frame control's outputs (make formal); 8 open; mutants 28/30 and 15/20 (default) and 28/30 and 18/20 (seed 2) before and after; bench 10.3 s of simulation
r19,2026-12-23,4cb6020,1,handoff,,8822,0.939,0,0.040,,,,hand-off views of both revisions: SPEF identical to sign-off; top read-back worst setup and hold within 0.023 ns of sign-off at ss tt ff (netlist and Liberty); 13 of 312 port-group figures beyond 0.05 ns; all Liberty outputs (hold -0.105 at ss; pessimistic); read-back fails
r20,2026-12-23,ecf15c4,1,handoff,,8822,0.939,0,0.040,,,,views of r19 read again; model output budgets now derated late for max and early for min and model arcs derated at the top; 0 of 312 port-group figures beyond 0.05 ns (model outputs within 0.010); read-back passes
r21a,2026-12-23,272bfa7,1,signoff,60358,8822,,,,,,,release attempt: both sign-off runs refused --release with --record (SIGNOFF ERROR); own checks and views passed; read-back failed for want of the sign-off reports
r21b,2026-12-23,c2c6d46,1,signoff,60358,8822,0.934,0,0.122,,0,715292,release 1.0 from a clean checkout: SIGNOFF PASS with --release for base and ECO; own checks; views and read-back pass (336 figures within 0.050 ns); 5879 s
r22,2026-12-23,fff6908,1,power,77767,8822,,,,,,715292,release 1.0 base power at ss on the workload 113.22 mW: SRAMs 61.04 (24.00 of it the specification's allowance); ungated flops 18.47; clock tree 12.68; rebuffers 12.29; IR 6.93 mV; gating idle SRAM clocks would save 18.7 mW (typical view estimate)
r23,2026-12-23,fa1c622,1,handoff,,8822,0.934,0,0.122,,,,release 1.0 layout: hand-off SDC per mode and corner with sign-off's reference pins (within 0.7 ps); read-back grounds the coupling caps that the top dropped on 93 port nets; worst netlist figure 0.049 to 0.001 ns (AXI input hold at ff -0.049 to 0.000); model 0.008; 360 figures pass
r24,2026-12-23,19cb25c,1,signoff,,,,,,,,,IR feed points written by make from the floorplan DEF into the build folder for both configurations; committed file removed; same 260 points on the 1.0 die and IR drop 0.43% (power and ir groups); old file fails with 260 faults against a floorplan at 52% utilization (3383.68 x 1691.84 um)
r25,2026-12-23,8130afb,1,hold,,8822,0.934,0,0.150,,0,,hold repaired after detailed routing on sign-off's parasitics (make hold): sign-off hold at ff +0.12209 to +0.15019 ns and setup at ss +0.934 unchanged; 51 buffers added and 1 cell sized; 0 router violations and 0 antenna nets; trials: default repair 566 buffers and 415 sized (r25a) and constraints of both corners +0.14889 ns (r25b); ECO unchanged at 543 moved and 102 resized and passes slack electrical frozen routing antenna; only those groups run
r27a,2026-12-23,ecdd72d,1,synthesis,60358,8822,-2.903,-1814.8,,,,526193,release 1.0 RTL rebuilt; 2215 enable flops without reset and 150 with one; 27 clock gates; standard cells only
r27b,2026-12-23,283209c,1,final,59194,8820,,,,,,,a gate for every Jacobi word and the lane's pair registers; clock script fails: insertion 3.604 ns and skew 0.750 ns at ss; rejected
r27c,2026-12-23,e67decf,1,final,58416,8820,,,,,,,68 gates with the detector and covariance and MUSIC words; skew 0.764 ns at ss (eigenvector element behind a 31-gate feed at 3.491 ns); rejected
r27d,2026-12-23,,1,final,58416,8820,,,,,,,r27c with feeds split to 8 gates; root buffer 0.165 ns later; insertion 3.567 ns and skew 0.717 ns at ss; rejected
r27e,2026-12-23,8d00b8b,1,final,58416,8820,0.955,0,0.115,,,701340,feeds split to 16 gates and gated branches within 0.05 ns; 2.819 to 3.404 ns and skew 0.586 ns at ss; 111.1 mW; electrical fails on scan_in[4] with no port buffer
r27f,2026-12-23,,1,final,58416,8820,,,,,,,r27e with scan input buffers at the stitch; placement changed; insertion 3.881 ns and skew 0.879 ns at ss; rejected
r27g,2026-12-23,92117ad,1,final,58416,8820,0.852,0,0.120,,0,701420,r27e with scan input buffers before global routing; 2.821 to 3.408 ns and skew 0.587 ns at ss; 111.2 mW; placement power slack electrical pass; goals not met
r26c,2026-12-23,132aa4e,1,final,59841,8822,0.72,0,,,0,3061168,SRAM clock gates (16) on both pins of each macro; power 95.836 mW at ss against 113.217 (macros -18.711 mW; clock network +1.177); clock script fails: skew 0.607 ns at ss (limit 0.6) with insertion 2.757 to 3.364 ns; capture margin +0.670 ss +0.338 ff; reset-x and scan pass; mutants 27/30 15/20 with survivor 17 proved; timing layout and deck sign-off not run
r28,2026-12-23,e6147b8,1,grt,53646,8822,0.527,0,0.145,,,714326,synthesis at aim 1.10 and maximum effort on the release RTL: 60366 to 53646 cells; placement -0.121 ns; placement settings within the spread of draws; cell area at global route
r29a,2026-12-24,84738b4,1,signoff,53411,8820,0.529,0,0.150,,,702015,joined clock gates (84) with one feed root: SIGNOFF FAIL: slew 0.761 ns on the feed root net and an SRAM clock pin; routing check killed for memory while other runs shared the machine
r29b,2026-12-24,aef333a,1,signoff,53411,8820,0.678,0,0.1495,,0,712152,recorded sign-off of release 1.1: SIGNOFF OPEN base and ECO (cell-area goal pending); power 92.54 mW; clock 3.335 ns insertion and 0.588 ns skew; own checks pass
r30,2026-12-24,e602cef,1,handoff,,8820,0.678,0,0.1495,,,,release 1.1 views of r29 read back in func and shift mode without rebuilding; 720 figures pass (360 each); worst 0.025 ns in both modes (rst_axi input hold at tt netlist); shift setup within 0.003 ns (model) and 0.001 ns (netlist); shift hold equal to func; a shift SDC with res_ready max input delay raised 0.1 ns fails
r31a,2026-12-24,91bdf3d,1,mutants,,8475,,,,,,,shared vectoring candidate: sign-off mutants 25 of 30 (bar 26) and control 15 of 20; new survivor antenna 1 Q-sum saturation (antenna_buffer line 178) missed by the locked bench; kept out of the freeze
r31b,2026-12-24,373204e,1,mutants,,8820,,,,,,,release 1.1 RTL with sign-off 1.6d: mutants 26 of 30 and control 15 of 20 (baseline of r31a)
r31c,2026-12-24,91bdf3d,1,grt,53809,8475,0.560,0,0.1437,,,677216,candidate at synthesis aim 1.00 maximum effort: placed +0.444 ns; 13371 rebuffers; 1463 remapped
r31d,2026-12-24,a4777d4,1,grt,51543,8475,0.222,0,0.1478,,,663687,candidate at aim 1.05: placed -0.004 ns; 13404 rebuffers; 2561 remapped; least area; taken for the layout
r31e,2026-12-24,91bdf3d,1,grt,48970,8475,0.585,0,0.1419,,,673168,candidate at aim 1.10: placed -0.294 ns; 14107 rebuffers; 5786 remapped
r31f,2026-12-24,91bdf3d,1,grt,48060,8475,0.391,0,0.1298,,,687165,candidate at aim 1.20: placed -1.404 ns; 15137 rebuffers; 9295 remapped
r31g,2026-12-24,6ba42b5,1,signoff,51535,8475,0.345,0,0.1466,,0,665620,candidate layout signed off without record: SIGNOFF FAIL base and ECO on mutants (goal row unneeded; record figures moved); 90.22 mW; own checks fail: clock 3.633 ns and 0.811 ns at ss; reset-X (assertion on unknown data); read-back insertion +0.168 ns
r31h,2026-12-24,32f1f88,1,rtl,,8475,,,,,,,candidate range assertion judges known values only: reset-X passes on RTL and netlist; fails with the phase range narrowed to 21 bits
r31i,2026-12-24,c80d271,1,grt,53957,8820,0.707,0,0.1433,,,704532,frozen RTL at synthesis aim 1.08: placed +0.233 ns; within the draw spread of r29 (710246)
r31j,2026-12-24,c80d271,1,grt,52034,8820,0.584,0,0.1455,,,708304,frozen RTL at aim 1.12: placed -0.005 ns
r31k,2026-12-24,c80d271,1,grt,53377,8820,0.609,0,0.1446,,,706530,frozen RTL at aim 1.15: placed -0.263 ns
r31l,2026-12-24,c80d271,1,bench,,8820,,,,,,,scratch bench with a clip_antenna1 case (antenna 1 Q sum saturating at taps 222 and 223): catches the survivor of r31a (clipping fails with 6 errors) and passes without it
r32a,2026-12-24,4043978,1,cts,51543,8475,,,,,,,SRAM gates also on nets of the other polarity through an inverter (counted 0.10 ns) with delay buffers; macros -0.095 to +0.069 ns from their aim on placement estimates; inverted choices 0.04 to 0.10 ns early; not routed
r32b,2026-12-24,4043978,1,final,51543,8475,0.700,0,0.150,63,0,,inverter counted 0.03 ns; clock-tree report 3.470 to 2.842 ns and skew 0.627 ns at ss; capture lags a macro by 0.014 ns at ff; flow figures
r32c,2026-12-24,4043978,1,cts,51543,8475,,,,,,,clkinv_2 and one macro per net and two delay buffers at most; clk0 pins -0.008 to +0.037 ns after their captures at ff; not routed
r32d,2026-12-24,4043978,1,final,51543,8475,0.491,0,0.150,61,0,,clk0 pins aim 0.2 ns and a delay buffer under 0.03 ns at ff; clock-tree report 3.479 to 2.832 ns and skew 0.647 ns at ss; no capture lag; flow figures
r32e,2026-12-24,439856b,1,final,51543,8475,0.511,0,0.1495,55,0,,gated branches and free leaves judged again on global routes; clock-tree report 3.527 to 3.021 ns and skew 0.506 ns at ss; fails insertion by 0.027 ns only; sign-off slack electrical clocks pass; area is the design area with macros
r32f,2026-12-24,439856b,1,cts,51543,8475,,,,,,,r32e with tree cells resized from 0.2 ns of slew and capture leaves kept within 0.3 ns; skew 0.631 ns on global routes; not routed
r32g,2026-12-24,439856b,1,cts,51543,8475,,,,,,,r32e with the macros hung on global-route estimates; latest sink 3.747 ns on global routes; not routed
r32h,2026-12-24,a3fcf7a,1,cts,51543,8475,,,,,,,r32e with macros over 3.42 ns on global routes hung one tree cell higher and a measured delay cell; an inverter on a buf_6 branch net made the sinks below it 0.03 ns later; no macro moved with the guard; hook not kept; not routed
r32i,2026-12-24,a49e776,1,final,51543,8475,0.589,0,0.1497,67,0,687372,tree cells from the third level down above macros over 3.44 ns on global routes resized to the strongest (3 kept); clock-tree report passes with 3.435 to 2.987 ns and skew 0.449 ns at ss; sign-off slack passes; area is the design area with macros
r32j,2026-12-24,f0de3c0,1,signoff,51535,8475,,,,,,687372,release sign-off of r32i stopped after its first checks: the netlist reader refused the hook's inverter and net of one name (sram_clock_invert_1); the global-route repair had resized 9531 cells and rebuilt 2714 cones for 17 endpoints at -0.148 ns
r32k,2026-12-24,4dec5d2,1,signoff,51535,8475,0.361,0,0.1495,,0,673367,global-route repair keeps its cones and leaves out its finish: clock-tree report 3.432 ns and skew 0.437 ns at ss; own checks and read-back (720 figures) pass; SIGNOFF FAIL base and ECO on mutants (25 of 30) and one input buffer slew 0.797 ns at ss (input390 to u_cir_input.pin_data[43]); goal row unneeded; not recorded
r32l,2026-12-24,f87c01b,1,signoff,51535,8475,0.361,0,0.1495,,0,673372,hold stage repairs design rules on the extracted routed wires first (one buffer resized): every sign-off check of base and ECO passes but the mutant draw (25 of 30) besides the unneeded goal row and the unrecorded figures; own checks and read-back (720 figures) pass; 90.63 mW; not recorded
r33a,2026-12-24,978c19f,1,bench,,,,,,,,,clipping run with clip_snapshot_antenna0 to 3 (each antenna's I and Q sums saturating both ways at taps 222 and 223 in both banks): all 16 single-direction mutants of the saturated value fail it; sign-off mutants 26 of 30 and 15 of 20 on main and on the candidate (antenna 1 Q-sum survivor of r31a caught); bench 12.70 s cpu against 11.32 s on main
r33b,2026-12-24,b447c25,1,eco,51535,8475,,,,,0,673372,candidate commits on main laid out from an empty build folder in 563 s: netlist and final and ECO DEFs equal to run r32l byte for byte; clock-tree report 3.432 ns and 0.437 ns at ss; ECO 519 moved (82 resized) and 0 added; floorplan check 45.99% at the start
r33c,2026-12-24,b1f0504,1,signoff,51535,8475,0.361,0,0.1495,,0,673372,recorded sign-off of the release 1.1 freeze at 16fefe9 from an empty build folder: SIGNOFF PASS base and ECO with signoff/pending empty; own checks and read-back (720 figures) pass; 90.63 mW; mutants 26 of 30 and 15 of 20; figures in runs/signoff.csv
r34a,2026-12-24,b22eba2,1,formal,,,,,,,,,survivor 23 of the freeze (bank 1 port 0 enabled in every cycle) proved in buffer_write_miter with port 0 compared on writes only in 8 s; its bad input (bank 1 write pin stuck at 0) fails; the proof runner keeps only top-level a_* checks so the buffer miter's port checks and assumptions were never part of its proofs (listed)
r34b,2026-12-24,672a2c8,1,signoff,51535,8475,0.361,0,0.1495,,0,673372,release run of 1.1 from a clean checkout with an empty build folder in 2961 s: SIGNOFF PASS with the release bars for base and ECO within the record bar; own checks and read-back (720 figures; worst 0.010 ns) pass; netlist and final and ECO DEFs equal to run r33 byte for byte
r35a,2026-12-24,cb3740f,1,layout,51535,8475,,,,,,,uncommitted flow variant; spare clusters after global placement (43; reach 360 um): buffers of the later repair up to 555 um from a cluster
r35d,2026-12-24,cb3740f,1,layout,51535,8475,,,,,,675719,uncommitted flow variant; clusters before the tree with flops on the clock roots: routed clock tree 3.722 ns insertion and 0.811 ns skew at ss (limits 3.5 and 0.6)
r35g,2026-12-24,cb3740f,1,layout,51535,8475,,,,,,,uncommitted flow variant; clusters after the balance with flops on the nearest free leaf: far flops loaded their leaf and came to 3.730 ns
r35j,2026-12-24,cb3740f,1,signoff,51535,8475,,,,,,674827,uncommitted flow variant; flops within 200 um of a leaf driver: ECO sign-off failed the clock slew limit at tt (spare_20_0/CLK 160 ps over 150)
r35k,2026-12-24,e6551b1,1,signoff,51535,8475,0.297,0,0.1489,,0,675598,55 spare clusters with 36 flops on free leaves: SIGNOFF PASS base (30) and ECO (31) without release bars; clock 3.443 and 0.430 ns; spare reach of clusters with flops 970.8 um over 400 (open); CI passed (568 s)
r35l,2026-12-24,8d4d37e,1,signoff,51535,8475,0.296,0,0.1487,,0,675600,fix revision on the r35 layout: 14 spares and 36 nets rerouted with 0 cells added removed resized or moved; SIGNOFF FAIL (electrical: unbuffered NO_PATH wire 178 fF; frozen met4 and via3 on three nets; record); equiv rtl bench slack drc lvs and mutants pass
r36a,2026-12-25,a95032b,1,layout,51535,8475,,,,,,,uncommitted flow variant; all clusters placed before the tree so that their flops are its sinks: clock-tree report at 4_cts 4.250 ns insertion and 1.237 ns skew (an SRAM clk1 pin late)
r36b,2026-12-25,a95032b,1,layout,51535,8475,,,,,,,uncommitted flow variant; far spare flops on a clock buffer beside the nearest leaf driver 134 to 1295 um away: spares up to 3.961 ns at 4_cts
r36c,2026-12-25,9f9670d,1,signoff,51535,8475,0.327,0,0.1500,,0,676626,spare tree for 26 far flops; recorded: SIGNOFF PASS base (29) and ECO (30); D_core 371.2 um; clock 3.494 and 0.540 ns; three sign-offs side by side ran out of memory; fix SIGNOFF FAIL (23 passed)
r36d,2026-12-25,a39440f,1,signoff,51535,8475,,,,,0,676626,fix revision: SIGNOFF FAIL 28 passed (parasitics: one extended net read open; electrical: flag register 116 fF); DRC LVS routing equiv frozen and mask list pass
r36e,2026-12-25,4eb173b,1,signoff,51535,8475,,,,,,676626,fix revision stopped after electrical: slew 0.88 ns at the reset's new loads and 0.82 ns on the flag branch; parasitics equiv and frozen pass
r36f,2026-12-25,c96c9e9,1,layout,51535,8475,,,,,,,fix with the reset taken from its copy to scan_out[9]: the router stopped on the port left unconnected in its session; CI passed in a clean clone (437 s)
r36g,2026-12-25,6f89165,1,layout,51535,8475,,,,,,,fix with the port kept out of the routing session: a scratch extraction read the extended reset copy as open
r36h,2026-12-25,b336247,1,signoff,51535,8475,0.327,0,0.1427,,0,676629,fix revision: SIGNOFF FAIL 29 passed (electrical: reset register output 0.883 ns and flag copy 0.823 ns of slew at ss); 0 cells added removed resized or moved; 33 nets rerouted; frozen DRC LVS equiv parasitics and mask list pass
r37a,2026-12-25,ccafe4b,1,layout,51535,8475,,,,,,,uncommitted fix script variant; the extension pin slides 10 um a round along its met1 segment: each round met net820 on the next track and four rounds left a violation (FIX FAIL)
r37b,2026-12-25,682a1dc,1,layout,51535,8475,,,,,,,fix script with the reset repeated by a spare inverter from its inverted copy and the pin weighed over segments and tiers: routed in two rounds (34 nets); scratch extraction at ss: worst patch slew 0.698 ns and the flag copy 0.640 ns
r37c,2026-12-25,682a1dc,1,signoff,51535,8475,0.327,0,0.1427,,0,676629,recorded run of three levels: SIGNOFF PASS base (29) ECO (30) fix (30); fix 0 cells added removed resized or moved and 34 nets rerouted; masks mcon to met3; changed paths setup +5.747 ns and hold +0.226 ns; read-back 1080 figures within 0.005 ns
r37d,2026-12-25,346f3be,1,signoff,51535,8475,0.327,0,0.1427,,0,676629,release run of 1.2 from a clean checkout with an empty build folder (6460 s): SIGNOFF PASS with the release bars base (30) ECO (31) fix (31); own checks view check and read-back of all three revisions pass; DEFs and figures equal r37c
r38a,2026-12-25,a4d4172,1,signoff,51535,8475,,,,,,,RTL with the lane valid bit: flow of three levels to GDS (768 s) with every DEF equal to r37's byte for byte; partial sign-off of the base (lock design size bench coverage structure equiv gatesim mutants rtl): 10 passed; mutants 26 of 30 and 15 of 20 with r37's survivors
r38b,2026-12-25,13301ce,1,signoff,51535,8475,,,,,,,release run of 13301ce from a clean checkout: stopped during the base and ECO sign-off after its flow since the power-up check joined the own checks in bc90890; no verdict
r38c,2026-12-25,bc90890,1,signoff,51535,8475,0.327,0,0.1427,,0,676629,release run of bc90890 from a clean checkout with no lock folder beside it (9328 s): SIGNOFF PASS with the release bars base (29) ECO (30) fix (30) and lock not applicable; own checks with the power-up check view check and read-back pass; DEFs and figures equal r37d but coverage
r38d,2026-12-25,bc90890,1,signoff,51535,8475,0.327,0,0.1427,,0,676629,release run of 1.2.1 from a clean checkout beside the lock folder (7904 s): SIGNOFF PASS with the release bars base (30) ECO (31) fix (31); own checks with the power-up check on both RTLs view check and read-back pass; DEFs and figures equal r37d but coverage
