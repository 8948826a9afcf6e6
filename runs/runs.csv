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
