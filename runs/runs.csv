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
route-3,e27d304,orc_cal,global route,0.372,0.000,0.088,0,not routed,205403,11740,flow figures on sign-off's corner parasitics; correlation margin 0.01 ns
route-3,e27d304,orc_cal,eco,0.922,0.000,0.122,,0,206869,11896,flow figures; sign-off slack +0.922 setup +0.124 hold
route-3,e27d304,orc_top,global route,0.234,0.000,0.100,0,not routed,694975,40928,flow figures; wires over 500 um get repeaters at placement
route-3,e27d304,orc_top,eco,0.341,0.000,0.110,,0,700090,41625,flow figures; sign-off slack +0.314 setup +0.102 hold; flow up to 0.061 ns optimistic behind pmu_cal_iso
route-4,e27d304,orc_cal,eco,0.938,0.000,0.124,,0,206874,11965,flow figures; correlation margin 0.07 ns; sign-off slack +0.939 setup +0.129 hold
route-4,e27d304,orc_top,global route,0.296,0.000,0.100,0,not routed,694959,41061,flow figures
route-4,e27d304,orc_top,eco,0.390,0.000,0.089,,0,699350,41662,flow figures; sign-off slack +0.362 setup +0.089 hold; LVS: merged partition GDS older than its ECO
route-5,1856d76,orc_cal,global route,0.584,0.000,0.095,0,not routed,205365,11799,flow figures
route-5,1856d76,orc_cal,eco,0.938,0.000,0.124,,0,206874,11965,flow figures; whole sign-off PASS +0.939 setup +0.129 hold
route-5,1856d76,orc_top,clock tree,0.223,0.000,0.100,,not routed,687855,40420,flow figures; partition views from its ECO database
route-5,1856d76,orc_top,global route,0.185,0.000,0.100,0,not routed,698386,40979,flow figures
route-5,1856d76,orc_top,eco,0.252,0.000,0.094,,0,703044,41606,flow figures; whole sign-off PASS +0.224 setup +0.094 hold
route-6,dcb5524,orc_top,finish,0.173,0.000,0.093,,not checked,,39566,trial 1: density 0.60; medium synthesis
route-6,dcb5524,orc_top,finish,0.475,0.000,0.112,,not checked,,38283,trial 2: density 0.75; high synthesis; 1.0 partition views
route-6,dcb5524,orc_top,finish,0.350,0.000,0.113,,not checked,,35923,trial 3: density 0.80; high synthesis; 1.0 partition views
route-6,dcb5524,orc_top,finish,0.384,0.000,0.112,,not checked,,38849,trial 4: density 0.70; high synthesis; 1.0 partition views
route-6,dcb5524,orc_top,finish,0.331,0.000,0.103,,not checked,,38428,trial 5: density 0.85; high synthesis; 1.0 partition views
route-6,dcb5524,orc_top,finish,0.309,0.000,0.099,,not checked,,36919,trial 6: density 0.80; medium synthesis; 1.0 partition views
route-6,dcb5524,orc_top,finish,0.283,0.000,0.111,,not checked,,38201,trial 7: density 0.80; high synthesis
route-6,dcb5524,orc_top,finish,0.341,0.000,0.102,,not checked,,35425,trial 8: as 7 with setup repair first without buffers
route-6,dcb5524,orc_top,finish,0.238,0.000,0.103,,not checked,,35580,trial 9: as 7 with setup repair without buffers alone
route-7,c71e446,orc_cal,eco,0.631,0.000,0.106,,0,203590,11705,flow figures; whole sign-off PASS +0.631 setup +0.105 hold; 12.16 mW
route-7,c71e446,orc_top,eco,0.229,0.000,0.110,,0,638710,35221,flow figures; whole sign-off PASS +0.228 setup +0.110 hold; 32.35 mW with the partition
route-8,544fa40,orc_cal,global route,-0.413,-1.110,0.340,0,not routed,,11927,first spare stage (working tree); a gate rebuilt by setup repair legalized across the SRAM pair
route-8,544fa40,orc_top,eco,0.325,0.000,0.105,,not checked,654846,36570,spare resets on tie nets; 35613 function cells; Release 1.1 netlists
route-9,544fa40,orc_cal,eco,0.310,0.000,0.120,,not checked,210365,12146,resets and routed-repair hook fixed (working tree)
route-9,544fa40,orc_top,eco,0.404,0.000,0.104,,not checked,654583,36711,35754 function cells; Release 1.1 netlists
route-10,57f274a,orc_top,eco,0.167,0.000,0.113,,not checked,661518,37792,revision RTL synthesized afresh; spare gates as tree sinks; 36819 function cells; 33.12 mW
route-11,57f274a,orc_cal,eco,0.631,0.000,0.106,,not checked,203590,11705,no spares (control)
route-11,57f274a,orc_top,eco,0.178,0.000,0.113,,not checked,638939,35568,no spares (control); 35552 function cells; 32.53 mW
route-12,60e4c63,orc_cal,eco,0.544,0.000,0.128,,not checked,211936,12299,spare gates on the built tree's leaves
route-12,60e4c63,orc_top,eco,0.171,0.000,0.112,,not checked,656813,37076,36103 function cells; 33.24 mW
route-13,60e4c63,orc_cal,global route,,,,1,not routed,,,spares after the placement repairs without reserved boxes
route-13,60e4c63,orc_top,eco,0.179,0.000,0.112,,not checked,661080,37858,on route-12's partition; 36885 function cells
route-14,60e4c63,orc_top,global route,-0.280,-0.280,0.281,0,not routed,,,spares on leaves with room; u_cal/scan_en required 1.1 ns earlier
route-15,60e4c63,orc_top,global route,-0.236,-0.236,0.293,0,not routed,,,route-14 with the global-route setup repair aimed at zero
route-15,60e4c63,orc_cal,global route,-0.237,-0.574,0.280,0,not routed,,,route-12's insertion with the global-route setup repair aimed at zero
route-16,92b8a91,orc_cal,eco,0.549,0.000,0.124,,not checked,210538,12257,flow figures
route-16,92b8a91,orc_top,eco,0.192,0.000,0.112,,not checked,657519,36939,top synthesized like Release 1.1; 35966 function cells; 32.72 mW
route-17,92b8a91,orc_cal,sign-off,0.549,0.000,0.124,,0,210538,12257,make signoff --record; clocks failed: spare_g02_flop0 0.60 ns from the port registers' mean (0.5 allowed); run stopped
route-17,92b8a91,orc_top,sign-off,,,,,0,657519,36939,every sign-off check passed before the run was stopped
route-18,fd4ad27,orc_cal,eco,0.610,0.000,0.129,,not checked,209743,12024,partition's spare gates as tree sinks; clocks and power checks pass; 12.46 mW
route-18,fd4ad27,orc_top,eco,0.351,0.000,0.114,,not checked,655419,36778,spare gates on flop leaves; 35805 function cells; 32.91 mW with the partition
route-19,fd4ad27,orc_cal,sign-off,0.611,0.000,0.129,,0,209743,12024,make signoff --record; SIGNOFF PASS; 12.46 mW
route-19,fd4ad27,orc_top,sign-off,0.222,0.000,0.114,,0,655419,36778,gatesim 16 of 20 (random starts; also on the RTL of 1.0 and 1.1); 35805 function cells; 32.91 mW
route-19,b5ccb73,orc_top,sign-off,0.222,0.000,0.114,,0,655419,36778,clean-clone make signoff; layouts identical; SIGNOFF OPEN (gatesim pending); read-back misses paddr[10:15] by up to 1.2 ps
route-20,3201483,orc_top,eco,0.171,0.000,0.108,,not checked,655198,36903,write-back gate; sign-off slack and power of the first ECO; 33.01 mW with the partition; 35930 function cells
route-20,fa63b24,orc_cal,sign-off,0.611,0.000,0.129,,0,209743,12024,make signoff --record; SIGNOFF PASS; layout of route-19; 12.46 mW
route-20,fa63b24,orc_top,sign-off,0.189,0.000,0.108,,0,654443,36912,make signoff --record; SIGNOFF PASS; 151 clock leaves back to buf_2 in the ECO; gatesim 20 of 20; 35939 function cells; 32.90 mW
release-1.2,f6ff92b,orc_cal,sign-off,0.611,0.000,0.129,,0,209743,12024,clean-clone make release; SIGNOFF PASS with the release bars; DEF identical to route-20
release-1.2,f6ff92b,orc_top,sign-off,0.189,0.000,0.108,,0,654443,36912,clean-clone make release; SIGNOFF PASS with the release bars; DEF identical to route-20; 32.90 mW
change-1,3015618,orc_top,sign-off of the change,0.189,0.000,0.105,,not finished,654443,36912,Release 1.3 change in the working build; frozen 0 cells added removed resized or moved; 23 nets rerouted; 35948 function cells; 32.91 mW both levels; DRC and LVS stopped
release-1.3,4de6f56,orc_cal,sign-off,0.611,0.000,0.129,,0,209743,12024,clean-clone make release; SIGNOFF PASS with the release bars; partition unchanged
release-1.3,4de6f56,orc_top,sign-off of the change,0.189,0.000,0.105,,0,654443,36912,clean-clone make release; SIGNOFF PASS orc_top_r13 with the release bars; frozen 0 cells changed; 23 nets rerouted; 35948 function cells; 32.91 mW; DEF identical to change-1
trial-125-1,37b6542,orc_cal,eco,0.284,0.000,0.124,0,0,214174,12617,125 MHz grade; synthesized at 8.000 ns; sign-off slack clocks and electrical PASS (+0.285 setup +0.124 hold); worst a histogram read
trial-125-1,37b6542,orc_top,global route,-0.427,-1.364,0.101,0,not routed,659438,36553,125 MHz grade; stops at the setup gate; every miss starts at pmu_cal_iso or pmu_cal_rst_n
trial-125-1,37b6542,orc_top,routed trial,-0.428,-1.412,0.099,0,0,660951,36761,layout-only: rest of the route stage past the setup gate; extracted; 35788 function cells by the flow's count
trial-125-1,37b6542,orc_top,global route with SRAM clock lead,-0.350,-1.405,0.062,,not routed,659627,36561,layout-only: SRAM clocks 0.48 to 0.57 ns earlier at slow; reads +0.703 worst; enables +0.668 worst; no repair
route-21,cde2445,orc_top,sign-off,0.202,0.000,0.109,,0,653364,36747,working build; folded sources with REVISION 0x10; SIGNOFF PASS; 35774 function cells; 32.74 mW both levels
route-21,cde2445,orc_cal,sign-off,0.611,0.000,0.129,,0,209743,12024,partition unchanged from route-19; SIGNOFF PASS
drc-flat-1,4de6f56,orc_top,DRC with the partition flat,,,,,4096,654443,36912,release layouts; every marker a corner of the kit's off-grid Metal1 pin in RM_IHPSG13_1P_BLDRV of the partition's four SRAMs; 88.8 min with the extra rules
drc-flat-1,4de6f56,orc_top,DRC with the partition as a macro,,,,,0,654443,36912,release layouts; the partition's own passing run on the same GDS; 33.9 min with the extra rules
base-1,57de48c,orc_top,sign-off,0.202,0.000,0.109,,0,653364,36747,clean-clone make signoff in 68 min; SIGNOFF PASS with goals and record; every project check and case passed; 35774 function cells; 32.74 mW
base-1,57de48c,orc_cal,sign-off,0.611,0.000,0.129,,0,209743,12024,clean-clone make signoff; SIGNOFF PASS; record equal to route-21
drc-flat-1,eeb8593,orc_top,DRC with the partition flat after the merge fix,,,,,0,653364,36747,route-21 layouts merged with the pin box shrunk onto the grid; PASS drc 3 of 3; 87 min with the extra rules
base-2,eeb8593,orc_top,sign-off,0.202,0.000,0.109,,0,653364,36747,clean-clone make signoff in 64 min with the grid-snapped merge; SIGNOFF PASS; figures equal to base-1
base-2,eeb8593,orc_cal,sign-off,0.611,0.000,0.129,,0,209743,12024,clean-clone make signoff; SIGNOFF PASS
trial-125-2,33d3508,orc_cal,eco,0.284,0.000,0.124,0,0,214174,12617,125 MHz grade on the registered power controls with the kit mux select of 440eda3; partition repeats trial-125-1 to the picosecond; early sign-off PASS
trial-125-2,33d3508,orc_top,global route,0.204,0.000,0.100,0,0,651778,36355,125 MHz grade; setup met on the global routes so the route stage went on and routed with 0 violations; each power-control port ends at its register (+1.863 worst); capture tester reset -0.009 left to the ECO stage; first pass on aca5972 missed by 0.166 through a redundant term of the synthesized select of pass
trial-125-2,33d3508,orc_top,routed trial,0.183,0.000,0.114,0,0,654160,36673,layout-only (make route-trial-top): rest of the route stage past the setup gate; extracted; worst a weight bank read; capture tester reset +0.134; 35700 function cells by the flow's count
trial-125-2,33d3508,orc_top,global route with SRAM clock lead,0.008,0.000,0.045,,not routed,651894,36355,layout-only (make lead-trial-top): SRAM clocks 0.449 to 0.593 ns earlier at slow within the fanout limit of 8; reads +0.750 worst; loss log read enable +0.035; no repair
route-22,33d3508,orc_top,sign-off,0.277,0.000,0.117,,0,643018,35375,working build; --record; SIGNOFF PASS; registered power controls; capture-mode repair in the ECO stage (nothing to repair in this placement)
route-22,33d3508,orc_cal,sign-off,0.611,0.000,0.129,,0,209743,12024,working build; --record; SIGNOFF PASS; layout of base-2
base-3,81434b6,orc_top,sign-off,0.277,0.000,0.117,,0,643018,35375,clean-clone make signoff in 100 min on a loaded machine; SIGNOFF PASS; every project check and case passed; figures equal to route-22
base-3,81434b6,orc_cal,sign-off,0.611,0.000,0.129,,0,209743,12024,clean-clone make signoff; SIGNOFF PASS
route-23,22da873,orc_cal,sign-off,0.527,0.000,0.133,,0,210460,12123,working build; no record; SIGNOFF FAIL on record alone (wire length); repaired fit fetch
route-23,22da873,orc_top,sign-off,0.116,0.000,0.108,,0,643236,35578,working build; no record; clocks failed (typ slew 190 ps at a spare-gate leaf); flat timing failed capture (-0.269 ns into the partition) and the memory reset at the loss log (-3.055 ns)
route-24,3ddc4a6,orc_cal,sign-off,0.468,0.000,0.114,,0,209864,11948,working build of 219a2bb; --record; SIGNOFF PASS; capture reset budget of half the period
route-24,3ddc4a6,orc_top,sign-off,0.229,0.000,0.106,,0,652458,36671,working build of 219a2bb; --record; SIGNOFF PASS; leaves up to buf_16; loss log enable cut by the memory enable; flat timing pass
base-4,a25102f,orc_cal,sign-off,0.468,0.000,0.114,,0,209864,11948,clean-clone make signoff in 42 min; SIGNOFF PASS with the record of route-24; figures equal to route-24
base-4,a25102f,orc_top,sign-off,0.229,0.000,0.106,,0,652458,36671,clean-clone make signoff; SIGNOFF PASS; project checks brought up to the repairs passed again on 48f69a5 (base-4b)
