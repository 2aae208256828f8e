run,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
first_netlist,detailed placement,102444,-426.7,-1466900,,,,12988,place_first_netlists.rst
second_netlist,detailed placement,108185,-267.8,-704651,,,,13679,place_first_netlists.rst
third_netlist,detailed placement,99955,-188.4,-55161,,,,13029,place_first_netlists.rst
fourth_netlist,detailed placement,98020,-120.7,-49371,,,,12930,place_first_netlists.rst
fifth_netlist,detailed placement,100918,-257.5,-78450,,,,13252,place_first_netlists.rst
sixth_netlist,detailed placement,100825,-71.9,-24763,,,,13268,place_sixth_netlist.rst
48667a8,detailed placement,96831,-120.7,-37377,,,,12836,place_b00d565.rst
48667a8,clock tree,,-22.0,-178,0.0,,,,clock_tree.rst
48667a8,global route (stopped),,,,,112013,,,global_route_congestion.rst
b00d565,detailed placement,94088,-18.6,-255,,,,12885,place_b00d565.rst
b00d565,clock tree,,0.0,0,0.0,,,,clock_tree.rst
b00d565,global route (stopped),,,,,58062,,,global_route_congestion.rst
b00d565 south band region,global route (trial),,,,,433426,,,global_route_congestion.rst
b00d565 side write data,global route (trial),,,,,76265,,,global_route_congestion.rst
b00d565 M6/M7 at 0.10,global route (one route; probe),,,,,38664,,,global_route_congestion.rst
b00d565 other global router,global route (one route; probe),,,,,55873,,,global_route_congestion.rst
098328a channel keep-outs,detailed placement (7 threads),94429,-79.8,-2039,,,,12920,global_route_congestion.rst
098328a channel keep-outs,global route (one route; probe),,,,,13432,,,global_route_congestion.rst
098328a with utilisation 0.45,detailed placement (trial; 7 threads),97284,0.0,0,,,,13197,global_route_congestion.rst
098328a with utilisation 0.45,global route (one route; probe),,,,,41523,,,global_route_congestion.rst
098328a channel keep-outs,clock tree (7 threads),,0.0,0,0.0,,,,clock_tree.rst
098328a larger tree clusters,clock tree (trial; 6 threads),,-8.9,-10,0.0,,,,clock_tree.rst
098328a channel keep-outs,global route (10 rounds; stopped in repair),,-152.6,-15830,-24.0,100,,,global_route_congestion.rst
bfa351f (b00d565 netlist),global route (stage; no repair),,-152.6,-15830,-24.0,100,,,global_route_congestion.rst
b00d565 (flow of db62f5d),detailed route (64 rounds allowed; stopped in round 14),,,,,,137,,detailed_route.rst
b00d565 (flow of 349e98a),detailed route (15 rounds; 12 threads),,,,,,0,,detailed_route.rst
b00d565 (flow of 349e98a),final (extracted; no ECO),100163,-241.0,-61789,-21.9,,0,13632,first_signoff.rst
b00d565 (flow of 349e98a),timing ECO (repair estimate; stopped in its detailed route),,-47.4,-223,,,,,detailed_route.rst
b00d565 (flow of 349e98a),final (extracted; renamed nets; no ECO),100163,-246.8,-95102,-32.4,,0,13632,eco_route.rst
b00d565 (flow of a0845d1),timing ECO and full route (repair estimate),,20.2,0,15.0,0,,,eco_route.rst
b00d565 (flow of a0845d1),final after the ECO (extracted),104211,-20.7,-379,0.0,,1,13971,eco_route.rst
dbdb93a SLVT clock network (trial A),clock tree (3 threads),,-5.4,-10,0.0,,,,clock_tree_slvt.rst
dbdb93a shorter trunk (trial B),clock tree (4 threads),,0.0,0,0.0,,,,clock_tree_slvt.rst
dbdb93a trunk balance at the tree (trial B3),clock tree (4 threads),,0.0,0,0.0,,,,clock_tree_slvt.rst
dbdb93a trunk balance ladder (trial B4),clock tree (4 threads),,-3.9,-4,0.0,,,,clock_tree_slvt.rst
dbdb93a BUFx16f gate drivers,clock tree (4 threads),,0.0,0,0.0,,,,clock_tree_slvt.rst
dbdb93a shorter trunk as kept,clock tree (4 threads),,0.0,0,0.0,,,,clock_tree_slvt.rst
4a5a5f9,global route (10 rounds; no repair),,-232.7,-17801,-21.4,97,,,route_slvt.rst
4a5a5f9,detailed route (12 threads; extracted),,-278.7,-45553,-31.3,,0,,route_slvt.rst
4a5a5f9 ECO with the trunk balance,ECO repair (12 threads; stopped at repair_design with EST-0104),,,,,,,,eco_two_stages.rst
4a5a5f9 ECO repair,ECO repair (12 threads; 3069 s; global routes over the extraction),,30.2,,15.0,,,,eco_two_stages.rst
4a5a5f9 ECO route of the changed nets,ECO route (12 threads; stopped at 40% of round 1),,,,,,2123506,,eco_two_stages.rst
4a5a5f9 ECO route of the changed nets without old guides,ECO route (12 threads; stopped at 40% of round 1),,,,,,2124615,,eco_two_stages.rst
trunk by leaves 1 (seven levels; copies from 32 sinks),clock tree (4 threads; 755 s),,0.0,0,0.0,,,,clock_trunk_leaves.rst
trunk by leaves 2 (five levels; copies from 8 sinks),clock tree (4 threads; 629 s),,0.0,0,0.0,,,,clock_trunk_leaves.rst
trunk by leaves 3 (copy at every leaf; tree root buffers out),clock tree (4 threads; 652 s),,0.0,0,0.0,,,,clock_trunk_leaves.rst
trunk by leaves 4 (3 with fitted parasitics),clock tree (4 threads; 826 s),,-11.9,-31,0.0,,,,clock_trunk_leaves.rst
trunk by leaves 4 (double width on M6 and M7; clock on M6 and M7),global route (4 threads; stopped after 70 min; 4 trunk nets without the rule),,,,,,,,clock_trunk_leaves.rst
trunk by leaves 5 (4 with double spacing on M4 to M7),clock tree (4 threads; 900 s),,-11.9,-31,0.0,,,,clock_trunk_leaves.rst
c9cb11c CI dry run,CI (two lanes; 1660 s; 7 of 7 passed),,,,,,,,
trunk by leaves 5,global route (4 threads; 16 min; overflow 92; repair setup -60.9 to +30.2; hold repair stopped after 83 min),,30.2,,-152.2,92,,,clock_trunk_leaves.rst
4a5a5f9 ECO reading the route's extraction,ECO repair (12 threads; 3730 s),,,,,,,,eco_two_stages.rst
4a5a5f9 ECO route of the changed nets with patches kept,ECO route (12 threads; stopped in round 4 with 895 at 70%),,,,,,1232,,eco_two_stages.rst
cf704f9 CI dry run,CI (two lanes; nice 5 beside an ECO route at 12 threads and a global route at 4 for most of it; 2242 s; 7 of 7 passed),,,,,,,,
trunk by leaves 6 (5 with the domain balance),clock tree (4 threads; 1010 s; placement of 4a5a5f9),,-11.9,-30.5,0.0,,,,clock_trunk_leaves.rst
987bb9c flow (band halfway; domain balance; tree-stage hold with the shift budgets),clock tree (8 threads; 864 s; insertion 357.2 skew 98.9 at SS),,0.0,0.0,0.0,,,,clock_trunk_leaves.rst
987bb9c flow,global route (8 threads; routing 13.6 min; overflow 172; trunk net core_clk_half_1_net without its rule; stopped in repair for the fourth attempt),,,,,172,,,clock_trunk_leaves.rst
trunk by leaves 7 (root drivers at their loads),clock tree (3 threads; 995 s; placement of 987bb9c; insertion 330.6 skew 37.7 at SS),,0.0,0.0,0.0,,,,clock_trunk_leaves.rst
620eee9 flow (fourth attempt: root drivers at their loads),clock tree (8 threads; 921 s; insertion 330.6 skew 37.7 at SS),,0.0,0.0,0.0,,,,clock_trunk_leaves.rst
620eee9 flow,global route (8 threads; overflow 167; core_clk_half_1_net without its rule; repair -136.7 to +30.2; incremental route stopped with GRT-0232 after about 60 min),,30.2,,,167,,,clock_trunk_leaves.rst
header pin edge trial (strip and band at the first leaf row),clock tree and global route (3 threads; overflow 129; no trunk net without its rule; insertion 315.5 skew 29.7 at SS; stopped in repair),,,,,129,,,clock_trunk_leaves.rst
6f6db00 CI dry run,CI (two lanes; beside a global route at 8 threads; 1981 s; 7 of 7 passed),,,,,,,,
c65035f CI dry run,CI (two lanes; nice 10 beside a global placement at 8 threads and a trial at 3; 2215 s; 7 of 7 passed),,,,,,,,
c65035f flow,clock tree (8 threads; 950 s; insertion 315.5 skew 29.7 at SS; 1918 hold cells with the chains),,0.0,0.0,0.0,,,,clock_trunk_leaves.rst
c65035f flow,global route (8 threads; 1876 s; overflow 129; no trunk net without its rule; repair to +30.8 then -42.5 at SS after the incremental route),,-42.5,-165.1,-1.6,129,,,clock_trunk_leaves.rst
waiter pin edge trial (strips along all three tables' pin edges),global route (3 threads; 17.5 min; overflow 171; core_clk_half_1_net without its rule; dropped),,,,,171,,,clock_trunk_leaves.rst
c65035f flow,detailed route (12 threads; stopped with the session after round 1; 53056 then 11661 violations),,,,,,11661,,clock_trunk_leaves.rst
c65035f flow,detailed route (12 threads; 5824 s; 13 rounds; extracted; clock report PASS at both corners: insertion 307.4 skew 43.6 window 12.0 at SS),102233,-53.8,-731.4,-3.7,,0,13977,route_trunk_leaves.rst
c65035f flow,ECO repair (12 threads; 678 s; 78 design 13 setup 336 hold cells; 29 resized; 917 nets changed),,,,,,,,route_trunk_leaves.rst
c65035f flow,ECO route of the changed nets (12 threads; stopped in round 0 with DRT-1231 that the stage did not recognise),,,,,,,,route_trunk_leaves.rst
split trial (leaf groups over 300 sinks cut in parts),clock tree (3 threads; 1112 s; balance target 323.5 to 318.0; setup before repair -95.4; not adopted),,0.0,0.0,0.0,,,,route_trunk_leaves.rst
c65035f flow,ECO route of the changed nets again (12 threads; stopped at the same pin in round 0 at 3626 violations; retry found no instance by the unescaped name),,,,,,,,route_trunk_leaves.rst
root driver trim trial (BUFx16f or BUFx12f on trees 4 ps or more early),clock tree (3 threads; 22 trees moved -7.6 to +1.3 ps; middles 304.5 to 334.5 against 323.5; dropped),,,,,,,,route_trunk_leaves.rst
fine balance trial (first delay stage of each tree sized among BUFx2 to BUFx8),clock tree (3 threads; 1133 s; middles 311.2-334.6 to 311.9-325.9; latest arrival 339.6 to 331.4; setup before repair -94.3; candidate),,0.0,0.0,0.0,,,,route_trunk_leaves.rst
fine balance trial with a stage added to early trees (8 added),clock tree (3 threads; middles -11.6 to +18.2 ps about the target after legalisation; stopped after the balance; dropped),,,,,,,,route_trunk_leaves.rst
whole run of 11f3c2c (empty build folder; new machine),detailed route (12 threads; 6735 s; 13 rounds to 0; same figures as c65035f),,-53.8,-731.4,-3.7,,0,,whole_run_11f3c2c.rst
whole run of 11f3c2c,ECO route of the changed nets (12 threads; DRT-1231 retry passed the pin; 8282 to 3626 violations in 5 rounds then no work in rounds 6 to 20; full route fallback stopped with the session),,,,,,3626,,whole_run_11f3c2c.rst
global route repair in a new session (on the stage database of 11f3c2c),global route repair only (3 threads; 365 s; 16 cells; -42.5 to 0.0 on global routes),,0.0,0.0,-1.6,,,,global_route_repair.rst
second repair round in the same session (trial B),global route (3 threads; 3365 s; 16 more cells; -42.5 to -24.4),,-24.4,-62.1,-1.6,,,,global_route_repair.rst
repair inside the incremental route (trial C),global route (3 threads; stopped after 1863 s with EST-0005),,,,,,,,global_route_repair.rst
global route split in two sessions (trial D; flow at the head),global route and repair (3 threads; 1803 s and 529 s; 252 cells),,0.0,0.0,-1.6,,,,global_route_repair.rst
whole run of 11f3c2c,final stage and hand-off views from the detailed route before the ECO (8 threads; final 252 s; clock report PASS at both corners),102233,-53.8,-731.4,-3.7,,0,13977,whole_run_11f3c2c.rst
whole run of 11f3c2c,signoff run --only equiv lvs clocks on that final database (4 jobs; 3 of 3 passed; SIGNOFF PARTIAL),,,,,,,,whole_run_11f3c2c.rst
whole run of 47209b3,global route and its repair in two sessions (8 threads; 1168 s and 319 s; 252 cells; overflow 129),,0.0,0.0,-1.6,129,,,whole_run_47209b3.rst
whole run of 47209b3,detailed route (12 threads; 12 rounds; 6275 s),,-47.3,-1519.3,-6.4,,0,,whole_run_47209b3.rst
whole run of 47209b3,ECO and its route in two sessions (12 threads; 644 s and 3034 s; 444 cells; 993 nets),102674,-29.2,-546.7,0.0,,0,14012,whole_run_47209b3.rst
whole run of 47209b3,whole sign-off of the final database after the ECO (8 jobs; SIGNOFF FAIL; 25 passed; open slack and electrical),102674,-35.3,-712.3,6.7,,0,14012,whole_run_47209b3.rst
threshold swap trial (on the final route of 47209b3),threshold swap only on the extraction (3 threads; 28 cells by repair_timing -sequence vt_swap and 1 slew driver; -29.2 to +17.1 at SS; 4 slew pins to 0),102674,17.1,0.0,6.8,,,14012,vt_swap_47209b3.rst
e3c7389 flow,threshold swap stage (8 threads; 835 s; 29 cells; the router took up the wires of 87 nets on swapped cells; caught by the view opener; sign-off stopped),,,,,,,,vt_swap_47209b3.rst
cb914f1 flow,threshold swap stage on a copy of the routed database (8 threads; 814 s; 29 cells; 105573 signal nets with wires before and after),102674,17.1,0.0,6.8,,0,14012,vt_swap_47209b3.rst
whole run of 16bcd68 (empty build folder; checkout moved to cb914f1 in detailed routing),synthesis to global route (8 threads; 4654 s with trials beside; same figures as 47209b3) and detailed route rounds 0 and 1 (58814 and 14424 as in 47209b3); stopped in round 2,,0.0,0.0,-1.6,129,,,vt_swap_47209b3.rst
cb914f1 flow,final stage GDS views and view opening (8 threads; gds 376 s after the swap stage; views 1121 s; open_views 275 s; netlist setup at SS +17.1 hold at FF +6.2),102674,17.1,0.0,6.2,,0,14012,vt_swap_47209b3.rst
cb914f1 flow,whole sign-off (8 jobs; 2754 s; SIGNOFF FAIL only on the two pending rows left with nothing under them),102674,15.8,0.0,6.7,,0,14012,vt_swap_47209b3.rst
cb914f1 flow,whole sign-off with those rows removed (8 jobs; 2836 s; SIGNOFF PASS; 28 passed),102674,15.8,0.0,6.7,,0,14012,vt_swap_47209b3.rst
687977a script,make signoff in three lanes (started on the same build; stopped after the lanes began; not run to its end),,,,,,,,vt_swap_47209b3.rst
47209b3 routed databases (read-back diagnosis; sessions at 2 threads),read-back of global routes: 19 EST-0026 nets on the detailed route and 0 on the global route; 0 after putting back the global route's access points in the session,,,,,,,,global_route_readback.rst
718a797 CI dry run,make test from a clean clone with an empty HOME (beside the release run's tree stage and global route): 7 of 7 passed in 2335 s; global placement 2145 s; function 341 s,,,,,,,,release_1_0.rst
47209b3 global route repair with pin_access after legalisation (trial; 8 threads beside the release run's detailed route),preferred access points equal to the detailed route's on all 368542 signal pins (1613 differ without it); same repair figures; pin access 582 s; no detailed route run on it,,0.0,0.0,,,,,global_route_readback.rst
release 1.0 (e26649a; make signoff from an empty build folder),whole run in 19628 s: synthesis to GDS 16881 s then sign-off 2747 s beside the views (1098 s and 339 s) and own checks; SIGNOFF PASS 28 passed; clock report floorplan rules scan flush and four-state check pass; figures equal to the cb914f1 flow on the routes of 47209b3,102674,15.8,0.0,6.7,129,0,14012,release_1_0.rst
release 1.0 (e26649a build; pending list emptied as in the records commit),signoff run --release (4 jobs beside the run's lanes; 17:52 to 19:01): SIGNOFF PASS 29 passed; record 17 of 17 within 2%,102674,15.8,0.0,6.7,,0,14012,release_1_0.rst
e0a3ff7 (eight-entry shift queue; whole run from an empty build folder),detailed placement (stopped in global route; tree stage -31.8 ps after repair),111921,-141.0,-132433.3,,,,15208,wakeup_rate.rst
1f79176 (head and ring; re-read bus; frozen core),detailed placement,115656,-101.3,-8765.6,,,,15298,wakeup_rate.rst
1f79176 (head and ring; re-read bus; frozen core),global route (stopped in detailed route: four-state check failed on this RTL),,0.0,0.0,-5.9,899,,,wakeup_rate.rst
374733d (head loads only with an entry),detailed placement,114026,-99.8,-50348.9,,,,15152,wakeup_rate.rst
374733d (head loads only with an entry),global route after repair (estimated),,0.0,0.0,-11.8,34,,,wakeup_rate.rst
374733d with the re-read select by side (trial; 7 threads),detailed placement,113548,-73.3,-11000.3,,,,15222,wakeup_rate.rst
374733d with the re-read select by side (trial; 7 threads),global route before repair (stopped there),,,,,325,,,wakeup_rate.rst
e16fb78 CI dry run,make test from a clean clone with an empty HOME at nice 19 (beside the whole runs of 1f79176 and 374733d): 5 of 7 passed; four-state check failed (mended in 374733d); bad input scan_flush_chain_file failed on its expected line (mended in 9f20799); global placement 2308 s; function 1434 s,,,,,,,,wakeup_rate.rst
9f20799 bad inputs (on the stitched database of the e16fb78 CI dry run),make bad_inputs: 16 of 16 failed as expected,,,,,,,,
374733d function,make function (3 jobs at nice 19 beside the detailed route): bench 17 of 17; mutants 30 of 30 and 20 of 20; coverage 100% lines and 99.7% branches,,,,,,,,wakeup_rate.rst
374733d (head loads only with an entry),detailed route (12 threads; 6651 s; 20 rounds: 93114 to 1),,-44.6,-904.3,-19.4,,1,,wakeup_rate.rst
374733d (head loads only with an entry),ECO repair on the detailed route's extraction (12 threads; 513 s): 166 design 30 setup and 809 hold cells; 54 resized; 2143 nets changed; ECO route not finished in the session,118789,-44.6,-904.3,-19.4,,,15999,wakeup_rate.rst
3e6c603 CI dry run,make test from a clean clone with an empty HOME (alone on the machine): 7 of 7 passed in 992 s; global placement 862 s; function 192 s,,,,,,,,
374733d at ac34e93 (resumed),ECO route (full route after 106 left; 15658 s) + vt swap + GDS + make signoff: SIGNOFF FAIL (clocks: clock slew TT 98.8 ps > 60; electrical: 6 slew pins SS; 26 passed),119794,15.6,0.0,7.4,,0,16107,wakeup_rate.rst
21cf339 CI dry run,make test from a clean clone with an empty HOME at nice 19 beside the whole run of ac59b9c (synthesis to global route): 7 of 7 passed in 765 s; global placement 661 s; function 170 s,,,,,,,,
8429845 (RTL of df32034),detailed placement (8 threads),114354,-147.4,-8240.8,,,,,whole_run_8429845.rst
8429845 (RTL of df32034),global route and its repair (8 threads): overflow 49; 1084 design and 33 setup cells; hold on global routes -46.1 ps at 41 endpoints,,0.0,0.0,-46.1,49,,,whole_run_8429845.rst
8429845 (RTL of df32034),detailed route (12 threads; 15074 s; 21 rounds: 110438 to 155; late rounds on one thread at one spot),,-56.8,-676.6,-58.7,,155,,whole_run_8429845.rst
8429845 (RTL of df32034),slew ECO on the detailed route's extraction: 2 leaf nets split; 154 repeaters; 19 driver copies; 366 nets changed; timing ECO then read -56.8 ps setup and -28.6 ps hold with the shift budgets and stopped in its setup repair on GRT-0703 (3481c4c routes the slew ECO first),,-56.8,,-28.6,,,,whole_run_8429845.rst
8429845 placement trial (padding of pin-dense masters; 4 threads),global route (not in the flow): overflow 42; hold on global routes -119.4 ps at 113 endpoints,114354,0.0,,-119.4,42,,,whole_run_8429845.rst
e134e8e (run of 8429845 taken up),slew ECO route (12 threads): four route sessions stopped on DRT-1231 at scan enable pins of SDFHx1 registers; the full route that followed was stopped by hand,,,,,,,,route_hot_spot.rst
8429845 placement trial (padding of pin-dense masters),detailed route (12 threads; stopped by hand in round 9): 114863 to 3165 after 7 rounds against 110438 to 1870 without padding; 1296 violations in the hot spot's box after round 5 against 918,,,,,,3165,,route_hot_spot.rst
padding trial with leaf clusters of at most 20 um (4 threads),global route and its repair: overflow 55; hold on global routes -14.1 ps at 41 endpoints (-119.4 ps at 40 um); no clock pin over 55 ps at TT (worst 47.6 ps; 180.0 ps at 40 um),,0.0,0.0,-14.1,55,,,route_hot_spot.rst
99cf3a5 with a density cap over the pin-dense spot (12 threads),detailed placement: the spot moved east and its densest 15 um window fell from 21.1 to 20.2 pins per um2,114980,-113.2,-9597.8,,,,,route_hot_spot.rst
99cf3a5 with a density cap over the pin-dense spot (12 threads),global route and its repair: overflow 38; 1015 design and 12 setup cells; hold on global routes -13.0 ps at 38 endpoints,,-4.7,-4.7,-13.0,38,,,route_hot_spot.rst
628dd2b's flow with the density cap (12 threads; taken up at 6d28960),detailed route: 359 after round 11 and 216 after round 16 (round times 7:35 to 26:50 minutes); stopped by hand in round 17,,,,,,216,,landing_reads.rst
density cap kept over further placements (3 threads),detailed placement: third global placement did not settle (2513 iterations; half-perimeter wire length 1.91e6 um against 1.20e6),119331,-1099.8,,,,,,landing_reads.rst
1bfe65f (8 threads),detailed placement: no window over the cap's limit; densest 15 um window 19.1 pins per um2,117427,-211.9,-24304.0,,,,,landing_reads.rst
1bfe65f (8 threads),tree stage after repair,,-127.9,-1477.3,0.0,,,,landing_reads.rst
1bfe65f (8 threads),global route and its repair: overflow 39; 1126 design and 23 setup cells; densest 15 um window 19.5,,0.0,0.0,-8.1,39,,,landing_reads.rst
density cap keyed on nets per um2 (12 threads),detailed placement: the spot moved east again; densest 15 um window 11.90 nets per um2 against 11.79 with the pin-keyed cap,115242,-120.3,-8379.5,,,,,landing_reads.rst
density cap keyed on nets per um2 with boxes grown by 10 um (12 threads),detailed placement: the spot moved 10 um further; densest 15 um window 11.67 nets per um2,116261,-136.0,-13202.1,,,,,landing_reads.rst
1bfe65f (12 threads),detailed route: 101355 to 5699 after 5 rounds (3551 in one 20 um window) against 100868 to 1676; stopped by hand in round 6,,,,,,5699,,landing_reads.rst
cluster inflation A: cells in dense windows twice as wide for a second global placement (4 to 6 threads),detailed placement: densest 15 um window 11.00 nets per um2 (10.31 before legalisation) on landing logic that was not inflated,114464,-81.0,,,,,,cluster_inflation.rst
cluster inflation B: dense windows and the landing selects' fan-out twice as wide (4 to 5 threads),detailed placement: densest 15 um window 9.98 nets per um2 (10.06 before legalisation),114565,-54.5,,,,,,cluster_inflation.rst
cluster inflation B (4 threads),global route and its repair: overflow 34; 400 design and 39 setup cells; -127.8 before repair,,0.0,0.0,-11.5,34,,,cluster_inflation.rst
release 1.0.1 first attempt (e26649a tree with the fence mend; core sized by the flow at 321.79 um),tree stage and global route: -460.1 before the tree stage's repair; overflow 8645 (1684 at x 220 to 240 um y 40 to 60 um); stopped at the start of the detailed route,,-30.1,-4679.5,-173.0,8645,,,release_1_0_1.rst
release 1.0.1 second attempt (frozen outline; 8 threads and 12 for routing),global route and its repair: -222.0 before; 409 design and 48 setup cells; one trunk net without its rule,,0.0,0.0,-12.8,332,,,release_1_0_1.rst
release 1.0.1 second attempt (12 threads),detailed route: 68916 to 159 after 15 rounds; round 14 removed none; stopped in round 15 with no database (1 h 59 min),,,,,,159,,release_1_0_1.rst
cluster inflation B (12 threads),detailed route with the stand-in library still in the database: 134463 and 79512 after rounds 0 and 1; stopped in round 2,,,,,,79512,,cluster_inflation.rst
cluster inflation B with the stand-in library removed (12 threads),detailed route: 96410 and 26852 after rounds 0 and 1 (cap placement 100868 and 33442); stopped in round 2 at the end of the session,,,,,,26852,,cluster_inflation.rst
whole run 84d702e (8 threads),detailed placement; densest window 9.83 nets per um2,115359,-75.3,-3271.7,,,,15331,whole_run_84d702e.rst
whole run 84d702e (8 threads),global route repair (estimated),,0.0,0.0,-14.3,12,,,whole_run_84d702e.rst
whole run 84d702e (12 threads),detailed route: 94884 to 0 in 14 rounds (5633 s),,-67.7,-3739.1,-20.2,,0,,whole_run_84d702e.rst
whole run 84d702e (12 threads),slew ECO route: 4 sessions after 3 DRT-1231 stops (4817 s),120502,-603.9,-37616.4,-20.0,,0,16266,whole_run_84d702e.rst
whole run 84d702e (12 threads),timing ECO: setup repair stopped with GRT-0703; make gds failed,,,,,,,,whole_run_84d702e.rst
signoff 127dcdf (12 threads),slew ECO route: 4 sessions after 3 DRT-1231 stops (4414 s),120502,-416.8,-43118.3,-19.6,,0,16266,signoff_127dcdf.rst
signoff 127dcdf (12 threads),ECO route: 2 sessions after 1 DRT-1231 stop (3048 s),121619,-30.0,-275.6,0.0,,0,16362,signoff_127dcdf.rst
signoff 127dcdf (8 threads),sign-off: SIGNOFF FAIL (rtl; clocks pending row empty; signal slew open),121619,16.6,,6.2,,0,16362,signoff_127dcdf.rst
