run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,hold_buffers,clock_skew_ns
01_black_boxes,synth,,,,,,7,,
02_pad_feeds,pdn,,,,,,,,
03_kit_views,place (stopped),,,,,,,,
04_first_placement,place,-3.75,-1996.73,,,,134973,,
05_keepout_rows,check,,,,,,,,
06_register_names,scan,,,,,,840428,,
07_first_full_placement,place,0.02,0.00,,,,1097959,,
08_ci_gate,place,0.07,0.00,,,,1066370,,
09_place_density 0.62,place,-0.42,-2.04,-1.02,686,,1073624,,
09_place_density 0.50,place,-0.95,-4.66,-0.98,640,,1073624,,
10_sram_order before,place,-1.21,-12.90,-1.00,613,,1102264,,
10_sram_order after,place,-1.14,-11.85,-1.00,747,,1099448,,
12_router_offers before 8 counters,place,-11.61,-105.65,-1.00,755,,1099448,,
12_router_offers after 8 counters,place,-10.04,-19.97,-1.02,694,,1104418,,
12_router_offers before 4 counters,place,-10.05,-19.86,-1.01,662,,1036583,,
12_router_offers after 4 counters,place,-9.83,-19.60,-1.04,636,,1039234,,
13_placement_repair earlier constraints,place,-0.03,-0.03,-1.01,717,,1039234,,
15_macro_edge_channels first floorplan,groute,,,,2740,,,,
15_macro_edge_channels first floorplan 40 iterations,groute,,,,2477,,,,
15_macro_edge_channels A pocket blockages,groute,,,,3164,,,,
15_macro_edge_channels B all pocket blockages,groute,,,,19142,,,,
15_macro_edge_channels C pockets and 80 um sides,groute,,,,3028,,,,
15_macro_edge_channels D pockets and 140 um sides,groute,,,,1558,,,,
15_macro_edge_channels H short pockets and 140 um sides,groute,,,,1429,,,,
15_macro_edge_channels F 140 um sides,groute,,,,624,,,,
16_first_full_pass after the tree,cts,-12.12,-24.19,-0.112,,,,,
16_first_full_pass global route,groute,-12.57,-1424.65,-2.396,346,,,,
17_mailbox_onto_buffer after the tree,cts,-12.155,-24.22,-0.168,,,,,
17_mailbox_onto_buffer global route before repair,groute,-12.315,-2019.29,-0.639,0,,,,
17_mailbox_onto_buffer global route after repair,groute,-12.28,-175.28,-0.81,0,,,,
17_mailbox_onto_buffer detailed route,route,,,,,0,,,
18_first_signoff extracted,signoff,-11.959,-393.3,-0.732,,552,1432133,10244,2.58
19_clock_trees stock tree (placement parasitics; skew as 1st to 99th percentile spread),cts,,,,,,,,0.618
19_clock_trees buffered gates split and balanced (placement parasitics; skew as 1st to 99th percentile spread),cts,,,,,,,,0.303
20_closure_run after the tree,cts,,,,,,,10146,
20_closure_run global route before repair,groute,-4.37,-439.59,-0.419,0,,,,
20_closure_run global route after two repair rounds,groute,-0.711,-5.44,-0.687,0,,,,
20_closure_run detailed route,route,,,,,0,,,
20_closure_run extracted before the ECO,eco,-3.303,-534.53,-0.608,,,,,
20_closure_run extracted after the ECO,eco,-16.202,-867.1,-0.192,,0,,1885,
21_repair_estimates t1 after the tree (clock derate 1.0 in repair),cts,,,,,,,403,
21_repair_estimates t2 after the tree (margins 0.1; leaf buffers sized),cts,0.121,0.0,0.1,,,,722,
21_repair_estimates t2 global route after two repair rounds (platform Metal5),groute,-0.472,-9.45,-0.608,0,,,,
22_release_run after the tree,cts,0.121,0.0,0.1,,,,651,
22_release_run global route before repair,groute,-5.782,-935.84,-0.436,0,,,,
22_release_run global route after two repair rounds,groute,-0.371,-4.24,-0.518,0,,,,
22_release_run detailed route,route,,,,,0,,,
22_release_run extracted before the ECO (clocks not derated),eco,-0.734,-3.18,-0.281,,,,,
22_release_run extracted after the ECO (clocks not derated),eco,-0.196,-0.2,-0.02,,0,,716,
22_release_run sign-off (slow setup; fast hold; PCLK spread from report_clocks),signoff,-0.177,,-0.049,,0,,,1.717
23_eco_passes extracted before the ECO (clocks not derated; the release run's figures repeated),eco,-0.734,-3.18,-0.281,,,,,
23_eco_passes extracted after the func pass (clocks not derated),eco,0.065,0.0,0.075,,0,,706,
23_eco_passes extracted after the shift pass (clocks not derated; shift fast hold 0.067),eco,0.065,0.0,0.092,,0,,,
23_eco_passes trial buffering overloaded nets (after its func pass; not adopted),eco,-0.866,-0.87,-0.019,,0,,,
23_eco_passes sign-off (slow setup; fast hold; PCLK spread from report_clocks),signoff,0.043,,0.014,,0,,,1.751
24_eco_rounds trial splitting straddling leaves with new buffers (after its func pass; not adopted: two clock parents at 9 loads),eco,0.060,0.0,-0.027,,0,,,
24_eco_rounds extracted after round 1 (clocks not derated),eco,0.092,0.0,0.045,,0,,,
24_eco_rounds extracted after the shift pass (clocks not derated; shift fast hold 0.067),eco,0.092,0.0,0.094,,0,,,
24_eco_rounds sign-off (slow setup; fast hold; PCLK spread from report_clocks),signoff,0.063,,0.015,,0,,,1.599
25_overloaded_nets extracted after round 1 (clocks not derated),eco,0.033,0.0,-0.038,,0,,,
25_overloaded_nets extracted after round 2 (clocks not derated),eco,0.124,0.0,0.096,,0,,,
25_overloaded_nets extracted after the shift pass (clocks not derated; shift fast hold 0.066),eco,0.124,0.0,0.1,,0,,,
25_overloaded_nets sign-off (slow setup; fast hold; PCLK spread from report_clocks),signoff,0.138,,0.014,,0,,,1.562
25_overloaded_nets trial with test controls free (6 routing threads; sign-off --only slack; slow setup; fast hold),signoff,0.051,,0.015,,0,,,
26_clock_leaf_moves run A at 27b0e86 sign-off (slow setup; fast hold; PCLK spread from report_clocks),signoff,0.051,,0.015,,0,,,1.587
26_clock_leaf_moves run C at dc25e84 after the tree,cts,,,,,,,651,
26_clock_leaf_moves run C extracted after round 1 (clocks not derated),eco,0.068,0.0,-0.093,,0,,755,
26_clock_leaf_moves run C extracted after the shift pass (clocks not derated; shift fast hold 0.070),eco,0.123,0.0,0.1,,0,,,
26_clock_leaf_moves run C sign-off (slow setup; fast hold; PCLK spread from report_clocks),signoff,0.156,,0.018,,0,,,1.503
27_release_1_1 at a557cb7 after the tree,cts,,,,,,,651,
27_release_1_1 at a557cb7 extracted after round 1 (clocks not derated),eco,0.068,0.0,-0.093,,0,,755,
27_release_1_1 at a557cb7 extracted after the shift pass (clocks not derated; shift fast hold 0.070),eco,0.123,0.0,0.1,,0,,,
27_release_1_1 at a557cb7 sign-off (slow setup; fast hold; cell area; PCLK spread from report_clocks),signoff,0.156,,0.018,,0,1265018,,1.503
28_pclk_tree_levels T6 at the tree stage (estimate; clock skew = PCLK spread),cts,,,,,,,1123,0.689
28_pclk_tree_levels routed trial at a7badf0 extracted after the shift pass (clocks not derated),eco,-0.161,,0.1,,0,,23,
28_pclk_tree_levels routed trial at a7badf0 sign-off (slow setup; fast hold; cell area; PCLK spread from report_clocks),signoff,0.050,,0.053,,0,1199734,,0.946
28_pclk_tree_levels T7 at the tree stage (estimate; clock skew = PCLK spread),cts,,,,,,,899,0.457
28_pclk_tree_levels T7 at the end of global routing (clocks not derated; fast hold),groute,0.071,,-0.119,0,,,,
28_pclk_tree_levels T7 after the ECO (own extraction; clocks not derated; PCLK spread from report_clocks on it),eco,0.095,,0.101,,0,,,0.837
28_pclk_tree_levels T7 sign-off at 61606d3 (slow setup; worst hold: shift fast; cell area; PCLK spread from report_clocks),signoff,0.125,,-0.007,,0,1193307,,0.837
28_pclk_tree_levels T8 at the tree stage (estimate; clock skew = PCLK spread),cts,,,,,,,920,0.804
29_release_1_2 release 1.2 at 44e8646 sign-off (slow setup; worst hold: func fast; cell area; hold buffers in all; PCLK spread from report_clocks),signoff,0.124,,0.024,,0,1193347,1063,0.837
30_oc_filter_eco ECO of the over-current filter on release 1.2's die, stopped in the ECO stage's first routing pass (estimated setup and hold after round 1 repair; drc = router violations left),eco,0.104,,0.100,,136,,,
31_oc_filter_eco_rework ECO'd die of the over-current filter at f7874dc sign-off (slow setup func; worst hold; cell area; not a release: reruns of make signoff in one checkout),signoff,-0.239,-0.392,0.024,,0,1200269,,
32_eco_read_delta ECO'd die at b12ecd8 with the read data's delta logic and the memory test mend, sign-off (slow setup func; worst hold: func fast; cell area; not a release: release 1.2's die and the first ECO stages built earlier in the same checkout from the same inputs),signoff,0.120,,0.076,,0,1199763,,
33_fill_rules release 1.3 at 4fb709b from an empty build with the mended fill and the kit's extra DRC rules (slow setup func; worst hold: func fast; cell area; drc beyond the PHY footprint's density windows),signoff,0.120,,0.076,,0,1199763,,
34_antenna_diodes release 1.4 at 7aac570: antenna diodes at the SRAM and PHY pins on release 1.3's repaired die (built at 1805a90 from an empty build) (slow setup func; worst hold: func fast; cell area; drc beyond the PHY footprint's density windows),signoff,0.102,,0.075,,0,1210361,,
