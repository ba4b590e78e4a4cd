run,rtl,outline_um,stage,func_wns_ns,func_tns_ns,shift_wns_ns,capture_wns_ns,hold_wns_ns,overflow,drc,cells,cell_area_um2,utilization_pct,record
synthesis,98e33f7,,synth,,,,,,,,116775,1521758,,synthesis_98e33f7.rst
placement-1,98e33f7,2751x1965,detailed placement,-4.356,-455.8,-1.180,-1.180,-0.117,,,133753,1773874,50.7,placement_98e33f7.rst
placement-2,98e33f7,2751x1965,detailed placement,-4.304,-712.8,-2.003,-2.003,-0.124,,,133476,1770091,50.7,placement_98e33f7.rst
clock-tree-1,98e33f7,2751x1965,clock tree,-3.177,-762.5,-2.453,-2.453,0.020,,,138417,1934457,53.8,clock_tree_98e33f7.rst
placement-3,634182c,2751x1965,detailed placement,-1.426,-31.2,0.943,0.943,-0.385,,,118493,1624790,47.9,placement_634182c.rst
placement-4,7282e3a,2688x1920,detailed placement,-0.954,-13.7,0.456,0.456,-0.087,,,118635,1626272,50.2,placement_7282e3a.rst
clock-tree-2,7282e3a,2688x1920,clock tree,-1.224,-52.0,-0.747,-0.747,-1.757,,,123946,1807912,53.9,clock_tree_7282e3a.rst
clock-tree-2-test-hold,7282e3a,2688x1920,clock tree and test-mode hold repair (dropped),-3.564,-198.7,-0.747,-0.747,0.018,,,124749,1821024,54.2,clock_tree_7282e3a.rst
global-route-1,7282e3a,2751x1965,global route (flow SDC),-1.718,-52.1,,,-0.128,0,,,,,global_route_7282e3a.rst
placement-5,7a0de0c,2751x1965,detailed placement,-0.780,-33.0,-0.780,-0.780,-0.306,,,118650,1625463,47.9,placement_7a0de0c.rst
clock-tree-cts-p1,1ea1afa,2751x1965,clock tree (balanced),-1.055,,-0.166,-0.166,0.009,,,,,,clock_tree_balance.rst
clock-tree-cts-p2,1ea1afa,2751x1965,clock tree (balanced),-0.915,,-0.225,-0.225,0.020,,,,1850316,,clock_tree_balance.rst
clock-tree-3,db81d7d,2751x1965,clock tree (balanced),0.054,0.0,0.053,0.053,0.046,,,118738,1832600,51.9,global_route_db81d7d.rst
global-route-2,db81d7d,2751x1965,global route (flow SDC),-0.390,,,,-0.186,0,,,,,global_route_db81d7d.rst
placement-6,0c426e5,2751x1965,detailed placement (read after run signoff-1),0.424,0.0,0.559,,-0.293,,,111098,1553360,46.5,signoff_0c426e5.rst
signoff-1,0c426e5,2751x1965,routed and sign-off (flow scripts e750015),-1.451,-101.8,-1.451,-1.451,-0.090,0,,117868,1797428,51.2,signoff_0c426e5.rst
eco-1,0c426e5,2751x1965,ECO on the routed database (flow scripts c11a270),-0.980,-25.6,-0.461,-0.461,-0.025,,,,1799355,51.2,signoff_0c426e5.rst
global-route-3,9f9f149,2730x1950,global route (balance on global routes; stopped),-0.980,,,,,0,,,,,trials_9f9f149.rst
clock-tree-4,de91e59,2730x1950,clock tree (cut off by a machine shutdown),-1.145,,,,,,,,,,trials_9f9f149.rst
clock-tree-5,8850f6d,2730x1950,clock tree (read after run signoff-2; one corner a session),-2.192,-65.0,,,0.050,,,119370,1797914,52.0,signoff_a540019.rst
clock-tree-6,a540019,2730x1950,clock tree (rebuffer chains bypassed; one corner a session),-0.384,-13.8,,,0.050,,,119056,1797337,52.0,signoff_a540019.rst
signoff-2,8850f6d,2730x1950,routed (flow only; sign-off not run on the base),,,,,,0,,,,,signoff_a540019.rst
signoff-3,a540019,2730x1950,routed and sign-off (no ECO),-0.874,-58.8,-0.762,-0.762,-0.140,0,159 markers,119056,1822964,52.51,signoff_a540019.rst
eco-2,8850f6d,2730x1950,ECO on the routed database of signoff-2 (ECO script 9377c2e; sign-off not ended),-1.104,-101.1,-1.104,,-0.006,,,,,,signoff_a540019.rst
signoff-4,cac91f7,2730x1950,clock tree (one corner a session; run stopped in global routing),-0.384,-13.8,,,0.050,,,119056,1797337,52.0,signoff_1eb9acb.rst
signoff-5 tree,94b88e8,2730x1950,clock tree (one corner a session),0.507,0.0,,,0.005,,,119414,1784056,51.7,signoff_1eb9acb.rst
signoff-5 global route,94b88e8,2730x1950,global route (flow's session of both corners),-0.106,-0.2,,,-0.564,0,,,,,signoff_1eb9acb.rst
signoff-5 routed,94b88e8,2730x1950,detailed route (router's own check),,,,,,0,0 violations,123214,,,signoff_1eb9acb.rst
signoff-6 tree,88dc1e6,2730x1950,clock tree (one corner a session; run stopped after the tree),0.283,0.0,,,-0.010,,,119234,1779837,51.7,signoff_1eb9acb.rst
grid-drc-1,15c8d15,2730x1950,floorplan grid only (kit's TopMetal1 TopVia1 metal via and slit tables),,,,,,,0 markers (15/46/66 before),,,,drc_grid.rst
rtl-check-1,65beba6,2730x1950,placement (sign-off rtl check on 3_place),,,,,,,,,,,rtl_check.rst
eco-5,94b88e8,2730x1950,ECO on the routed database of signoff-5 (ECO script 88dc1e6; its own session with sign-off parasitics and estimates for changed nets),0.10,0.0,,,0.08,,,,,,signoff_1eb9acb.rst
eco-5 skew,94b88e8,2730x1950,make skew on the ECO database with sign-off parasitics (clk 0.511 slow 0.415 typ 0.362 fast; groups at most 0.426),,,,,,,,,,,signoff_1eb9acb.rst
eco-5 sign-off timing,94b88e8,2730x1950,"signoff run --only parasitics,slack,clocks,electrical on the ECO database (slack met in every mode; 7 fanout pins)",0.044,0.0,0.285,0.285,0.002,,,,,,signoff_1eb9acb.rst
signoff-7 tree,50b310d,2730x1950,tree (one corner a session; clk 4.607 to 4.975 slow),0.321,0.0,,,-0.010,,,119030,1776768,51.6,signoff_50b310d.rst
signoff-7 global route,50b310d,2730x1950,global route repair without the buffer move (flow session; stopped in hold repair),-1.682,-240.3,,,,0,,,,,signoff_50b310d.rst
tree-8,bb36ebe,2730x1950,tree trial on the placement of signoff-7 (one corner a session; clk 4.331 to 4.541 slow),0.306,0.0,,,-0.027,,,119213,1781293,51.7,signoff_50b310d.rst
signoff-8 global route,ba45525,2730x1950,global route (flow session; setup -1.018 after its repair; hold -2.512 before and -0.141 after its repair; 167 chained cells bypassed),-1.018,-175.3,,,-0.141,0,,,,,signoff_50b310d.rst
signoff-9 global route,44fd6d5,2730x1950,global route on the tree of signoff-8 without buffer removal (setup -1.027; hold -2.512 at its start; stopped),-1.027,-195.2,,,,0,,,,,signoff_50b310d.rst
signoff-8 routed,ba45525,2730x1950,detailed route and finish (6_final; 0 routing and 0 antenna violations; 6953260 um),,,,,,0,0,,,,signoff_50b310d.rst
tree-10,0799f28,2730x1950,tree trial on the placement of signoff-7 (5 clock gates buffered; clk 4.096 to 4.329 slow),-0.05,,,,0.05,,,,,,signoff_0799f28.rst
signoff-10,0799f28,2730x1950,ECO of 0799f28 on signoff-8's routed base and whole sign-off (SIGNOFF FAIL: setup at 3 endpoints; slew at 2 pins; clocks passes but its pending row was stale),-0.067,-0.073,0.003,0.003,0.030,0,0,126334,1898938,53.99,signoff_0799f28.rst
signoff-11 global route,97efaf5,2730x1950,global route without timing repair on the tree of tree-10 (13.5 minutes on 6 threads),,,,,,0,,,,,signoff_0799f28.rst
signoff-11 routed,97efaf5,2730x1950,detailed route and finish (1 h 55 min on 6 threads; 0 routing and 0 antenna violations; 6787265 um),,,,,,0,0,,,,signoff_0799f28.rst
signoff-12,9dfb832,2730x1950,make signoff NUM_CORES=12 from a clean checkout (started at d4c9cd2; moved to 9dfb832 during detailed route; see record); SIGNOFF FAIL on capacitance at 1 pin (303.4 fF against 300); every other sign-off check passes,0.0855,0,0.0854,0.0854,0.028,0,0,121442,1811062,52.27,signoff_9dfb832.rst
signoff-13,2982301,2730x1950,"make signoff NUM_CORES=12 from a clean checkout with the electrical round after the ECO; SIGNOFF PASS (29 checks passed); every project check passes (layout, hold buffers, scan simulation, wells, skew, shift IR)",0.0855,0,0.0854,0.0854,0.028,0,0,121442,1811063,52.27,signoff_2982301.rst
antenna-trial-1,3af2c7c,2730x1950,ECO on the routed base of signoff-13 with an unconditional repair_antennas -ratio_margin 10 ahead of its antenna loop; stopped after the call picked the same 67 nets (103 diodes) as the loop,,,,,,,,,,,antenna_strict_2982301.rst
clock-tree-trials,2982301,2730x1950,"clock tree alone on the placement of 2982301 (132afff base flow): release structure t0 and variants, group gates together (A), cloned group gates (B), groups by quadrant (C), regional tree r1 to r13; no balance or repair",,,,,,,,,,,clock_structure_trials.rst
base-132afff,2982301,2730x1950,"flow to GDS at 132afff on 6 threads, the reference for the clock runs (tree step 608 s, global route 458 s, detailed route 3,087 s); tree step setup -0.05 ns",,,,,0.05,0,,,,,clock_structure_flow.rst
clock-c1,2982301,2730x1950,"tree step and global route of the regional tree r7, default clock layers; clk 3.523 to 4.650 ns at global route",-0.52,,,,0.05,0,,,,,clock_structure_flow.rst
clock-c2,2982301,2730x1950,"global route of c1's tree with the upper clock nets on Metal4 and Metal5; clk 2.975 to 3.982 ns",,,,,,0,,,,,clock_structure_flow.rst
clock-c3,2982301,2730x1950,"tree step and global route of the regional tree r9, balance to the 95th percentile; clk 2.929 to 4.037 ns at global route",0.06,,,,0.06,0,,,,,clock_structure_flow.rst
clock-c5,2982301,2730x1950,"tree step and global route of the regional tree r11; clk 2.864 to 3.902 ns at global route",-0.37,,,,0.05,0,,,,,clock_structure_flow.rst
clock-c6,2982301,2730x1950,"tree step and global route of the regional tree r13 (scripts of 8e80a8c); clk 2.977 to 3.596 ns at global route (0.619 slow, 0.503 typ, 0.388 fast), every shift group within 0.6 ns",0.06,,,,0.05,0,,,,,clock_structure_flow.rst
clock-c7,2982301,2730x1950,"tree step of c6 with the fast balance pass at 0.3 ns: no fast buffers, clk 2.818 to 3.366 ns slow against c6's 2.991 to 3.366; stopped after the tree step, setting reverted",,,,,,,,,,,clock_structure_flow.rst
clock-c6-routed,2982301,2730x1950,"c6 through detailed route and the flow's finish, then sign-off's parasitics and the skew check: clk 3.010 to 3.868 ns slow (0.859), 0.631 typ, 0.498 fast before any ECO; mean clk arrival 3.300 ns slow before derate",,,,,,0,0,,,,clock_structure_flow.rst
eco-unchain-trial,2982301,2730x1950,"the ECO's first steps on c6's routed database with sign-off's parasitics, with a trial step that takes the tree step's chains out of late branches: 2 buffers taken out; the balance then added 493 buffers towards 3.684 ns; step not kept",,,,,,,,,,,clock_structure_flow.rst
clock-c8,2982301,2730x1950,"tree step and global route with gate copies, parts and local trees on one side of a macro row that cuts a region (scripts of f82efac): clk 2.995 to 3.510 ns at global route (0.515 slow, 0.403 typ, 0.266 fast), every shift group within 0.49 ns, 9 clock nets with a detour against 15",0.03,,,,0.05,0,,,,,clock_structure_flow.rst
clock-c9,2982301,2730x1950,"c8 with the tree step's balance on global routes: clk 3.445 to 3.874 ns at global route (0.429 slow), the H-tree root routed differently at the global route stage and every sink 0.45 ns later; tree step setup -0.45 ns; not kept",-0.45,,,,0.05,0,,,,,clock_structure_flow.rst
clock-c10,2982301,2730x1950,"c8 with upright legs of the trunk and H-tree in clear columns and corner repeaters: channel legs still routed round the rows, clk 3.384 to 3.920 ns at global route (0.537 slow), 306 more buffers; not kept",-0.37,,,,0.05,0,,,,,clock_structure_flow.rst
clock-c11,2982301,2730x1950,"c8 with the H-tree root moved to the channel below the endmember row: root net 2,542 um for a 1,534 um box, clk 3.143 to 3.795 ns at global route (0.653 slow); not kept",-0.45,,,,0.05,0,,,,,clock_structure_flow.rst
clock-c8-routed,2982301,2730x1950,"c8 through detailed route and the flow's finish, then sign-off's parasitics and the skew check: clk 3.089 to 3.579 ns slow (0.490), 0.362 typ, 0.259 fast before any ECO, every shift group within 0.500 ns at every corner; mean clk arrival 3.344 ns slow before derate",,,,,,0,0,,,,clock_structure_flow.rst
rehearsal-c6,2982301,2730x1950,"ECO, electrical round, sign-off and project checks on c6's routed database (scripts of e360c8a): 493 ECO balance buffers; sign-off latency 3.443 ns, clock power 28.06 of 63.41 mW, setup +0.0386, hold +0.0457; size, equiv and gatesim not judged (no synthesized netlist in that folder); layout and chain checks stopped on the gate copies (corrected in 6541b52), then utilization 50.74% fails",0.0386,,0.0386,0.0386,0.0457,,0,,1732498,50.74,eco_signoff_rehearsal_c6.rst
outline-s1,2982301,2674x1910,"outline re-sized from the rehearsal's cell area, floorplan to global route with the structure of c8 (scripts of 6541b52): no overflow, clk 3.290 to 3.781 ns at global route (0.491 slow, 0.401 typ, 0.330 fast), median 0.21 ns later than c8",0.05,,,,0.05,0,,,,,clock_structure_flow.rst
outline-s2,2982301,2674x1910,"s1's placement with the trunk clear of the macro rows (flow/cts/trunk_path.tcl): clk 3.136 to 3.799 ns at global route (0.662 slow), median 3.269 ns; a tap's detour made a late tail; trunk kept as a trial script",0.05,,,,0.05,0,,,,,clock_structure_flow.rst
outline-s2u,2982301,2674x1910,"s2 with the post-global-route step that takes the tree step's chain buffers out of late branches (36 taken out): clk 0.539 slow, 0.485 typ, 0.437 fast at global route (s2: 0.662, 0.576, 0.493), median unchanged",0.05,,,,0.05,0,,,,,clock_structure_flow.rst
reh8,2982301,2730x1950,"the ECO and the electrical round on c8's routed database (scripts of 6541b52, four threads): 2 clock balance buffers, 167 test-mode delay cells, 98 antenna diodes on 81 nets (worst pin left 89.9%); setup +0.10 and hold +0.03 ns in the electrical round's session on sign-off's extraction; stopped before the sign-off command",0.10,,,,0.03,,0,,,,eco_signoff_rehearsal_c6.rst
outline-s1-routed,2982301,2674x1910,"s1 through detailed route and the flow's finish, sign-off's parasitics and the skew check: clk 3.459 to 4.033 ns slow (0.575), 0.424 typ, 0.337 fast before any ECO, every shift group within 0.544 ns; mean clk arrival 3.630 ns slow before derate, 0.29 ns later than c8",,,,,,0,0,,,,clock_structure_flow.rst
outline-s2u-routed,2982301,2674x1910,"s2u through detailed route (0 violations) and sign-off's parasitics: clk 3.302 to 4.006 ns slow (0.704 before derate), mean 3.499 ns; the tail came back once routed; the flow returned to c8's state",,,,,,0,0,,,,clock_structure_flow.rst
placement-n1,c533159,2730x1950,"detailed placement of the first sum-to-one guard with the LANES and STATUS mends (flow of release 1.2, three threads)",0.287,0.0,,,-0.336,,,114003,1584702,47.8,placement_rtl_mends.rst
placement-n2,b5d42e8,2730x1950,"detailed placement with the packer's fill: worst paths in the fill's first cycle (a to group_key, -0.035 ns), which led to the split over two cycles",-0.035,-0.1,,,-0.397,,,119121,1645022,49.02,placement_rtl_mends.rst
placement-ci,1ac7c9c,2730x1950,"legalized placement of the local CI run at the head: the fill's paths off the worst list; worst paths base_held to the W file's candidates (-0.031 ns)",-0.031,-0.1,,,-0.022,,,118382,1640397,48.93,placement_rtl_mends.rst
reh,db0c127,2730x1950,"make signoff NUM_CORES=10 from a clean checkout of db0c127 (release 1.2's flow on release 1.1's RTL): SIGNOFF PASS, 29 checks; clock latency 3.199 ns, clock power 26.84 of 62.19 mW, 2 ECO balance buffers, skew 0.445 ns slow; layout check fails on utilization (50.56%); 4 h 49 min in all",0.1040,,0.1040,0.1040,0.0290,,0,118868,1723460,50.56,signoff_rehearsal_db0c127.rst
outline-o1,b5d42e8,2709x1935,"outline from the head's expected cell area after the ECO (1,800,000 um2): utilization 52.42% at global route, but clk 3.089 to 3.882 ns (0.792 slow) with a late tail south of the lane bank row, which now cuts three regions; stopped in detailed routing",,,,,,0,,,,52.42,clock_structure_flow.rst
release-2edad46,2edad46,2730x1950,"make signoff NUM_CORES=12 from a clean checkout, stopped in the ECO's second setup round: routed clean, but clk 3.209 to 4.242 ns slow on sign-off's extraction of the routed base (one region's tap across the lane bank row from its H-tree branch), 584 ECO balance buffers, setup -1.297 ns on 305 endpoints after the first repair round; utilization of the routed base 51.78%",-1.297,-135.5,,,,0,0,123441,1785671,51.78,signoff_2edad46.rst
tap-t1,2edad46,2730x1950,"tree step and global route (four threads) on a copy of the release run's placement with each tap on an SRAM moved beside its H-tree branch, then detailed route (eight threads) and the ECO: skew check passes at global route (clk 0.586/0.455/0.384 ns), but sign-off's extraction of the routed base reads clk 3.460 to 4.176 ns slow, 704 ECO balance buffers, setup -0.906 ns after every repair round (W-file candidates), hold +0.08 ns; stopped in the ECO's incremental route",-0.906,,,,0.08,0,,,,,tap_placement.rst
placement-d70,0536671,2730x1950,"placement of the head with PLACE_DENSITY 0.70 (three threads), ideal clocks: worse than the release run's placement (-0.93 ns, -78.8 ns TNS); not taken",-0.81,-88.5,,,,,,,,,wfile_paths.rst
placement-f1,0536671,2730x1950,"placement of the head with the W file in an exclusive fence east of the endmember SRAMs (three threads), ideal clocks: W file -0.16 ns, but the rest of the active-set unit -1.81 ns; not taken",-1.81,-550.9,,,,,,,,,wfile_paths.rst
placement-f2,0536671,2730x1950,"placement of the head with the W file and the eight multiply-accumulate units in one exclusive fence (three threads): 179 cells not legalized; -2.94 ns and -1213.1 ns TNS after resizing (release run -1.66, -274.5); not taken",-2.94,-1213.1,,,,,,,,,wfile_paths.rst
trial-t2,0536671,2730x1950,"make signoff NUM_CORES=12 in a work tree of the head with slew and capacitance repaired on the global routes before detailed routing (fdf01d0): placement bit for bit the release run's, routed clean; routed base -0.88 ns before the ECO (t1 -3.78), clk 3.406 to 4.130 ns slow, 724 ECO balance buffers; first ECO setup round -0.894 ns at the W file's ring registers; stopped in the second round",-0.894,,,,,0,0,123648,,,wfile_paths.rst
placement-e1,bb8fbcb,2730x1950,"placement of the head with four timing-driven passes in global placement (reweights at overflow 79 64 49 35 25 19, net weight up to 5; four threads), ideal clocks: worse; not taken",-1.92,-372.2,,,,,,,,,wfile_paths.rst
placement-e2,ed0108e,2730x1950,"placement with the endmember SRAMs at the west edge (four threads), ideal clocks: W file's worst -0.25 ns, 77 violating endpoints (release run 206); taken",-0.56,-20.2,,,,,,,,,wfile_paths.rst
placement-e3,ed0108e,2730x1950,"placement with the endmember SRAMs at the west edge and e1's timing-driven passes (four threads), ideal clocks: count_mantissa -2.66 ns; not taken",-2.66,-45.6,,,,,,,,,wfile_paths.rst
placement-e4,b12f8c3,2730x1950,"both lane bank rows flush with the core's east edge (two threads for placement), ideal clocks: 20 violating endpoints, 19 in the W file; tree step -0.33 ns (three threads); global route no overflow, 29.36%; estimate after the repair before detailed routing -1.52 ns, -309.6 ns TNS, 855 endpoints, hold -0.14 ns (release run at ed0108e -1.78, -702.7, 1,421, -0.48); taken at 6504055, taken out again since the release run at ed0108e met timing",-0.24,-2.0,,,,0,,,,,wfile_paths.rst
placement-e5,b12f8c3,2730x1950,"channels between the lane banks 100 um (two threads), ideal clocks: worse; not taken",-0.83,-114.8,,,,,,,,,wfile_paths.rst
placement-e6,b12f8c3,2730x1950,"e4's floorplan with the projection array in an exclusive fence (three threads): detailed placement failed with DPL-0036, 388 cells not placed; not taken",,,,,,,,,,,wfile_paths.rst
placement-e7,6504055,2730x1950,"e4's floorplan with a placement blockage at 30% density under the upper lane bank row (three threads), ideal clocks: W file -0.05 ns, but lane 1's bank inputs -1.30 ns; not taken",-1.30,-4.35,,,,,,,,,wfile_paths.rst
placement-e8,6504055,2730x1950,"e4's floorplan with a hard placement blockage 60 um clear of the upper lane bank row (three threads), ideal clocks: W file worst; not taken",-0.69,-7.52,,,,,,,,,wfile_paths.rst
signoff-14,ed0108e,2730x1950,"make signoff NUM_CORES=12 from a clean checkout; SIGNOFF FAIL with 28 checks passed and equiv failed inside the full run (10,178 of 10,634 registers reported as differing), while equiv alone on the same files passed; project checks passed but for utilization (pending)",0.0261,0,0.0260,0.0260,0.0163,0,0,124451,1788848,51.84,signoff_ed0108e.rst
signoff-15,ed0108e,2730x1950,"signoff run -j 3 --record on signoff-14's electrical database from a clone of 696bcd0 (same build inputs): SIGNOFF PASS, 29 checks passed, equiv proved 10,642 registers; project checks as on signoff-14",0.0261,0,0.0260,0.0260,0.0163,0,0,124451,1788848,51.84,signoff_ed0108e.rst
signoff-16,696bcd0,2730x1950,"make signoff NUM_CORES=12 from a clean checkout (release 1.2), databases bit for bit signoff-14's; SIGNOFF PASS (29 checks passed, equiv proved 10,642 registers); every project check passes but the layout check's utilization (pending); make exit 0 after 3 h 54 min",0.0261,0,0.0260,0.0260,0.0163,0,0,124451,1788848,51.84,signoff_696bcd0.rst
