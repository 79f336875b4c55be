run,date,rtl,trial_lanes,stage,cells,logic_cells,cell_area_um2,wns_core_ns,tns_core_ns,wns_mem_ns,tns_mem_ns,wns_tx_ns,tns_tx_ns,hold_ns,overflow,drc,record
synth-lanes1,2026-12-20,5fe6082c,1,synthesis,40258,33587,721909,,,,,,,,,,first-synthesis
synth-lanes2,2026-12-20,5fe6082c,2,synthesis,46254,38677,788210,,,,,,,,,,first-synthesis
synth-lanes3,2026-12-20,5fe6082c,3,synthesis,87320,43783,1246199,,,,,,,,,,first-synthesis
place-1,2026-12-20,5fe6082c,2,floorplan,44997,38677,903497,-27.798,-3457.116,3.514,0,3.168,0,,,,first-placement
place-1,2026-12-20,5fe6082c,2,global placement,,,932063,-0.377,-4.980,3.045,0,1.110,0,,,,first-placement
place-1,2026-12-20,5fe6082c,2,detailed placement,50445,,946128,-0.431,-9.310,3.048,0,1.070,0,,0,,first-placement
synth-2-lanes1,2026-12-20,1a151a01,1,synthesis,42299,35241,782650,,,,,,,,,,adder-mapping
synth-2-lanes2,2026-12-20,1a151a01,2,synthesis,49474,41123,859773,,,,,,,,,,adder-mapping
synth-2-lanes3,2026-12-20,1a151a01,3,synthesis,90653,46068,1311344,,,,,,,,,,adder-mapping
place-2,2026-12-20,1a151a01,2,floorplan,46304,39871,976744,-26.658,-3019.489,3.514,0,3.090,0,,,,adder-mapping
place-2,2026-12-20,1a151a01,2,global placement,,,1005506,0.161,0,2.878,0,1.469,0,,,,adder-mapping
place-2,2026-12-20,1a151a01,2,detailed placement,51931,,1019247,0.111,0,2.877,0,1.325,0,,0,,adder-mapping
place-3,2026-12-20,1a151a01,2,floorplan,47555,41123,984098,-27.752,-3035.127,3.514,0,2.667,0,,,,adder-mapping
place-3,2026-12-20,1a151a01,2,global placement,,,1013003,0.785,0,3.027,0,1.346,0,,,,adder-mapping
place-3,2026-12-20,1a151a01,2,detailed placement,53142,,1026513,0.749,0,3.031,0,1.318,0,,0,,adder-mapping
place-4,2026-12-20,1a151a01,2,floorplan,47555,41123,984098,-27.752,-3035.127,3.514,0,2.667,0,,,,test-port-repair
place-4,2026-12-20,1a151a01,2,global placement,,,1012434,0.809,0,3.021,0,1.386,0,,,,test-port-repair
place-4,2026-12-20,1a151a01,2,detailed placement,53122,,1025984,0.751,0,3.022,0,1.306,0,,0,,test-port-repair
route-1,2026-12-20,2aa259a,2,detailed route,,,,0.822,0,2.020,0,1.479,0,-0.116,0,0,first-route
route-2,2026-12-20,2aa259a,2,detailed route,,,,0.838,0,1.999,0,1.317,0,-0.059,0,0,first-route
release-1,2026-12-20,4d9f2bf,2,sign-off,49468,41122,1116005,0.553,0,,,,,-0.302,0,0,release-1
synth-3-lanes1,2026-12-20,e077d92a,1,synthesis,42882,35615,789423,,,,,,,,,,one-lane
synth-3-lanes2,2026-12-20,e077d92a,2,synthesis,48926,40789,855939,,,,,,,,,,one-lane
synth-3-lanes3,2026-12-20,e077d92a,3,synthesis,90550,46019,1318885,,,,,,,,,,one-lane
int1,2026-12-20,e077d92a,1,sign-off without bench,52159,35615,1060577,0.468,0,,,,,-0.013,0,0,hold-eco
release-1.0,2026-12-20,e077d92a,1,sign-off,52427,35615,1124748,0.178,0,,,,,0.039,0,0,release-1.0
rel-a,2026-12-20,e077d92a,1,sign-off,,35615,1116800,0.344,0,,,,,0.025,0,0,release-1.1
rel-b,2026-12-20,e077d92a,1,sign-off,,35615,1117330,0.410,0,,,,,0.085,0,0,release-1.1
rel-c,2026-12-21,e077d92a,1,sign-off,,35615,1117943,0.343,0,,,,,0.085,0,0,release-1.2
rel-d,2026-12-21,895d031a,1,sign-off,,35615,1117380,0.399,0,,,,,0.083,0,0,release-1.3
rel8,2026-12-21,895d031a,1,sign-off,,35615,1139423,0.463,0,,,,,0.080,0,0,release-1.4
rel8-fill-word,2026-12-21,895d031a+fill_word,1,sign-off,,35696,1139423,0.463,0,,,,,0.080,0,0,release-1.4
rel9,2026-12-21,895d031a,1,sign-off,,35615,1139423,0.463,0,,,,,0.080,0,0,release-1.4
rel9-fill-word,2026-12-21,895d031a+fill_word,1,sign-off,,35696,1139423,0.463,0,,,,,0.080,0,0,release-1.4
trial148-placed,2026-12-22,895d031a+fill_word,1,placement,42938,,1354078,-0.586,-68.169,2.975,0,1.232,0,,,,grade-148-trial
trial148-cts,2026-12-22,895d031a+fill_word,1,clock tree,,,,-0.813,-78.799,2.386,0,1.031,0,,,,grade-148-trial
g148-1-placed,2026-12-22,b85e006c,1,placement,,,,-0.052,-0.052,2.911,0,1.187,0,,,,grade-148-first-pass
g148-1-route,2026-12-22,b85e006c,1,global route,,,,-0.744,-65.431,1.550,0,0.573,0,,0,,grade-148-first-pass
g148-1,2026-12-22,b85e006c,1,sign-off,,36526,1216334,-0.071,-0.449,,,,,0.081,0,0,grade-148-first-pass
g148-2-route,2026-12-22,b85e006c,1,global route,,,,-0.671,-68.310,1.565,0,0.578,0,,0,,grade-148-first-pass
g148-2,2026-12-22,b85e006c,1,sign-off,,36526,1213864,-0.286,-0.645,,,,,0.072,0,0,grade-148-first-pass
g148-3-placed,2026-12-23,e1fd3035,1,placement,,,,-0.490,-2.493,2.877,0,1.071,0,,,,grade-148-closure
g148-3-route,2026-12-23,e1fd3035,1,global route,,,,-0.765,-50.533,1.676,0,0.374,0,,0,,grade-148-closure
g148-3,2026-12-23,e1fd3035,1,sign-off,,37238,1223700,0.053,0,,,,,0.100,0,0,grade-148-closure
rel12,2026-12-23,e1fd3035,1,sign-off,,35764,1146590,0.189,0,,,,,0.076,0,0,release-1.5
g148-4-route,2026-12-23,e1fd3035,1,global route,,,,-0.771,-49.474,1.086,0,0.370,0,,0,,grade-148-closure
g148-4,2026-12-23,e1fd3035,1,sign-off,,37238,1222610,0.043,0,,,,,0.076,0,0,grade-148-closure
