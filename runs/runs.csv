run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
01-first-synthesis,2026-12-20,detailed placement,79.7,0.0,22.2,0.100 (placement density),not routed,21892,86459
02-power-grid,2026-12-20,detailed placement,92.1,0.0,22.2,0.098 (placement density),not routed,21840,85561
03-scan-chains,2026-12-20,detailed placement,105.9,0.0,22.3,0.098 (placement density),not routed,21757,84675
04-whole-rtl,2026-12-20,detailed placement,52.9,0.0,17.9,0.100 (placement density),not routed,21895,80273
05-routed-layout,2026-12-20,sign-off on the routed layout,100.6,0.0,10.4,0 (global route),0,22646,88594
06-signoff-pass,2026-12-20,whole sign-off (SIGNOFF PASS),100.6,0.0,10.4,0 (global route),0,22646,88594
07-closure,2026-12-20,whole sign-off (FAIL: record only),110.5,0.0,2.9,0 (global route; 41 tracks over the adjusted capacity),0,22173,82656
08-release,2026-12-21,whole sign-off of release 1.0 (SIGNOFF PASS),110.5,0.0,2.9,0 (global route; 41 tracks over the adjusted capacity),0,22173,82656
10-scan-restitch,2026-12-21,routed layout (flow timing; sign-off not run),46.8,0.0,5.7,0 (global route; 35 tracks over the adjusted capacity),0,22040,80812
11-power-recovery,2026-12-21,whole sign-off with --record (SIGNOFF PASS),62.7,0.0,10.5,0 (global route; 66 tracks over the adjusted capacity),0,20437,69455
12-release-1.1,2026-12-21,whole sign-off of release 1.1 (SIGNOFF PASS; again with --record),62.7,0.0,10.5,0 (global route; 66 tracks over the adjusted capacity),0,20437,69455
14-outline-trials,2026-12-21,routed layout and ECO (flow timing; sign-off in run 15),50.6,0.0,5.2,0 (global route; 6 tracks over the adjusted capacity),0,20375,69001
15-outline-signoff,2026-12-21,whole sign-off with --record (SIGNOFF PASS; first run FAIL: goals and record),58.5,0.0,5.6,0 (global route; 6 tracks over the adjusted capacity),0,20376,69037
16-release-1.2,2026-12-21,whole sign-off of release 1.2 from a fresh clone (SIGNOFF PASS; again with --record),58.5,0.0,5.6,0 (global route; 6 tracks over the adjusted capacity),0,20376,69037
17-spare-trials,2026-12-21,routed layout and ECO of the spare trials (flow timing; parts of sign-off),50.6,0.0,8.6,0 (global route),0,20769,73011
18-release-1.3,2026-12-21,whole sign-off of release 1.3 from a fresh clone with --record (SIGNOFF PASS),54.4,0.0,6.8,0 (global route; 19 tracks over the adjusted capacity),0,20748,72944
19-metal-trials,2026-12-21,metal-only change on the release 1.3 base (flow timing; parts of sign-off),46.1,0.0,7.5,not rerouted globally (46 nets),0,20748,72944
20-release-1.4,2026-12-21,whole sign-off of release 1.4 from a fresh clone with --record (SIGNOFF PASS; again plain at 96e49a3 with the record compared),53.8,0.0,6.8,not rerouted globally (46 nets),0,20748,72944
21-release-bars,2026-12-21,whole sign-off at the release bars of release 1.4 (6c1de50) and release 1.3 (8a9fedb) from fresh clones with the record compared (SIGNOFF PASS both),53.8,0.0,6.8,not rerouted globally (46 nets),0,20748,72944
22-grade-trials,2026-12-22,third trial of release 2.0 at 909 ps to GDS (flow timing; own checks; parts of sign-off),26.2,0.0,8.8,20 tracks over the adjusted capacity on 20 edges (none short of tracks),0,20783,73511
23-grade-candidate,2026-12-22,whole sign-off of the grade candidate a2b1f0b from a fresh clone with --record (SIGNOFF PASS; again with --release at a1c04cd with the record compared: SIGNOFF PASS),30.5,0.0,6.7,20 tracks over the adjusted capacity on 20 edges (none short of tracks),0,20783,73511
24-hold-trials,2026-12-22,second hold cell trial (inputs padded once at the tree stage) to GDS (flow timing; own checks),25.5,0.0,8.6,23 tracks over the adjusted capacity on 23 edges (none short of tracks),0,20776,73315
25-release-2.0,2026-12-22,whole sign-off of release 2.0 (791d11d) from a fresh clone with --record (SIGNOFF PASS; again with --release at 707ef7a with the record compared: SIGNOFF PASS),28.2,0.0,5.2,23 tracks over the adjusted capacity on 23 edges (none short of tracks),0,20776,73315
26-release-2.0-repeat,2026-12-22,whole sign-off of release 2.0 (3832045) from a fresh clone with --release on a second machine (SIGNOFF PASS; record 33 of 33; lock not applicable there and passed in the working checkout),28.2,0.0,5.2,23 tracks over the adjusted capacity on 23 edges (none short of tracks),0,20776,73315
27-far-trials,2026-12-22,derivative trials to global route and to GDS (flow timing; pins by data flow; hold cell layouts) and the trace of release 2.0's global route hold cells,53.8,0.0,-0.4,66 tracks over the adjusted capacity on 63 edges (none short of tracks),not routed,21474,not recorded
28-release-3.0,2026-12-22,whole sign-off of the derivative rma_engine_far (7b59c9f) from a fresh clone with --record (SIGNOFF PASS; again with --release at d2361f5 with the record compared: SIGNOFF PASS; record 35 of 35; own checks 10 of 10; same final DEF),37.8,0.0,7.3,55 tracks over the adjusted capacity on 55 edges (none short of tracks),0,21568,75845
29-release-2.0-parameterized,2026-12-23,whole sign-off of the engine from the parameterized RTL with --release (8b53804: record failed on two new bench figures; bench-only --record at 7ff3d0a; SIGNOFF PASS there with the record 35 of 35; final DEF equal to release 2.0's),28.2,0.0,5.2,23 tracks over the adjusted capacity on 23 edges (none short of tracks),0,20776,73315
30-core-reset-repair,2026-12-23,whole sign-off of releases 2.1 (engine; shown) and 3.1 (derivative: +37.7 setup; +7.3 hold; overflow as release 3.0) changed in metal on releases 2.0 and 3.0 from fresh clones of 94040c2 with --record (SIGNOFF PASS each; again with --release at 469725f with the record compared 35 of 35: SIGNOFF PASS each; same final DEFs),28.1,0.0,5.4,23 tracks over the adjusted capacity on 23 edges (none short of tracks),0,20776,73315
