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
vt-1,36d15b7,css_asap7,GDS after Vt recovery,-0.0085,-0.0791,0.0089,-,0,9747,127465,flow's own extraction; 8437 cells swapped on route-3 with none moved; sign-off's slack check read setup +0.0100 and hold +0.0087
