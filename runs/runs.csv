run,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
01_grid_m6_m8 before,floorplan (PDN-0179),,,,,,
01_grid_m6_m8 after,placement,,,,,,
02_slice_fences before,detailed placement (DPL-0033),,,,,,
02_slice_fences after,placement,,,,,,
03_supply_after_repair before,placement (check failed),,,,,,
03_supply_after_repair after,placement,,,,,,
04_first_placement (purge ports tied),placement,-7.2,-54.9,-15.6,0.27% tiles,not routed,13076
04_first_placement (RTL as written),placement,-31.6,-508.3,-15.5,0.33% tiles,not routed,13238
05_one_decoder_floorplan before,floorplan (no flops for syndrome_1_0),,,,,,
05_one_decoder_floorplan after (offset 14.04 um),placement,-38.1,-438.8,-11.6,0.24% tiles,not routed,10832
06_scan_enable_tree before,placement (scan_en chain),-988.6,,-11.6,0.24% tiles,not routed,10832
06_scan_enable_tree after (offset 18.36 um),placement,-51.6,-848.7,-11.5,0.13% tiles,not routed,10607
07_setup_repair_at_placement,placement,3.5,0,-11.5,0.13% tiles,not routed,10607
08_ci_targets_and_early (CI global placement),global placement,-57.4,-1008.8,-12.0,0.13% tiles,not routed,10607
09_clock_tree_sram_clocks run 09 (gate leaves),clock tree,-60.6,-405.4,6.1,,not routed,11290
09_clock_tree_sram_clocks run 10 (flop leaves),clock tree (stopped in legalization),-29.4 (at repair),,,,not routed,
09_clock_tree_sram_clocks run 11 (address leaves),clock tree (DPL-0036),-29.4 (at repair),,,,not routed,
10_global_route,global route (DPL-0036 after repair),-56.1 (at repair),-194.9 (at repair),-40.5 (at repair),0,not routed,
11_ready_flags_and_scan_groups (placement),placement,2.6,0,-12.3 (ideal clocks),,not routed,
11_ready_flags_and_scan_groups gate (SRAM clocks on gate leaves),clock tree,-91.6,-1602.1,8.9,,not routed,11188
11_ready_flags_and_scan_groups address (SRAM clocks on address leaves),clock tree,-94.0,-2122.5,9.4,,not routed,
11_ready_flags_and_scan_groups gate,global route,-119.9,-510.7,9.8,0,not routed,11188
12_first_full_pass (placement),placement,0.2,0,,,not routed,
12_first_full_pass,clock tree,-1.4,-3.8,-6.7,,not routed,11182
12_first_full_pass,global route,-8.2,-10.3,8.8,0,not routed,11200
12_first_full_pass (64 passes allowed),detailed route (stopped in pass 7),,,,,12,
12_first_full_pass (six passes),detailed route,,,,,12,11200
13_second_full_pass (placement),placement,1.6,0,-11.4,,not routed,10672
13_second_full_pass,clock tree,-14.6,-122.2,3.9,,not routed,10989
13_second_full_pass,global route,-24.4,-67.4,9.0,0,not routed,11216
13_second_full_pass,detailed route and fill,-37.3,-252.3,3.0,,3,11216
13_second_full_pass (threshold ECO),final,5.7,0,3.0,,3,11216
14_closure_run,global route,-0.0,,9.5,0,not routed,
14_closure_run,detailed route (stopped in pass 2 by a machine stop),,,,,,
15_routed_clean,global route,-0.0,,9.5,0,not routed,
15_routed_clean,detailed route and fill,-18.05,-143.3,-1.37,,0,11101
15_routed_clean (threshold ECO f4fdab4),final,8.46,0,-0.60,,0,11101
17_release_run,global route,-2.2,-2.4,7.3,0,not routed,
17_release_run,detailed route and fill,-2.88,-3.5,4.18,,0,11103
17_release_run (threshold ECO),final,3.00,0,3.54,,0,11103
18_release_1_0_1,global route,-2.2,-2.4,7.3,0,not routed,
18_release_1_0_1,detailed route and fill,-4.95,-21.5,3.92,,0,11103
18_release_1_0_1 (threshold ECO),final,3.82,0,3.58,,0,11103
19_counter_eco (base),final,3.82,0,3.58,,0,11103
19_counter_eco (ECO),detailed route and fill,-51.81,-287.0,3.58,,461,11133
19_counter_eco (ECO threshold ECO),final,-24.26,-44.3,3.58,,461,11133
20_counter_eco trial eco_t1,final (route and report),-11.25,,,,0,11132
20_counter_eco trial eco_t2,final,3.81,0,3.58,,0,11132
20_counter_eco (base),final,3.55,0,4.03,,0,11104
20_counter_eco (ECO),final,3.54,0,4.03,,0,11133
22_release_1_2 build X (02f999d),final (sign-off; 69 router violations left after 8 passes),20.52,0,0.37,0,65,11104
22_release_1_2 build Y (980b3a1),final (sign-off),18.52,0,1.00,0,0,11106
23_release_1_2_run_of_record build R1 (0d09454),final (sign-off and --release: SIGNOFF PASS),18.52,0,1.00,0,0,11106
24_release_1_3 build B1 (4b04cd0; sign-off from 47e5c6b),final (sign-off and --release: SIGNOFF PASS),18.33,0,1.76,0,0,11099
