run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,instances,note
place-1,f2e442b,orc_cal,global placement,0.810,0.000,-0.232,0,not routed,190265,10444,slow corner; ideal clocks; hold not repaired
place-1,f2e442b,orc_top,global placement,-1.163,-5.028,-0.682,0,not routed,714420,39754,slow corner; ideal clocks; misses start at pmu_cal_iso
place-2,739b907,orc_cal,global placement,0.810,0.000,-0.232,0,not routed,190265,10444,partition unchanged
place-2,739b907,orc_top,global placement,-0.091,-0.091,-0.652,0,not routed,713275,39822,holds on a registered enable; scan_out cut in layout timing
route-1,ae790dd,orc_cal,clock tree,0.734,0.000,0.100,,not routed,199956,11098,flow figures; slow setup and fast hold
route-1,ae790dd,orc_cal,global route,0.378,0.000,0.100,0,not routed,201651,11270,flow figures
route-1,ae790dd,orc_cal,finish,0.777,0.000,0.082,,0,202262,11334,flow figures; sign-off slack +0.541 setup +0.079 hold
route-1,ae790dd,orc_top,clock tree,0.272,0.000,0.100,,not routed,661278,37389,flow figures
route-1,ae790dd,orc_top,global route,0.406,0.000,0.100,0,not routed,666335,37770,flow figures
route-1,ae790dd,orc_top,finish,0.271,0.000,0.074,,0,666520,37793,flow figures; sign-off slack +0.098 setup +0.056 hold
route-2,b65a24f,orc_top,clock tree,0.315,0.000,0.100,,not routed,654969,37200,flow figures; partition reset chosen by a kept multiplexer
route-2,b65a24f,orc_top,global route,0.433,0.000,0.100,0,not routed,663221,38176,flow figures; overflow cleared by the incremental reroute
route-2,b65a24f,orc_top,finish,0.258,0.000,0.085,,0,663524,38191,flow figures; ECO stage changed nothing
