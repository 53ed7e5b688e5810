run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
lane-01,2026-12-21,lane,detailed placement,0.0,0.0,-33.5,0.099,n/a,2328.4,14657
top-01,2026-12-21,top,detailed placement,-876.0,-573141.0,-9.8,0.100,n/a,6807.7,50613
top-02,2026-12-21,top,detailed placement,-903.2,-390318.0,-9.9,0.100,n/a,7072.8,57921
top-03,2026-12-21,top,detailed placement,-345.5,-26401.9,-6.8,0.091,n/a,6646.7,52699
top-04,2026-12-21,top,detailed placement,-866.8,-34587.0,-3.0,n/r,n/a,6767.2,51927
top-05,2026-12-21,top,detailed placement,-660.9,-26569.1,2.2,0.092,n/a,6669.5,51107
lane-02,2026-12-21,lane,detailed placement,0.0,0.0,-36.9,0.099,n/a,2363.1,14929
top-06,2026-12-21,top,detailed placement,-1042.8,-760957.4,-5.8,0.096,n/a,6685.1,51667
lane-03,2026-12-21,lane,detailed placement,-2.2,-3.7,-33.6,0.100,n/a,3058.9,19296
top-07,2026-12-21,top,detailed placement,-696.8,-537213.4,-3.8,0.096,n/a,6722.0,52112
top-08,2026-12-21,top,detailed placement,-1283.0,-1593810.7,-0.3,0.097,n/a,5760.8,43329
lane-04,2026-12-21,lane,detailed placement,0.0,0.0,-33.4,0.100,n/a,3069.1,19441
top-09,2026-12-21,top,detailed placement,-1131.7,-792775.7,-5.2,0.094,n/a,6818.6,53426
lane-05,2026-12-21,lane,detailed placement,0.0,0.0,-36.9,0.100,n/a,2362.5,14925
top-10,2026-12-21,top,detailed placement,-715.9,-553591.5,-1.5,0.094,n/a,6890.2,52562
lane-06,2026-12-21,lane,GDS,0.0,0.0,-2.4,0.000,0,3153.9,20223
lane-07,2026-12-21,lane,GDS,0.0,0.0,12.7,0.000,0,3154.6,20235
top-11,2026-12-21,top,detailed placement,-977.6,-111589.3,-1.4,0.094,n/a,7968.9,60052
top-12,2026-12-21,top,detailed placement,-826.2,-1131444.9,5.6,n/r,n/a,8016.1,61908
top-13,2026-12-21,top,detailed placement,-548.3,-125435.0,-3.2,0.097,n/a,7462.6,55098
top-14,2026-12-21,top,GDS,-348.7,-55629.1,5.3,n/r,0,8813.7,64121
top-15,2026-12-21,top,GDS,-17.2,-326.4,12.7,n/r,0,8693.8,66879
top-16,2026-12-21,top,GDS,-9.9,-73.1,9.6,n/r,0,8784.9,67054
top-17,2026-12-21,top,GDS,-15.3,-144.5,11.4,n/r,0,8508.6,63282
top-18,2026-12-21,top,GDS,-40.6,-393.1,14.7,n/r,0,9141.6,68800
top-19,2026-12-21,top,GDS,-7.7,-18.1,14.5,n/r,0,9065.2,67848
top-20,2026-12-21,top,global route,n/r,n/r,n/r,321 edges short,n/a,n/r,n/r
lane-08,2026-12-21,lane,full sign-off (PASS),18.5,0.0,13.2,0,0,3156.6,20131
top-21,2026-12-21,top,ECO,0.0,0.0,14.3,n/r,0,9064.9,67845
top-21s,2026-12-21,top,full sign-off (FAIL: ir),17.1,0.0,4.9,n/r,0,9064.9,67845
lane-09,2026-12-21,lane,full sign-off (PASS),18.5,0.0,13.2,0,0,3156.6,20131
top-22,2026-12-21,top,ECO,0.0,0.0,14.3,n/r,0,9064.9,67845
top-22s,2026-12-21,top,full sign-off (OPEN: ir),17.1,0.0,4.9,n/r,0,9064.9,67845
top-23x,2026-12-21,top,GDS (experiment),-25.9,-336.8,10.7,n/r,0,8570.0,64644
top-24,2026-12-21,top,detailed placement,-185.4,-5133.4,-4.5,0.095,n/a,7237.6,52184
top-24,2026-12-21,top,GDS,0.0,0.0,0.1,783,0,8363.7,62475
top-24s,2026-12-21,top,sign-off (stopped after ir: OPEN),n/r,n/r,n/r,783,0,8363.7,62479
lane-10x,2026-12-21,lane,GDS (experiment),0.0,0.0,13.8,3,0,3164.6,20323
top-25x,2026-12-21,top,GDS (trial on lane-10x views),0.0,0.0,13.4,2665,0,8279.1,60830
lane-11s,2026-12-21,lane,full sign-off (PASS),18.5,0.0,13.2,0,0,3156.6,20131
top-26,2026-12-21,top,detailed placement,-332.1,-22408.0,-7.8,0.096,n/a,7365.6,54153
top-26,2026-12-21,top,GDS,0.0,0.0,13.9,3016,0,8434.9,62838
top-26s,2026-12-21,top,full sign-off (OPEN: ir),38.0,0.0,13.8,3016,0,8435.0,62839
lane-12s,2026-12-21,lane,full sign-off (PASS; release build),18.5,0.0,13.2,0,0,3156.6,20131
top-27s,2026-12-21,top,full sign-off (OPEN: ir; release build),38.0,0.0,13.8,3016,0,8435.0,62839
top-27x,2026-12-21,top,global route (trial on top-26; A6 routed),n/r,n/r,n/r,3333,0,n/r,n/r
top-28,2026-12-21,top,detailed placement,-346.8,-66008.5,-7.2,n/r,n/a,6162.2,40395
top-28,2026-12-21,top,GDS (not taken),-64.5,-18051.1,13.6,6498,0,8265.0,62466
top-29,2026-12-21,top,detailed placement,-289.1,-24320.1,-6.9,n/r,n/a,6198.5,40858
top-29,2026-12-21,top,GDS,0.0,0.0,13.6,6683,0,7909.0,56977
top-30,2026-12-21,top,GDS (not taken),0.0,0.0,12.3,9903,0,7834.7,56861
top-30x,2026-12-21,top,GDS (band experiment; 553 rows),n/r,n/r,n/r,1238,0,n/r,n/r
top-31,2026-12-21,top,quick sign-off (not taken),-29.5,n/r,14.1,9247,0,n/r,n/r
top-32,2026-12-22,top,quick sign-off (not taken),7.8,n/r,-7.2,10176,0,n/r,n/r
top-33,2026-12-22,top,quick sign-off (not taken),-196.1,n/r,3.1,9621,0,n/r,n/r
top-34,2026-12-22,top,detailed placement,-232.0,-40486.0,-7.0,n/r,n/a,6233.6,41345
top-34,2026-12-22,top,GDS (before ECO),-17.6,-87.7,14.5,13485,0,8064.8,59943
top-34s,2026-12-22,top,full sign-off (OPEN: ir; FAIL: levels),0.9,0.0,14.3,13485,0,8066.6,59987
top-35,2026-12-22,top,quick sign-off (not taken),-3.5,n/r,11.5,6876,0,n/r,n/r
lane-13s,2026-12-22,lane,full sign-off (PASS; release build),18.5,0.0,13.2,0,0,3156.6,20131
top-36s,2026-12-22,top,full sign-off (OPEN: ir; release build),0.9,0.0,14.3,13485,0,8066.6,59987
top-37a,2026-12-22,top,global route stopped (east region by hierarchy; not taken),n/r,n/r,n/r,n/r,n/a,n/r,n/r
top-37b,2026-12-22,top,global route (508 rows; not taken),n/r,n/r,n/r,91888,n/a,n/r,n/r
top-37b,2026-12-22,top,global route (520 rows; not taken),n/r,n/r,n/r,24382,n/a,n/r,n/r
top-37b,2026-12-22,top,global route (537 rows; not taken),n/r,n/r,n/r,6262,n/a,n/r,n/r
top-37c,2026-12-22,top,global route (508 rows; not taken),n/r,n/r,n/r,69555,n/a,n/r,n/r
top-37c,2026-12-22,top,global route (520 rows; not taken),n/r,n/r,n/r,19679,n/a,n/r,n/r
top-37c,2026-12-22,top,global route (537 rows; not taken),n/r,n/r,n/r,1292,n/a,n/r,n/r
top-37d,2026-12-22,top,global route (520 rows; band-net hook; not taken),n/r,n/r,n/r,11077,n/a,n/r,n/r
top-37d,2026-12-22,top,global route (530 rows; band-net hook; not taken),n/r,n/r,n/r,1540,n/a,n/r,n/r
top-37d,2026-12-22,top,global route (537 rows; band-net hook; not taken),n/r,n/r,n/r,473,n/a,n/r,n/r
top-38,2026-12-22,top,global route (ck_tx delay count trial 0 to 6; best 5),n/r,n/r,n/r,473 to 1106,n/a,n/r,n/r
top-39,2026-12-22,top,detailed route (band-net hook; 93722 violations; not taken),n/r,n/r,n/r,583,93722,n/r,n/r
top-40,2026-12-22,top,quick sign-off (6 south rows; electrical fail; not taken),4.7,0.0,11.6,2341,0,n/r,n/r
top-41,2026-12-22,top,quick sign-off (electrical fail; not taken),33.8,0.0,16.3,1445,0,n/r,n/r
top-42,2026-12-22,top,quick sign-off (ECO again on top-41),33.9,0.0,16.3,1445,0,7889.4,57639
top-42s,2026-12-22,top,full sign-off (OPEN: ir; FAIL: levels),33.9,0.0,16.3,1445,0,7889.4,57639
lane-14s,2026-12-22,lane,full sign-off (PASS; release build),18.5,0.0,13.2,0,0,3156.6,20131
top-43s,2026-12-22,top,full sign-off (OPEN: ir; release build),33.9,0.0,16.3,1445,0,7889.4,57639
lane-15s,2026-12-22,lane,full sign-off (PASS; rebuild of release 1.2),18.5,0.0,13.2,0,0,3156.6,20131
top-44s,2026-12-22,top,full sign-off (rebuild of release 1.2; OPEN: ir; FAIL: rtl and levels from an RTL edit in the working tree),33.9,0.0,16.3,1445,0,7889.4,57639
top-45,2026-12-22,top,detailed route (estimator select by lane group; not taken),n/r,n/r,n/r,3099,n/r,n/r,n/r
top-46a,2026-12-22,top,global route failed (estimator regions over the band; not taken),n/r,n/r,n/r,5963,n/a,n/r,n/r
top-46,2026-12-22,top,detailed route (estimator strips; not taken),n/r,n/r,n/r,5477,n/r,n/r,n/r
top-47,2026-12-22,top,detailed route (east shoulder 35.64 um; 546 rows),n/r,n/r,n/r,358,0,n/r,n/r
top-48,2026-12-22,top,detailed route (546 rows with estimator strips; not taken),n/r,n/r,n/r,1367,n/r,n/r,n/r
top-49,2026-12-22,top,detailed route (546 rows; 6 south rows; not taken),n/r,n/r,n/r,498,n/r,n/r,n/r
top-50,2026-12-22,top,detailed route (546 rows; slice ports under lane pins; not taken),n/r,n/r,n/r,481,n/r,n/r,n/r
top-51,2026-12-22,top,ECO (546 rows; flow setup +47.5 ps; not signed off),0.0,0.0,n/r,358,0,n/r,n/r
top-52x,2026-12-22,top,placement stopped (2 um channels; no slot for bus repeaters),n/r,n/r,n/r,n/a,n/a,n/r,n/r
top-53,2026-12-22,top,ECO (3 um channels; 554 rows; flow setup +35.7 ps),0.0,0.0,n/r,225,0,n/r,n/r
lane-16s,2026-12-22,lane,full sign-off (PASS; release build),18.5,0.0,13.2,0,0,3156.6,20131
top-54,2026-12-22,top,ECO (release build; flow setup +35.7 ps),0.0,0.0,n/r,225,0,7860.3,57533
top-54s,2026-12-22,top,full sign-off (release build; OPEN: ir; FAIL: record),40.1,0.0,16.5,225,0,7860.3,57533
top-54r,2026-12-22,top,full sign-off with --record (release build; OPEN: ir),40.1,0.0,16.5,225,0,7860.3,57533
top-55,2026-12-23,top,global route (release 1.2 inputs at 4 threads),n/r,n/r,n/r,225,n/r,n/r,n/r
top-56a,2026-12-23,top,global route (no input port buffered),n/r,n/r,n/r,208,n/r,n/r,n/r
top-56b,2026-12-23,top,global route (M5 VDD and VSS half a pitch apart),n/r,n/r,n/r,171,n/r,n/r,n/r
top-56c,2026-12-23,top,global route (top-56a and top-56b),n/r,n/r,n/r,188,n/r,n/r,n/r
top-57a,2026-12-23,top,global route (bus strips above the lanes' bottom edge),n/r,n/r,n/r,118,n/r,n/r,n/r
top-57b,2026-12-23,top,global route (top-57a; no input port buffered),n/r,n/r,n/r,103,n/r,n/r,n/r
top-57c,2026-12-23,top,global route (top-57a; 2 south rows),n/r,n/r,n/r,161,n/r,n/r,n/r
top-58a,2026-12-23,top,global route (top-57b; a row under each lane),n/r,n/r,n/r,71,n/r,n/r,n/r
top-58b,2026-12-23,top,global route (top-58a; 3 south rows),n/r,n/r,n/r,66,n/r,n/r,n/r
top-58c,2026-12-23,top,global route (top-58a; 0.54 um margin below; 556 rows),n/r,n/r,n/r,68,n/r,n/r,n/r
top-58d,2026-12-23,top,global route (top-58a; 2 south rows; clearance 0.27 um),n/r,n/r,n/r,61,n/r,n/r,n/r
top-59a,2026-12-23,top,global route (top-58d; only tx_in_data unbuffered),n/r,n/r,n/r,74,n/r,n/r,n/r
top-59b,2026-12-23,top,global route (top-58d; every input buffered),n/r,n/r,n/r,120,n/r,n/r,n/r
top-59c,2026-12-23,top,global route (top-59a; M6 VDD and VSS half a pitch apart),n/r,n/r,n/r,75,n/r,n/r,n/r
top-59d,2026-12-23,top,global route (top-59a; 0.54 um margin below; 556 rows),n/r,n/r,n/r,84,n/r,n/r,n/r
top-59x,2026-12-23,top,placement (top-59a; 2.5 um channels; failed: no wrap repeater slot),n/r,n/r,n/r,n/r,n/r,n/r,n/r
top-60,2026-12-23,top,global route (top-59a; rails joined through M3),n/r,n/r,n/r,29,n/r,n/r,n/r
top-60b,2026-12-23,top,global route (top-60 with 4 south rows),n/r,n/r,n/r,95,n/r,n/r,n/r
top-61,2026-12-23,top,global route (top-60; M6 10.8 um over band; lanes' own M6),n/r,n/r,n/r,24,n/r,n/r,n/r
top-61a,2026-12-23,top,global route (top-61; routability target 0.9),n/r,n/r,n/r,45,n/r,n/r,n/r
top-61b,2026-12-23,top,global route (top-61; filter strips at 45%),n/r,n/r,n/r,39,n/r,n/r,n/r
top-61c,2026-12-23,top,global route (top-61; placement density 0.55),n/r,n/r,n/r,15,n/r,n/r,n/r
top-61d,2026-12-23,top,placement (top-61b and top-61c; failed: detailed placement),n/r,n/r,n/r,n/r,n/r,n/r,n/r
top-61e,2026-12-23,top,global route (top-61; placement density 0.50),n/r,n/r,n/r,18,n/r,n/r,n/r
top-62,2026-12-23,top,global route (top-61c; M5 only over the SRAMs),n/r,n/r,n/r,7,n/r,n/r,n/r
top-62a,2026-12-23,top,global route (top-62 at density 0.60),n/r,n/r,n/r,21,n/r,n/r,n/r
top-62b,2026-12-23,top,global route (top-62; filter strips meeting over the channels),n/r,n/r,n/r,13,n/r,n/r,n/r
top-62c,2026-12-23,top,global route (top-62; placement density 0.52),n/r,n/r,n/r,19,n/r,n/r,n/r
top-62d,2026-12-23,top,global route (top-62; macro row halo 0.81 um),n/r,n/r,n/r,29,n/r,n/r,n/r
top-63,2026-12-23,top,global route (delay count trial 0 to 6 on top-62; 4 taken),n/r,n/r,n/r,5,n/r,n/r,n/r
lane-17s,2026-12-23,lane,full sign-off (PASS; first build of commit 2caa3ec),n/r,n/r,n/r,0,0,n/r,n/r
top-64,2026-12-23,top,ECO (first build of commit 2caa3ec),n/r,n/r,n/r,5,0,7899.6,n/r
top-64s,2026-12-23,top,full sign-off (FAIL: drc; lvs; electrical; record; ir 8.39% and 8.52%),n/r,n/r,n/r,5,n/r,7899.6,n/r
top-64a,2026-12-23,top,global route (tx_in_data buffers in the west strip),n/r,n/r,n/r,4,n/r,n/r,n/r
top-64b,2026-12-23,top,global route (top-64a; SRAM M4 to M5 via pitch 64 nm),n/r,n/r,n/r,4,n/r,n/r,n/r
top-65e,2026-12-23,top,global route (final inputs: M3 0.162 um; M6 5.4 um),n/r,n/r,n/r,26,n/r,n/r,n/r
lane-18s,2026-12-23,lane,full sign-off (PASS; build of commit 2ab761e),18.5,0.0,13.2,0,0,3156.6,20131
top-65,2026-12-23,top,ECO (build of commit 2ab761e; first global route 26),0.0,0.0,n/r,26,0,7894.0,57513
top-65s,2026-12-23,top,full sign-off (FAIL: electrical; record; OPEN: ir 3.79% and 3.69%),46.3,0.0,16.2,26,0,7894.0,57513
top-65r,2026-12-23,top,full sign-off with --record (FAIL: electrical; OPEN: ir),46.3,0.0,16.2,26,0,7894.0,57513
top-66a,2026-12-23,top,global route (top-65; slice buffers in a region a lane; regions off before the tree),n/r,n/r,n/r,63,n/r,n/r,n/r
top-66b,2026-12-23,top,global route (top-66a; slice regions kept until fill; commits fb0c1e7 and b345f3f),n/r,n/r,n/r,43,n/r,n/r,n/r
top-66c,2026-12-23,top,global route (top-66b; M6 pairs 0.160 um wide),n/r,n/r,n/r,25,n/r,n/r,n/r
lane-19s,2026-12-23,lane,full sign-off (PASS; build of commit b345f3f),18.5,0.0,13.2,0,0,3156.6,20131
top-66,2026-12-23,top,ECO (build of commit b345f3f; first global route 43),0.0,0.0,n/r,43,0,7951.3,56883
top-66s,2026-12-23,top,full sign-off (FAIL: electrical pending row; record; OPEN: ir 12.89% and 5.58% south-east corner),64.0,0.0,16.7,43,0,7951.3,56883
top-67a,2026-12-23,top,global route (top-66b; south row one row across the core; rail check; commit d352985),n/r,n/r,n/r,58,n/r,n/r,n/r
top-67b,2026-12-23,top,global route (top-67a; M6 pairs 0.160 um wide),n/r,n/r,n/r,48,n/r,n/r,n/r
lane-20s,2026-12-23,lane,full sign-off (PASS; build of commit d352985),18.5,0.0,13.2,0,0,3156.6,20131
top-67,2026-12-23,top,ECO (build of commit d352985; first global route 58),0.0,0.0,n/r,58,0,8012.3,57799
top-67s,2026-12-23,top,full sign-off (FAIL: electrical pending row; record; OPEN: ir 3.27% and 3.42% tool),41.4,0.0,17.0,58,0,8012.3,57799
lane-21s,2026-12-23,lane,full sign-off (PASS; release 1.2.1 build of commit 861917f),18.5,0.0,13.2,0,0,3156.6,20131
top-68,2026-12-23,top,ECO (release 1.2.1 build of commit 861917f; first global route 58),0.0,0.0,n/r,58,0,8012.3,57799
top-68s,2026-12-23,top,full sign-off (FAIL: record; OPEN: ir 3.27% and 3.42% tool),41.4,0.0,17.0,58,0,8012.3,57799
top-68r,2026-12-23,top,full sign-off with --record (OPEN: ir 3.27% and 3.42% tool),41.4,0.0,17.0,58,0,8012.3,57799
lane-22s,2026-12-23,lane,full sign-off (PASS; rebuild of commit 782cd48 on a replaced machine),18.5,0.0,13.2,0,0,3156.6,20131
top-69,2026-12-23,top,ECO (rebuild of commit 782cd48 on a replaced machine; first global route 58),0.0,0.0,n/r,58,0,8012.3,57799
top-69s,2026-12-23,top,full sign-off (OPEN: ir 3.27% and 3.42% tool; retried with 1.6d),41.4,0.0,17.0,58,0,8012.3,57799
