run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
place_0434,placement,-3.11,-37.37,-0.68,,,1345586,placement_timing.rst
cts_first_tree,clock tree,-24.46,-233.95,0.10,,,1369064,flow_constraints.rst
cts_flow_constraints,clock tree,0.71,0.0,0.10,,,1374856,clock_tree.rst
grt_first,global route,0.75,0.0,0.10,224,,1397625,
route_first,detailed route,,,,0,0,1397690,
signoff_timing_first,sign-off timing,-15.21,-15.21,-1.25,,,1397690,clock_tree.rst
cts_root_buffers,clock tree,0.79,0.0,0.10,,,1375288,clock_tree.rst
route_root_buffers,detailed route,,,,0,0,1396246,
signoff_timing_root_buffers,sign-off timing,-14.06,-14.06,-1.93,,,1396246,signoff.rst
cts_shift_clock,clock tree,0.81,0.0,0.10,,,1377151,clock_tree.rst
grt_shift_clock,global route,0.73,0.0,0.10,225,,1403320,
route_shift_clock,detailed route,,,,0,0,1403402,signoff.rst
signoff_full_shift_clock,sign-off,-14.06,-14.17,0.054,,14,1403402,signoff.rst
cts_margins,clock tree,1.09,0.0,0.10,,,1380165,signoff.rst
grt_margins,global route,0.89,0.0,0.10,211,,1402712,signoff.rst
route_margins,detailed route,,,,0,0,1402778,signoff.rst
signoff_timing_layout_margins,sign-off timing and layout,-14.06,-14.06,0.054,,,1402778,signoff.rst
fill_over_srams,fill,,,,,7,1402778,fill.rst
final2_rebuilt,sign-off,-0.082,-0.082,0.037,,,1402969,signoff_rebuilt.rst
final3_register_read,sign-off,0.975,0.0,0.004,,7,,timing_closure.rst
final4_stitch_move,sign-off crossings,,,,,,,timing_closure.rst
final5_stitch_repair,sign-off timing and layout,0.970,0.0,0.076,,,,timing_closure.rst
release_clean_checkout,sign-off,0.970,0.0,0.076,0,0,,signoff_final.rst
gpl_off,placement,-0.065,-0.065,,,,1342360,placement_timing_driven.rst
gpl_on,placement,0.801,0.0,,,,1333062,placement_timing_driven.rst
ir_fix_straps,sign-off ir and timing,0.644,0.0,0.080,910,0,1397090,ir_fix_straps.rst
ir_fix_pad_straps,sign-off ir and timing,0.842,0.0,0.094,1095,,1392982,ir_fix_pad_straps.rst
ir_fix_vias,sign-off ir and timing,0.861,0.0,0.078,1097,0,1396836,ir_fix_vias.rst
ir_fix_clock_spread,sign-off ir and timing,0.319,0.0,0.066,829,0,1397021,ir_fix_clock_spread.rst
ir_fix_clock_spread_hot,sign-off ir and timing,0.368,0.0,0.042,899,0,1394481,ir_fix_clock_spread.rst
ir_fix_all,sign-off ir timing grid routing,0.567,0.0,0.090,956,,1402246,ir_fix_pad_straps.rst
release_1_0,sign-off,0.567,0.0,0.090,956,0,1402246,signoff_final.rst
base,sign-off ir and timing,1.042,0.0,0.069,215,,,base_1_1.rst
base_tree,sign-off ir and timing,1.090,0.0,0.086,220,,,base_1_1.rst
noise_seed1,sign-off ir and timing,1.092,0.0,0.087,220,,,ir_fixes_1_1.rst
noise_seed2,sign-off ir and timing,1.091,0.0,0.086,220,,,ir_fixes_1_1.rst
noise_seed3,sign-off ir and timing,1.094,0.0,0.087,220,,,ir_fixes_1_1.rst
noise_density,sign-off ir and timing,0.990,0.0,0.067,179,,,ir_fixes_1_1.rst
fix_straps,sign-off ir and timing,1.038,0.0,0.075,215,,,ir_fixes_1_1.rst
fix_bridges,sign-off ir and timing,1.015,0.0,0.091,219,,,ir_fixes_1_1.rst
fix_clock_spread,sign-off ir and timing,1.005,0.0,0.078,220,,,ir_fixes_1_1.rst
fix_decaps,sign-off ir and timing,0.858,0.0,0.080,178,,,ir_fixes_1_1.rst
fix_decaps2,sign-off ir and timing,0.995,0.0,0.061,217,,,ir_fixes_1_1.rst
combo_sb,sign-off ir and timing,1.005,0.0,0.068,211,,,ir_fixes_1_1.rst
combo_sbd,sign-off ir and timing,0.989,0.0,0.069,213,,,ir_fixes_1_1.rst
release_1_1,sign-off,1.038,0.0,0.075,220,0,,signoff_final.rst
eco1_try1,ECO sign-off (failed equiv rtl clocks),1.037,0.0,0.075,,0,,eco_1_2.rst
atrato-eco1,ECO sign-off,1.037,0.0,0.075,,0,,eco_1_2.rst
release_1_2,sign-off (both levels --release),1.037,0.0,0.075,,0,,signoff_final.rst
regression_1_2,sign-off (both levels --release) of the hardened bench,1.037,0.0,0.075,,0,,signoff_final.rst
power_1_2,power of named windows on the 1.2 layout,,,,,,,power_1_2.rst
busy_1_1,sign-off power and ir of the 1.1 layout on the busy virus window,,,,,,,power_busy_window_1_x.rst
base_2_0,gated layout without local straps (commit 98cef1e),0.991,0.0,0.062,,,,ir_fixes_2_0.rst
straps_2_0,gated layout with local straps on the held placement,0.968,0.0,0.061,,,,ir_fixes_2_0.rst
release_2_0,sign-off --record of the build of commit ac9ce8e,1.119,0.0,0.078,101,0,1404382,signoff_final.rst
power_2_0,power of named windows on the 2.0 layout,,,,,,,power_2_0.rst
release_2_0_rebuild,sign-off of a clean clone of commit c4bc923 (SIGNOFF OPEN),1.119,0.0,0.078,101,0,1404382,signoff_final.rst
release_2_0_release_run,--release run on the build of commit c4bc923 (SIGNOFF FAIL on gatesim alone),1.119,0.0,0.078,101,0,1404382,signoff_final.rst
handoff_models_2_0,timing models against the flat design on the build of commit c4bc923 (slow +0.018 fast +0.005 ns),,,,,,,handoff_timing.rst
release_2_0_third_build,clean clone of commit 6eb4327: make signoff (SIGNOFF OPEN) handoff virus-vectors,1.119,0.0,0.078,101,0,1404382,signoff_final.rst
release_2_0_fourth_build,clean clone of commit f56c1f4: make signoff (SIGNOFF OPEN; own checks on sign-off's Liberty) handoff virus-vectors,1.119,0.0,0.078,101,0,1404382,signoff_final.rst
straps_final_rtl_without,final RTL routed again without local straps (copy of the build of commit 6eb4327; VDD 0.501% VSS 0.350%),1.140,0.0,0.086,,,,ir_fixes_2_0.rst
straps_final_rtl_vdd_only,final RTL routed again with the VDD straps alone (build of commit f56c1f4; VDD 0.457% VSS 0.345%; not taken),1.108,0.0,0.061,,,,ir_fixes_2_0.rst
drc_extra_2_0,make drc-extra (kit's extra DRC rules) on the fourth build (commit 67843d1 over f56c1f4's folder): 863 rules,,,,,0,,signoff_final.rst
capacitance_margin_2_0,make capacitance-margin on the fourth build (f56c1f4's folder): capacitance x1.2,0.894,,0.100,,,,capacitance_margin.rst
gatesim_bench_as_locked,gatesim with the bench of commit bdad6af on the build of commit f56c1f4: 23 of 24; mbist_fault on the final netlist 35 of 41 starts,,,,,,,gatesim_starts.rst
gatesim_reset_from_time_0,gatesim with rst_n low from time 0 alone (same build): 23 of 24; mbist_fault 35 of 41 starts,,,,,,,gatesim_starts.rst
gatesim_models_ignore_time_0,gatesim with SRAM models that ignore time 0 alone (same build): 24 of 24; mbist_fault 41 of 41 starts,,,,,,,gatesim_starts.rst
gatesim_bench_2_0,gatesim with the bench of commit 0723baf (same build): 24 of 24; 12 runs from 41 starts 492 of 492 on both netlists and on the final netlist of 1.2,,,,,,,gatesim_starts.rst
global_route_2_0,global route overflow of the build of commit f56c1f4 by layer and region (36 tracks at one channel end),1.119,0.0,0.078,101,0,1404382,global_route_2_0.rst
release_2_0_stopped_build,clean clone of commit 890f128: make signoff stopped in the kit's extra DRC rules (every other check passed; routed DEF as before),,,,,,,signoff_final.rst
release_2_0_fifth_build,clean clone of commit fbb6c32: make signoff (SIGNOFF PASS) handoff virus-vectors,1.119,0.0,0.078,101,0,1404382,signoff_final.rst
release_2_0_release_pass,--release run on the build of commit fbb6c32 (SIGNOFF PASS),1.119,0.0,0.078,101,0,1404382,signoff_final.rst
drc_extra_2_0_release,make drc-extra (copy of signoff/atrato.toml with the extra rules) on the release build of commit fbb6c32: 863 rules,,,,,0,,signoff_final.rst
grt_2_1_first,global route of the repaired RTL with the flow of 2.0 (40 um channels; CTS setup at slow),1.28,,,708,,,layout_2_1.rst
grt_2_1_channels_56,global route with 56 um channels,0.53,,,253,,,layout_2_1.rst
grt_2_1_metal2_up,global route with 56 um channels and Metal2 as the lowest layer,0.67,,,95,,,layout_2_1.rst
grt_2_1_channel_ends,the same with channels two gcell rows past their macros,0.43,,,31,,,layout_2_1.rst
grt_2_1_delay_per_macro,the same with a delay chain per macro on the macro clock branches,1.04,,,46,,,layout_2_1.rst
signoff_2_1_metal2_up,make signoff of commit 643eee7 (SIGNOFF FAIL on crossings; signal layers Metal2..Metal5 fail the placement target check),1.010,0.0,0.047,46,0,,layout_2_1.rst
signoff_2_1_tree_bound_0_3,make signoff --record of commit c3025b3 (SIGNOFF PASS; skew at slow 0.460 ns over the 0.45 ns target),0.916,0.0,0.081,63,0,,layout_2_1.rst
cts_2_1_tree_bound,tree builder bounds 0.25 and 0.2 ns on the flow of commit c3025b3 (routed skew at slow 0.395 and 0.475 ns by extraction),1.027,0.0,0.074,49,0,,layout_2_1.rst
release_2_1,make signoff --record of a clean clone of commit b44c98a (SIGNOFF PASS),1.027,0.0,0.074,49,0,1426732,signoff_final.rst
release_2_1_release_run,--release run on the release build at commit 9db52ad (SIGNOFF PASS; record 21 of 21),1.027,0.0,0.074,49,0,1426732,signoff_final.rst
power_2_1,power of named windows on the 2.1 layout (busy 92.719 mW; idle 55.230 mW),,,,,,,power_2_1.rst
drc_extra_2_1,make drc-extra on the release build of commit b44c98a: 863 rules,,,,,0,,signoff_final.rst
layout_2_2_first,first layout of the repaired queue (commit 442d726; worktree build),0.872,0.0,0.043,148,0,,layout_2_2.rst
signoff_2_2_lvs,make signoff on a clone of commit 57f4021 (SIGNOFF FAIL: LVS short at two Via1 cuts 0.22 um apart; mutants 25 of 30),0.862,0.0,0.043,148,0,,layout_2_2.rst
signoff_2_2_skew,make signoff --record on a clone of commit 303567d (SIGNOFF PASS; skew 0.484 ns at slow over the 0.45 ns target),0.862,0.0,0.043,148,0,1460467,layout_2_2.rst
release_2_2_first,make signoff --record on a clone of commit f436ba7 (SIGNOFF PASS; --release PASS at 407bfde; power targets missed: 94.535 / 56.842 mW),0.862,0.0,0.043,148,0,1460467,layout_2_2.rst
variant_2_2_isolated,checks isolated from the pass data (worktree build; skew 0.530 ns),0.568,,0.069,82,,,layout_2_2.rst
variant_2_2_bound,the same with tree bound 0.3 ns (worktree build; skew 0.396 ns),0.587,,0.098,123,,,layout_2_2.rst
variant_2_2_margin,the same with setup repaired after routing to 0.8 ns (worktree build; skew 0.394 ns; busy 91.593 mW; idle 54.445 mW),0.888,,0.098,123,,,layout_2_2.rst
release_2_2,make signoff --record of a clean clone of commit d469db3 (SIGNOFF PASS),0.888,0.0,0.098,123,0,1446739,signoff_final.rst
release_2_2_release_run,--release run on the release build at commit 496c1b6 (SIGNOFF PASS; record 21 of 21),0.888,0.0,0.098,123,0,1446739,signoff_final.rst
power_2_2,power of named windows on the 2.2 layout (busy 91.593 mW; idle 54.445 mW),,,,,,,power_2_2.rst
drc_extra_2_2,make drc-extra on the release build of commit d469db3: 863 rules,,,,,0,,signoff_final.rst
worktree_2_3_sums6,synthesis and floorplan of commit f96efa1 with 6-bit sums (floorplan 52.87%; held_distance fails on the RTL and the model),,,,,,,repairs_2_3.rst
worktree_2_3,make signoff on the worktree build of commit fcdc58d (SIGNOFF PASS; bench before the near-copy streams; busy 92.765 mW; idle 55.370 mW),0.908,0.0,0.059,127,0,1454735,layout_2_3.rst
release_2_3,make signoff --record of a clean clone of commit 28e47a7 (SIGNOFF PASS),0.908,0.0,0.059,127,0,1454735,signoff_final.rst
release_2_3_release_run,--release run on the release build at commit ed05a1a (SIGNOFF PASS; record 21 of 21),0.908,0.0,0.059,127,0,1454735,signoff_final.rst
power_2_3,power of named windows on the 2.3 layout (busy 92.765 mW; idle 55.370 mW),,,,,,,power_2_3.rst
drc_extra_2_3,make drc-extra on the release build of commit 28e47a7: 863 rules,,,,,0,,signoff_final.rst
synth_area_2_4,synthesis of the 16-bit sums at other settings (aim 0.90 or 0.95 of the period; highest effort; area goal; constant and equal registers dropped): none fits with a tie per reset pin,,,,,,,repairs_2_4.rst
worktree_2_4,make signoff on the worktree build of the RTL of commit 84d1238 with the flow of a518b49 (every check passed but rebuilt and record; busy 92.637 mW; idle 55.056 mW),0.846,0.0,0.022,80,0,1473244,layout_2_4.rst
release_2_4,make signoff --record of a clean clone of commit cd0f519 (SIGNOFF PASS),0.846,0.0,0.022,80,0,1473244,signoff_final.rst
release_2_4_release_run,--release run on the release build at commit baabe85 (SIGNOFF PASS; record 21 of 21),0.846,0.0,0.022,80,0,1473244,signoff_final.rst
power_2_4,power of named windows on the 2.4 layout (busy 92.637 mW; idle 55.056 mW),,,,,,,power_2_4.rst
drc_extra_2_4,make drc-extra on the release build of commit cd0f519: 863 rules,,,,,0,,signoff_final.rst
