run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
01_first_synthesis,cpr_lane,synthesis,3 (estimate),not recorded,not run,not run,not run,1028.4,8291df8
01_first_synthesis,spantik_cpr,synthesis,0 (estimate),not recorded,not run,not run,not run,2463.4,8291df8
02_lane_aspect,cpr_lane,detailed placement,45.1,0,not run,not run,not run,not recorded,8291df8
02_lane_aspect,spantik_cpr,floorplan,not run,not run,not run,not run,not run,not recorded,8291df8
03_top_pins_and_channel,spantik_cpr,detailed placement,60.2,0,not run,not run,not run,not recorded,8291df8
04_slvt_share,cpr_lane,detailed placement,47.2,0,not run,not run,not run,not recorded,8291df8
04_slvt_share,spantik_cpr,detailed placement,48.9,0,not run,not run,not run,not recorded,8291df8
05_first_placement,cpr_lane,detailed placement,92.6,0,not run,not run,not run,1141.1,8291df8
05_first_placement,spantik_cpr,detailed placement,65.2,0,not run,not run,not run,3458.6,8291df8
06_placed_outline,cpr_lane,detailed placement,86.4,0,not run,not run,not run,1141.1,8291df8
06_placed_outline,spantik_cpr,detailed placement,69.3,0,not run,not run,not run,3477.8,8291df8
07_lane_positions,cpr_lane,detailed placement,85.0,0,not run,not run,not run,2162.2,21857b2
07_lane_positions,spantik_cpr,detailed placement,89.3,0,not run,not run,not run,3466.6,21857b2
08_lane_abstract_pins,spantik_cpr,detailed route,not recorded,not recorded,not recorded,5 tracks,1814,4204.2,69e397f
09_top_noise_cures,spantik_cpr,global route,44.9 (estimate),0,5.4 (estimate),5 tracks,not run,3711.6,69e397f
10_first_routed_pass,cpr_lane,final,62.4,0,10.0,0,0,2281.0,69e397f
10_first_routed_pass,spantik_cpr,final,58.3,0,5.7,5 tracks (global route),0,3711.6,69e397f
12_first_signoff,cpr_lane,sign-off,67.5,0,9.1,0,0,2281.5,ddccc8b
12_first_signoff,spantik_cpr,sign-off,46.3,0,0.5,5 tracks (global route),0,3720.0,ddccc8b
13_outline_freeze,cpr_lane,sign-off,60.7,0,9.2,0,0,2290.6,d036a86
13_outline_freeze,spantik_cpr,sign-off,55.3,0,6.4,51 tracks (global route),0,3678.1,d036a86
14_clean_rebuild,cpr_lane,sign-off,60.7,0,9.2,0,0,2290.6,3dad1e8
14_clean_rebuild,spantik_cpr,sign-off,55.3,0,6.4,51 tracks (global route),0,3678.1,3dad1e8
15_kit_update_eco,cpr_lane_eco,sign-off,58.0,0,9.6,0,0,2290.6,aee0ce4
15_kit_update_eco,spantik_cpr_eco,sign-off,52.2,0,6.6,51 tracks (global route),0,3678.1,aee0ce4
16_tests_and_full_signoff,cpr_lane,sign-off,60.7,0,9.2,0,0,2290.6,fdc69e7
16_tests_and_full_signoff,spantik_cpr,sign-off,55.3,0,6.4,51 tracks (global route),0,3678.1,fdc69e7
16_tests_and_full_signoff,cpr_lane_eco,sign-off,58.0,0,9.6,0,0,2290.6,fdc69e7
16_tests_and_full_signoff,spantik_cpr_eco,sign-off,52.2,0,6.6,51 tracks (global route),0,3678.1,fdc69e7
17_table_placement,spantik_cpr,global route,50.6 (estimate),0,6.9 (estimate),8 tracks,not run,3738.2,a81dae9
17_table_placement,cpr_lane,sign-off,60.7,0,9.2,0,0,2290.6,a81dae9
17_table_placement,spantik_cpr,sign-off,52.2,0,7.4,8 tracks (global route),0,3751.3,a81dae9
17_table_placement,cpr_lane_eco,sign-off,58.0,0,9.6,0,0,2290.6,a81dae9
17_table_placement,spantik_cpr_eco,sign-off,49.6,0,7.5,8 tracks (global route),0,3751.3,a81dae9
18_entry_and_idle_tables,cpr_lane,sign-off,60.7,0,9.2,0,0,2290.6,4337fd9
18_entry_and_idle_tables,spantik_cpr,sign-off,52.2,0,7.4,8 tracks (global route),0,3751.3,4337fd9
18_entry_and_idle_tables,cpr_lane_eco,sign-off,58.0,0,9.6,0,0,2290.6,4337fd9
18_entry_and_idle_tables,spantik_cpr_eco,sign-off,49.6,0,7.5,8 tracks (global route),0,3751.3,4337fd9
19_channel_grid_trials,spantik_cpr,global route (fewer via stacks),47.0,0,5.9,1 track (global route),not run,3715.5,e273bd9
19_channel_grid_trials,spantik_cpr,routed (fewer via stacks),57.4,0,8.3,1 track (global route),0,3715.5,e273bd9
19_channel_grid_trials,spantik_cpr,global route (no M6 straps across column),58.9,0,8.3,7 tracks (global route),not run,not recorded,e273bd9
20_channel_ladders,cpr_lane,sign-off,60.7,0,9.2,0,0,2290.6,519499d
20_channel_ladders,spantik_cpr,sign-off,57.6,0,6.2,0,0,3736.6,519499d
20_channel_ladders,cpr_lane_eco,sign-off,58.0,0,9.6,0,0,2290.6,519499d
20_channel_ladders,spantik_cpr_eco,sign-off,55.1,0,6.1,0,0,3736.6,519499d
21_eco_shift_round,cpr_lane,sign-off,60.7,0,9.2,0,0,2290.6,83b122f
21_eco_shift_round,spantik_cpr,sign-off,57.6,0,6.2,0,0,3736.6,83b122f
21_eco_shift_round,cpr_lane_eco,sign-off,58.0,0,9.6,0,0,2290.6,83b122f
21_eco_shift_round,spantik_cpr_eco,sign-off,55.1,0,6.1,0,0,3736.6,83b122f
22_replaced_machine,cpr_lane,sign-off,60.7,0,9.2,0,0,2290.6,4df97b9
22_replaced_machine,spantik_cpr,sign-off,57.6,0,6.2,0,0,3736.6,4df97b9
22_replaced_machine,cpr_lane_eco,sign-off,58.0,0,9.6,0,0,2290.6,4df97b9
22_replaced_machine,spantik_cpr_eco,sign-off,55.1,0,6.1,0,0,3736.6,4df97b9
23_release,cpr_lane,sign-off,60.7,0,9.2,0,0,2290.6,3eccd5a
23_release,spantik_cpr,sign-off,57.6,0,6.2,0,0,3736.6,3eccd5a
23_release,cpr_lane_eco,sign-off,58.0,0,9.6,0,0,2290.6,3eccd5a
23_release,spantik_cpr_eco,sign-off,55.1,0,6.1,0,0,3736.6,3eccd5a
23_release,cpr_lane,sign-off,60.7,0,9.2,0,0,2290.6,3305341
23_release,spantik_cpr,sign-off,57.6,0,6.2,0,0,3736.6,3305341
23_release,cpr_lane_eco,sign-off,58.0,0,9.6,0,0,2290.6,3305341
23_release,spantik_cpr_eco,sign-off,55.1,0,6.1,0,0,3736.6,3305341
24_ready_gate_proof,cpr_lane,sign-off,60.7,0,9.2,0,0,2290.6,d0f9b7e
24_ready_gate_proof,spantik_cpr,sign-off,57.6,0,6.2,0,0,3736.6,d0f9b7e
24_ready_gate_proof,cpr_lane_eco,sign-off,58.0,0,9.6,0,0,2290.6,d0f9b7e
24_ready_gate_proof,spantik_cpr_eco,sign-off,55.1,0,6.1,0,0,3736.6,d0f9b7e
25_routed_netlist_proof,cpr_lane,sign-off,60.7,0,9.2,0,0,2290.6,df12e8b
25_routed_netlist_proof,spantik_cpr,sign-off,57.6,0,6.2,0,0,3736.6,df12e8b
25_routed_netlist_proof,cpr_lane_eco,sign-off,58.0,0,9.6,0,0,2290.6,df12e8b
25_routed_netlist_proof,spantik_cpr_eco,sign-off,55.1,0,6.1,0,0,3736.6,df12e8b
26_full_drc_and_mutant_proof,cpr_lane,sign-off,60.7,0,9.2,0,0,2290.6,e290f49
26_full_drc_and_mutant_proof,spantik_cpr,sign-off,57.6,0,6.2,0,0,3736.6,e290f49
26_full_drc_and_mutant_proof,cpr_lane_eco,sign-off,58.0,0,9.6,0,0,2290.6,e290f49
26_full_drc_and_mutant_proof,spantik_cpr_eco,sign-off,55.1,0,6.1,0,0,3736.6,e290f49
27_eco_trial,cpr_lane,sign-off,60.7,0,9.2,0,0,2290.6,bdfd30b
27_eco_trial,spantik_cpr,sign-off,57.6,0,6.2,0,0,3736.6,bdfd30b
27_eco_trial,cpr_lane_eco,sign-off,58.0,0,9.6,0,0,2290.6,bdfd30b
27_eco_trial,spantik_cpr_eco,sign-off,55.1,0,6.1,0,0,3736.6,bdfd30b
27_eco_trial,cpr_lane_trial,sign-off,40.5,0,12.6,0,0,2314.4,bdfd30b
28_eco_trial_top,spantik_cpr_trial,sign-off,55.1,0,10.0,0,0,3779.6,35ca0c8
29_final_release,cpr_lane,sign-off,60.7,0,9.2,0,0,2290.6,1342804
29_final_release,spantik_cpr,sign-off,57.6,0,6.2,0,0,3736.6,1342804
29_final_release,cpr_lane_eco,sign-off,58.0,0,9.6,0,0,2290.6,1342804
29_final_release,spantik_cpr_eco,sign-off,55.1,0,6.1,0,0,3736.6,1342804
29_final_release,cpr_lane_trial,sign-off,40.5,0,12.6,0,0,2314.4,1342804
29_final_release,spantik_cpr_trial,sign-off,55.1,0,10.0,0,0,3779.6,1342804
30_grade_first_pass,cpr_lane_1250,synthesis (defaults),1 (estimate),not recorded,not run,not run,not run,2276.0,ffd968c
30_grade_first_pass,cpr_lane_1250,synthesis (leak_price 0.2 derate 5%),0 (estimate),not recorded,not run,not run,not run,2333.2,ffd968c
30_grade_first_pass,cpr_lane_1250,routed (derate 3%),29.9,0,9.6,not recorded,not recorded,2498.0,ffd968c
30_grade_first_pass,cpr_lane_1250,routed,28.8,0,9.3,0,0,2425.6,60e52de
30_grade_first_pass,cpr_lane_1250,sign-off,35.1,0,9.1,0,0,2425.6,60e52de
30_grade_first_pass,spantik_cpr_1250,routed (synthesis defaults),3.5,0,5.9,not recorded,not recorded,3861.5,ffd968c
30_grade_first_pass,spantik_cpr_1250,routed,17.4,0,9.1,0,0,3875.0,60e52de
31_grade_clock_tree,cpr_lane_1250,routed,27.9,0,9.4,0,0,2414.7,23118c8
31_grade_clock_tree,spantik_cpr_1250,routed,39.5,0,7.7,0,0,3815.5,23118c8
31_grade_clock_tree,cpr_lane_1250,sign-off,35.9,0,9.2,0,0,2414.7,23118c8
31_grade_clock_tree,spantik_cpr_1250,sign-off,47.6,0,7.7,0,0,3815.5,23118c8
32_grade_release,cpr_lane,sign-off,60.7,0,9.2,0,0,2290.6,7cf00d8
32_grade_release,spantik_cpr,sign-off,57.6,0,6.2,0,0,3736.6,7cf00d8
32_grade_release,cpr_lane_eco,sign-off,58.0,0,9.6,0,0,2290.6,7cf00d8
32_grade_release,spantik_cpr_eco,sign-off,55.1,0,6.1,0,0,3736.6,7cf00d8
32_grade_release,cpr_lane_1250,sign-off,35.9,0,9.2,0,0,2414.7,7cf00d8
32_grade_release,spantik_cpr_1250,sign-off,47.6,0,7.7,0,0,3815.5,7cf00d8
33_routed_floorplan_check_and_ci,cpr_lane_1250,floorplan check (routed),not run,not run,not run,not run,not run,2414.7,4160c6a
33_routed_floorplan_check_and_ci,spantik_cpr_1250,floorplan check (routed),not run,not run,not run,not run,not run,3815.5,4160c6a
33_routed_floorplan_check_and_ci,all,CI from a fresh clone,not run,not run,not run,not run,not run,not recorded,90208f5
34_replaced_machine_release,cpr_lane,sign-off,60.7,0,9.2,0,0,2290.6,b615d14
34_replaced_machine_release,spantik_cpr,sign-off,57.6,0,6.2,0,0,3736.6,b615d14
34_replaced_machine_release,cpr_lane_eco,sign-off,58.0,0,9.6,0,0,2290.6,b615d14
34_replaced_machine_release,spantik_cpr_eco,sign-off,55.1,0,6.1,0,0,3736.6,b615d14
34_replaced_machine_release,cpr_lane_1250,sign-off,35.9,0,9.2,0,0,2414.7,b615d14
34_replaced_machine_release,spantik_cpr_1250,sign-off,47.6,0,7.7,0,0,3815.5,b615d14
34_replaced_machine_release,all,CI from a fresh clone,not run,not run,not run,not run,not run,not recorded,b615d14
34_replaced_machine_release,cpr_lane_trial,sign-off,40.5,0,12.6,0,0,2314.4,576bd9f
34_replaced_machine_release,spantik_cpr_trial,sign-off,55.1,0,10.0,0,0,3779.6,576bd9f
35_revision_b,cpr_lane_spare,spares on a grid (reach 12.11 um),51.4,0,9.6,0,0,2317.2,c4dd4c4
35_revision_b,spantik_cpr_spare,spares on a grid (reach 14.55 um),45.2,0,5.8,0,0,3826.3,c4dd4c4
35_revision_b,cpr_lane_spare,spares moved to their reach (10.70 um),51.7,0,9.4,0,0,2317.2,9f03c26
35_revision_b,spantik_cpr_spare,spares moved to their reach (10.81 um),44.5,0,5.8,0,0,3826.3,9f03c26
35_revision_b,spantik_cpr_fix,metal-only fix,44.5,0,5.8,0,0,3826.3,9f03c26
35_revision_b,cpr_lane_spare,sign-off,58.8,0,9.3,0,0,2317.2,fd6dd7a
35_revision_b,spantik_cpr_spare,sign-off,55.1,0,6.2,0,0,3826.3,fd6dd7a
35_revision_b,spantik_cpr_fix,sign-off,55.1,0,6.1,0,0,3826.3,9e05391
35_revision_b,all,CI from a fresh clone (38.5 min beside sign-off),not run,not run,not run,not run,not run,not recorded,cca5799
35_revision_b,cpr_lane,release sign-off (clean build),60.7,0,9.2,0,0,2290.6,7e2f205
35_revision_b,spantik_cpr,release sign-off (clean build),57.6,0,6.2,0,0,3736.6,7e2f205
35_revision_b,cpr_lane_eco,release sign-off (clean build),58.0,0,9.6,0,0,2290.6,7e2f205
35_revision_b,spantik_cpr_eco,release sign-off (clean build),55.1,0,6.1,0,0,3736.6,7e2f205
35_revision_b,cpr_lane_1250,release sign-off (clean build),35.9,0,9.2,0,0,2414.7,7e2f205
35_revision_b,spantik_cpr_1250,release sign-off (clean build),47.6,0,7.7,0,0,3815.5,7e2f205
35_revision_b,cpr_lane_spare,release sign-off (clean build),58.8,0,9.3,0,0,2317.2,7e2f205
35_revision_b,spantik_cpr_spare,release sign-off (clean build),55.1,0,6.2,0,0,3826.3,7e2f205
35_revision_b,spantik_cpr_fix,release sign-off (clean build),55.1,0,6.1,0,0,3826.3,7e2f205
35_revision_b,all,CI from a fresh clone (28.5 min beside the release run),not run,not run,not run,not run,not run,not recorded,7e2f205
35_revision_b,all,CI from a fresh clone (18.0 min alone with eight jobs),not run,not run,not run,not run,not run,not recorded,be3a148
36_axi_reset_mend,spantik_cpr_b1,metal-only fix (flow timing),44.5 (flow),0,5.8 (flow),0,0,3826.3,6dcc8c8
36_axi_reset_mend,spantik_cpr_1250_a1,ECO of two gates (flow timing),39.5 (flow),0,7.7 (flow),0,0,3815.7,6dcc8c8
36_axi_reset_mend,spantik_cpr_b1,sign-off with --record,55.1,0,6.2,0,0,3826.3,6dcc8c8
36_axi_reset_mend,spantik_cpr_1250_a1,sign-off with --record (frozen except list failed),47.6,0,7.7,0,0,3815.7,6dcc8c8
36_axi_reset_mend,all,CI from a fresh clone (25.9 min beside sign-off runs),not run,not run,not run,not run,not run,not recorded,6dcc8c8
36_axi_reset_mend,all,release sign-off of eleven levels (clean build),see record,0,see record,0,0,not recorded,9f97362
36_axi_reset_mend,all,CI from a fresh clone (27.3 min beside the release run),not run,not run,not run,not run,not run,not recorded,9f97362
