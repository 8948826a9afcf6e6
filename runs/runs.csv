run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
trial-1,rtl 903ab54,css_asap7,detailed placement,-0.0609,-0.154,-,-,-,-,-,first netlist; stopped at the unconstrained rst_n check
trial-1,rtl 903ab54,css_ihp,detailed placement,-0.570,-12.5,-,-,-,-,-,first netlist; stopped at the unconstrained rst_n check
trial-2,rtl 903ab54,css_asap7,detailed placement,0.0155,0,-,-,-,-,58425,test controls timed per domain
trial-2,rtl 903ab54,css_ihp,detailed placement,-0.420,-8.9,-,-,-,-,-,test controls timed per domain; all misses in the upset counter
trial-3,63eb8f8,css_asap7,detailed placement,0.0051,0,-,-,-,9653.7,64020,re-pipelined RTL; Vt RVT 78.1% LVT 16.2% SLVT 5.6%
trial-3,63eb8f8,css_ihp,detailed placement,-0.138,-0.138,-,-,-,1459320,88413,re-pipelined RTL; one endpoint in the upset flags
route-1,3ebe459,css_asap7,GDS,0.0118,0,0.0071,0,0,9858.8,130743,slow setup and fast hold from the flow's per-corner reports after fill; cell count includes fill and taps
route-1,3ebe459,css_ihp,GDS,0.0364,0,0.0639,10,0,1494320,205081,overflow 10 against the adjusted capacity of Metal2 to Metal5 and 0 against the tracks; cell count includes fill
s3-trial,0f30469 with every valid bit triplicated on IHP,css_asap7,GDS,0.0146,0,0.0087,0,0,-,-,placed at +18.7 ps; not merged
s3-trial,0f30469 with every valid bit triplicated on IHP,css_ihp,GDS,-0.207,-0.511,0.0546,-,0,-,-,placed at -0.523 ns; not merged
route-2,e2983a5,css_asap7,GDS,0.0081,0,0.0089,0,0,9747,127465,M9 pair every 21.6 um; netlist equal to that of 61320e4
route-2,e2983a5,css_ihp,GDS,0.0691,0,0.0663,1,0,1519725,-,copies of every protected bit 14.2 um apart and locked; overflow against the adjusted capacity
route-3,34326a1,css_asap7,GDS,0.0080,0,0.0089,0,0,9747,127465,M9 pair every 10.8 um; judged by the whole sign-off run signoff-2
route-3,34326a1,css_ihp,GDS,-0.0258,-0.111,0.0501,5,0,1524642,209087,upset count gated for 16 cycles after the compute reset; repeated with 5 and 4 routing threads with equal reports; judged by the whole sign-off run signoff-2
route-4,14279a1 with a setup margin of 0.1 ns,css_ihp,GDS,-0.0886,-0.665,0.0465,-,0,1524410,-,not kept: the margin made the final slack 63 ps worse
route-5,34326a1 with sign-off's capacitance factors in the layout's wire estimates,css_ihp,GDS,-0.4744,-4.07,0.0659,6,0,1527948,-,not kept: placed at -1.18 ns and repaired only to -0.56 ns at global routing
eco-1,c2ce275,css_ihp,GDS after two ECO rounds,0.0251,0,0.0728,-,0,1524825,209089,flow's figures; 27 cells resized and 13 hold buffers added on route-3; judged by the whole sign-off run signoff-3
route-6,080c0b6 without SECOND_ROUND_REBUFFER,css_ihp,GDS,-1.7385,-178.3,0.0589,10,0,1538647,-,sign-off's corner factors and the LEF's via resistance in estimates and stage reports; placed at -2.68 ns; sign-off read -1.656 ns before any ECO; not kept
route-7,080c0b6,css_ihp,GDS,-0.2647,-6.68,0.0748,9,0,1519573,-,as route-6 with the second round of placement repair buffering anew; placed at -1.56 ns; sign-off read -0.143 ns before any ECO
eco-2,2ff8ca0,css_ihp,GDS after two ECO rounds,-0.0284,-0.0526,0.0748,-,0,1523131,-,flow's figures; 271 cells resized and 301 buffers and inverters added on route-7; sign-off's slack check read +60.4 ps of setup and +74.3 ps of hold
clock-trial-1,24fbb19 with the taps balanced on placement estimates and each gate moved to its registers,css_ihp,global route,-,-,-,-,-,-,-,not kept: the padded west region came 0.8 ns after the engines once the trunk was routed
clock-trial-2,24fbb19 with each gate moved to the centre of its registers,css_ihp,global route,-0.323,-10.1,0.2018,-,-,-,-,not kept: the test path to engine 1's gate read -1.69 ns in the flow and repair stopped early
clock-1,24fbb19 with a tap buffer for each gate and a spread of 0.2 ns on IHP,css_asap7,GDS,0.0218,0,0.0092,-,0,9965,-,clk 296 to 381 ps in the flow
clock-1,24fbb19 with a tap buffer for each gate and a spread of 0.2 ns on IHP,css_ihp,GDS,-0.489,-17.3,0.0756,-,0,1516871,-,an engine's free-running registers 0.16 ns before its gated ones
clock-2,24fbb19 with a tap buffer for each gate,css_ihp,GDS,-0.0683,-0.156,0.0541,-,0,1522033,-,clk 1.36 to 1.68 ns in the flow
clock-3,24fbb19,css_asap7,GDS,0.0142,0,0.0080,-,0,9869,128075,clk 259 to 343 ps in the flow; sign-off of slack clocks and electrical passed at +20.6 ps setup and +6.6 ps hold
clock-3,24fbb19,css_ihp,GDS,-0.177,-4.77,0.0702,-,0,1516869,210222,clk 1.30 to 1.54 ns in the flow; sign-off read -159.2 ps setup and +58.0 ps hold before the ECO
clock-3-eco,981d3c0,css_ihp,GDS after two ECO rounds,-0.0223,-0.0962,0.0702,-,0,-,210178,flow's figures; 171 cells resized and 8 added on clock-3; sign-off of slack clocks and electrical passed at +31.7 ps setup and +58.0 ps hold
vt-1,36d15b7,css_asap7,GDS after Vt recovery,-0.0085,-0.0791,0.0089,-,0,9747,127465,flow's own extraction; 8437 cells swapped on route-3 with none moved; sign-off's slack check read setup +0.0100 and hold +0.0087
closure-1,8927244,css_asap7,GDS before Vt recovery,0.0142,0,0.0080,-,0,-,-,clock trunk; clean clone and empty build with make signoff; sign-off's slack check read +0.0206 setup on this layout
closure-1,8927244,css_asap7,GDS after Vt recovery,-0.0072,-0.0630,0.0080,-,0,9823,63857,flow's own extraction; 8480 cells swapped and none moved; whole sign-off run SIGNOFF PASS at +0.0101 setup and +0.0066 hold
closure-1,8927244,css_ihp,GDS before the ECO,-0.3262,-10.6,0.0456,-,0,-,-,clock trunk and sign-off's corner factors; sign-off's slack check read -0.2598 setup on this layout
closure-1,8927244,css_ihp,GDS after two ECO rounds,-0.0455,-,0.0709,-,0,1532206,93916,flow's figures; 207 then 696 cells new or resized; whole sign-off run SIGNOFF PASS at +0.0205 setup and +0.0801 hold
release-1,25cc710,both,whole sign-off runs with --release on the closure-1 layouts,-,-,-,-,-,-,-,SIGNOFF PASS at both levels: css_asap7 28 passed and css_ihp 29 passed with the record check
grade-place-1,d8a184b,css_asap7_1180,detailed placement,-0.0817,-4.23,-,-,-,-,63531,847.0 ps in the outline of css_asap7 at 59.48% starting utilization
grade-route-1,d8a184b,css_asap7_1180,detailed routing,0.0049,0,0.0050,1,0,-,-,released clock balance; sign-off slack group +0.0097 setup and +0.0050 hold
grade-trim-1,57ce808,css_asap7_1180,detailed routing,0.0076,0,0.0069,1,0,-,-,taps balanced to 8 ps with Vt-twin trim; first attempt stopped with ODB-0368
grade-util-1,57ce808,css_asap7_1180,detailed routing,-,-,-,-,0,-,-,trials at 63 to 93% starting utilization in narrower cores; 90% missed timing and 93% did not legalize
grade-vt-1,57ce808,css_asap7_1180,GDS after Vt recovery,-0.0053,-0.0502,0.0068,-,0,10060,66529,flow's own extraction; 9943 cells swapped and none moved; sign-off slack group +0.0101 setup and +0.0068 hold
grade-pins-1,b0ddb3a,css_asap7_1180,GDS after Vt recovery,-0.0003,-,-,-,0,-,-,pins copied from css_asap7; setup is the flow's after detailed routing; 10051 cells swapped and none moved; sign-off slack group +0.0069 setup and +0.0091 hold
grade-clock-1,b0ddb3a,css_asap7_1180,GDS,-,-,-,-,0,-,-,released clock balance with the copied pins for comparison; clk spread 52.9 ps slow and 61.6 ps fast against 52.6 and 48.8 trimmed; sign-off slack group +0.0122 setup and +0.0097 hold
grade-skew-1,b0ddb3a,css_asap7_1180,detailed routing,0.0008,-,0.0034,-,0,-,-,tree built with -max_skew 15 ps by an uncommitted change; sign-off and clock report cut off when the machine stopped; not adopted
closure-2,a1a483e,all,cut off,-,-,-,-,-,-,-,clean clone and empty build with make signoff; cut off when the machine stopped during the IHP whole run; no verdict
closure-3,a1a483e,css_asap7,GDS after Vt recovery,-0.0072,-0.0630,0.0080,-,0,9823,63857,clean clone and empty build with make signoff; whole sign-off run SIGNOFF PASS at +0.0101 setup and +0.0066 hold; figures equal to closure-1
closure-3,a1a483e,css_ihp,GDS after two ECO rounds,-0.0455,-,0.0709,-,0,1532206,93916,flow's figures; 207 then 696 cells new or resized; whole sign-off run SIGNOFF PASS at +0.0205 setup and +0.0801 hold; figures equal to closure-1
closure-3,a1a483e,css_asap7_1180,GDS after Vt recovery,-0.0087,-0.1146,0.0093,-,0,10044,66561,flow's own extraction; 10051 cells swapped and none moved; whole sign-off run SIGNOFF OPEN at +0.0069 setup and +0.0091 hold with the bench run compute_reset open
release-2,00fa192,css_asap7 and css_ihp,whole sign-off runs with --release on the closure-3 layouts,-,-,-,-,-,-,-,"SIGNOFF PASS at both levels: css_asap7 28 passed and css_ihp 29 passed with the record check; the grade left out, not signed off"
closure-4,c6355c2,css_asap7,GDS after Vt recovery,0.0101,-,0.0066,-,-,9823,-,clean clone and empty build with make signoff; whole sign-off run SIGNOFF PASS; setup and hold from sign-off; the flow's own figures not read; final DEF and netlist the same files as a build from the inputs of e7257f7; recorded figures equal to closure-3
closure-4,c6355c2,css_ihp,GDS after two ECO rounds,0.0205,-,0.0801,-,-,1532206,-,clean clone and empty build with make signoff; whole sign-off run SIGNOFF PASS; setup and hold from sign-off; the flow's own figures not read; final DEF and netlist the same files as a build from the inputs of e7257f7; recorded figures equal to closure-3
closure-4,c6355c2,css_asap7_1180,GDS after Vt recovery,0.0069,-,0.0091,-,-,10044,-,clean clone and empty build with make signoff; whole sign-off run SIGNOFF PASS; setup and hold from sign-off; the flow's own figures not read; final DEF and netlist the same files as a build from the inputs of e7257f7; recorded figures equal to closure-3
release-3,c6355c2,all three levels,whole sign-off runs with --release on the closure-4 layouts,-,-,-,-,-,-,-,"SIGNOFF PASS at all three: css_asap7 28 passed, css_asap7_1180 28 passed, css_ihp 29 passed"
power-1,c6355c2,all three levels,sign-off power check on the closure-4 layouts,-,-,-,-,-,-,-,"power breakdown of release 1.2: 28.49, 32.81 and 108.26 mW; make power-breakdown"
attempt-1,8ae00ea,css_ihp,GDS after two ECO rounds,0.147,-,0.053,-,-,-,-,"up to 1,024 bits behind a gate, die shrunk from the netlist's area; 98.07 mW (-9.4%); ASAP7 levels missed timing by 77 to 106 ps in the flow and were not judged"
attempt-2,a4ca9f6,css_asap7,GDS after Vt recovery,0.0102,-,0.0090,-,-,-,-,"64 bits behind a gate, fixed outline; 21.75 mW; leakage 104 uW from SLVT clock buffers"
attempt-2,a4ca9f6,css_asap7_1180,GDS after Vt recovery,-0.0060,-0.0175,0.0047,-,-,-,-,"24.61 mW; 5 endpoints short; leakage 114 uW"
attempt-2,a4ca9f6,css_ihp,GDS after two ECO rounds,-0.139,-2.495,0.082,-,-,-,-,"95.93 mW (-11.4%); compute reset into the engines short; unbalanced trial 91.48 mW and -0.364 ns"
attempt-3,66b5450,css_asap7,GDS after Vt recovery,0.0101,-,0.0083,-,-,-,-,"RVT clock tree; 21.09 mW (-26.0%), 210.2 nJ; leakage 27.2 uW; power, slack, clocks, electrical passed"
attempt-3,66b5450,css_asap7_1180,GDS after ECO and Vt recovery,0.0046,-,0.0100,-,-,-,-,"RVT and LVT clock tree; 24.25 mW (-26.1%), 217.9 nJ; leakage 58.6 uW; power, slack, clocks, electrical passed"
attempt-3,66b5450,css_ihp,GDS after two ECO rounds,0.0314,-,0.0736,-,-,-,-,"reset synchronizer's output flops ahead of the west tap's delay buffers; 96.02 mW (-11.3%), 8638 nJ; power, slack, clocks, electrical passed"
ci-dry-6,66b5450,all three levels,bash .ci/run on a clean clone,-,-,-,-,-,-,-,"14 passed, 0 failed in 686 s beside two layout runs; not timed on a quiet machine"
ci-dry-7,0143f97,all three levels,bash .ci/run on a clean clone,-,-,-,-,-,-,-,"14 passed, 0 failed in 575 s with nothing else running"
whole-1,0143f97,css_asap7,whole sign-off run on the attempt-3 layout without --record,0.0101,-,0.0083,-,-,10064,52246,"27 passed; record failed on the five figures that the recovery moved; IR drop 0.65%"
closure-5,7638446,css_asap7,GDS after Vt recovery,0.0104,-,0.0083,-,-,10064,52246,"clean clone and empty build with make signoff; whole run SIGNOFF PASS; 21.18 mW; leakage 39.4 uW in the power check and 35.99 uW in make vt-report; not the release"
closure-5,7638446,css_asap7_1180,GDS after ECO and Vt recovery,0.0046,-,0.0100,-,-,10220,52248,"whole run SIGNOFF PASS; 24.25 mW; leakage 54.44 uW in make vt-report; not the release"
closure-5,7638446,css_ihp,GDS after two ECO rounds,0.0314,-,0.0736,-,-,1577728,75590,"whole run SIGNOFF PASS; 96.02 mW; every own check passed (28 parts); not the release"
attempt-4,7638446 and trials,css_asap7,Vt recovery on closure-5's routed database,-,-,-,-,-,-,-,"least batch 100/10/1 and escalating back-out: leakage 35.99 to 34.04 (B) 26.57 (A) 25.53 (C) uW; 25.06 uW at a 5 ps margin (D); flow setup +10.04 ps"
attempt-4,7638446 and trials,css_asap7_1180,Vt recovery on closure-5's ECO database,-,-,-,-,-,-,-,"leakage 54.44 to 49.57 (G) 46.47 (H, 5 ps margin) 44.71 uW (I, least batch 1, 5 ps margin); flow setup +4.20 ps"
release-probe-1,7638446,css_asap7,signoff run --release with a project row in tb/pending,-,-,-,-,-,-,-,"SIGNOFF PASS, 28 passed"
closure-6,7c8d9cb,css_asap7,GDS after Vt recovery,0.0101,-,0.0083,-,-,10064,52246,"clean clone and empty build with make signoff; whole run SIGNOFF PASS; 21.09 mW (-26.0%), 210.2 nJ; leakage 25.53 uW in make vt-report (target 23.07 missed)"
closure-6,7c8d9cb,css_asap7_1180,GDS after ECO and Vt recovery,0.0046,-,0.0100,-,-,10220,52248,"whole run SIGNOFF PASS; 24.15 mW (-26.4%), 217.0 nJ; leakage 44.71 uW in make vt-report"
closure-6,7c8d9cb,css_ihp,GDS after two ECO rounds,0.0314,-,0.0736,-,-,1577728,75590,"whole run SIGNOFF PASS; 96.02 mW (-11.3%), 8638 nJ"
release-4,7c8d9cb,all three levels,whole sign-off runs with --release on the closure-6 layouts,-,-,-,-,-,-,-,"SIGNOFF PASS at all three: css_asap7 28 passed, css_asap7_1180 28 passed, css_ihp 29 passed; tb/pending with its project row"
ci-dry-8,d0e2904,all three levels,bash .ci/run on a clean clone,-,-,-,-,-,-,-,"14 passed, 0 failed in 855 s with nothing else running"
eco1-signoff-1,5440b9e,css_asap7_eco1,functional ECO on closure-6's final layout,0.0101,-,0.0083,-,0,10079,63223,"whole run SIGNOFF PASS, 28 passed; 277 cells added, 56 removed, 0 moved; 21.10 mW (+0.04%); leakage 25.63 uW"
eco1-signoff-1,5440b9e,css_asap7_1180_eco1,functional ECO on closure-6's final layout,0.0046,-,0.0100,-,0,10235,64518,"whole run SIGNOFF PASS, 28 passed; 269 cells added, 56 removed, 0 moved; 24.16 mW (+0.04%); leakage 44.84 uW"
eco1-signoff-1,5440b9e,css_ihp_eco1,functional ECO on closure-6's final layout,0.0279,-,0.0735,-,0,1582534,90896,"whole run SIGNOFF PASS, 29 passed; 1,184 cells added, 653 removed, 0 moved; 96.34 mW (+0.33%)"
ci-dry-9,e7c95d9,all levels,bash .ci/run on a clean clone,-,-,-,-,-,-,-,"16 passed, 0 failed in 932 s, beside two whole sign-off runs"
ci-dry-10,6ff6d4e,all levels,bash .ci/run on a clean clone,-,-,-,-,-,-,-,"16 passed, 0 failed in 624 s with only a views run beside it"
layout-1,71f9d42,css_asap7,routed,-0.0644,-2.466,0.0163,-,0,-,54034,"flow's own report; repair after the tree taken back on a path from test_mode to engine 2's gate enable"
layout-1,71f9d42,css_asap7_1180,first routed ECO round,-0.0246,-2.191,0.0100,-,-,-,54440,"-0.0503 before the round; stopped"
cts-func-1,71f9d42,css_asap7,routed,-0.0471,-2.918,0.0168,-,0,-,54034,"setup repair after the tree in the functional mode alone: +0.0090 after the tree"
sdc-test-1,71f9d42,css_asap7,routed,0.0132,-,-0.0036,-,0,-,54034,"setup false path from the test controls in the flow's SDC branch; +0.0207 after the tree"
ci-dry-11,c2ba14e,all levels,bash .ci/run on a clean clone,-,-,-,-,-,-,-,"14 passed, 0 failed in 911 s beside make signoff"
closure-7,a0eedff,css_ihp,GDS after two ECO rounds,0.4971,-,0.0589,-,0,1600649,76279,"clean clone and empty build with make signoff; whole run SIGNOFF OPEN, 27 passed, size open; 104.72 mW"
closure-7,a0eedff,css_asap7,GDS after ECO and Vt recovery,0.0101,-,0.0100,-,0,10418,54034,"whole run SIGNOFF FAIL on clock slew, 122.96 ps at TT; 25.17 mW; grade's run stopped"
ci-dry-12,4ac5334,all levels,bash .ci/run on a clean clone,-,-,-,-,-,-,-,"9 passed, 5 failed: parallel steps made the bench copy side by side"
ihp-rebuild-1,4ac5334,css_ihp,GDS after two ECO rounds,-,-,-,-,-,-,76279,"clean clone; database, DEF and netlist equal closure-7's, GDS differs only in dates"
ci-dry-13,2196cb1,all levels,bash .ci/run on a clean clone,-,-,-,-,-,-,-,"14 passed, 0 failed in 982 s beside two layout runs"
closure-8,4ac5334,css_asap7,GDS after ECO and Vt recovery,0.0101,-,0.0102,-,0,10239,54034,"closure-7's build folder; whole run SIGNOFF PASS, 27 passed; 24.56 mW; leakage 23.27 uW in make vt-report"
closure-8,4ac5334,css_asap7_1180,GDS after ECO and Vt recovery,0.0051,-,0.0100,-,0,10294,54440,"whole run SIGNOFF OPEN, 26 passed, clk port skew 44.7 ps at SS against 42.35; 28.62 mW; leakage 31.69 uW"
ci-dry-14,c53ffd8,all levels,bash .ci/run on a clean clone,-,-,-,-,-,-,-,"14 passed, 0 failed in 860 s with nothing else running"
clock-join-1,aeb3dd5,css_asap7,detailed route,0.0236,0,-,-,-,-,54034,"scratch build from release 1.5's placements; first buffer behind each clock gate beside its gate; flow's extraction"
clock-join-1,aeb3dd5,css_asap7_1180,detailed route,0.0147,0,0.0081,-,-,-,54440,"same; latest clk port register 31.6 ps after the mean by own reading; ECO and Vt recovery followed with 2b50bfd's settings"
hclk-root-1,2b50bfd,css_asap7,GDS after ECO and Vt recovery,0.0129,0,0.0101,-,-,-,54034,"scratch build; hclk root buffer; flow's report after the ECO; views check 0.135% slow and 0.041% fast; same DEF as closure-9"
closure-9,499bbc7,css_ihp,GDS after two ECO rounds,0.4971,-,0.0589,-,0,1600649,76279,"clean clone and empty build with make signoff; whole run SIGNOFF OPEN, 27 passed, size open; DEF and netlist equal closure-7's; 104.72 mW"
closure-9,499bbc7,css_asap7,GDS after ECO and Vt recovery,0.0101,-,0.0101,-,0,10158,54034,"whole run SIGNOFF PASS, 27 passed; clk port skew 28.2 ps at SS; 24.49 mW; views 0.135%"
closure-9,499bbc7,css_asap7_1180,GDS after ECO and Vt recovery,0.0051,-,0.0102,-,0,10269,54440,"whole run SIGNOFF PASS, 27 passed; clk port skew 29.1 ps at SS against 42.35; 28.67 mW; own checks all passed"
ci-dry-15,499bbc7,all levels,bash .ci/run on a clean clone,-,-,-,-,-,-,-,"14 passed, 0 failed in 893 s beside make signoff (closure-9)"
ci-dry-16,f6951c0,all levels,bash .ci/run on a clean clone,-,-,-,-,-,-,-,"14 passed, 0 failed in about 13 minutes with nothing else running"
