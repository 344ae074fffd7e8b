load,unit,registers,flip_flops,placed,virus_duty,idle_duty,virus_mw,idle_mw
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw.g_row[1],u_gate_row: row_next,48,48,1.0000,0.0000,0.480,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw.g_row[3],u_gate_row: row_next,48,48,1.0000,0.0000,0.478,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw.g_row[5],u_gate_row: row_next,48,48,1.0000,0.0000,0.490,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw.g_row[7],u_gate_row: row_next,48,48,1.0000,0.0000,0.471,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw.g_row[9],u_gate_row: row_buffer row_next,48,48,1.0000,0.0000,0.496,0.003
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,u_gate_distance: out_distance,24,24,0.0006,0.0000,0.054,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,u_gate_recurrence: base distance,48,48,1.0000,0.0000,0.559,0.003
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,u_gate_stage1: abs_diff first_row_1 in_range_1 and 3 more,21,21,1.0000,0.0000,0.232,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,u_gate_stage2: first_row_2 in_range_2 k_centre_2 and 5 more,53,44,1.0000,0.0000,0.465,0.003
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,u_gate_stage3: cost in_range_3 prev_min and 1 more,44,44,1.0000,0.0000,0.469,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,u_gate_stage4: cost_loop prev_min_loop use_left,43,43,1.0000,0.0000,0.452,0.005
gate,u_core.g_pair[0].u_pair.g_lane[0].u_screen,u_gate_bound: out_bound,24,24,0.9601,0.9603,0.201,0.264
gate,u_core.g_pair[0].u_pair.g_lane[0].u_screen,u_gate_distance: distance_q,16,16,0.9928,0.9939,0.132,0.178
gate,u_core.g_pair[0].u_pair.g_lane[0].u_screen,u_gate_square: square_hh_q square_hl_q square_ll_q,48,39,0.9928,0.9939,0.309,0.380
gate,u_core.g_pair[0].u_pair.g_lane[0].u_screen,u_gate_term: term_q,18,18,0.9928,0.9939,0.140,0.180
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw.g_row[1],u_gate_row: row_next,48,48,1.0000,0.0000,0.454,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw.g_row[3],u_gate_row: row_next,48,48,1.0000,0.0000,0.481,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw.g_row[5],u_gate_row: row_next,48,48,1.0000,0.0000,0.474,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw.g_row[7],u_gate_row: row_next,48,48,1.0000,0.0000,0.472,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw.g_row[9],u_gate_row: row_buffer row_next,48,48,1.0000,0.0000,0.503,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,u_gate_distance: out_distance,24,24,0.0006,0.0000,0.051,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,u_gate_recurrence: base distance,48,48,1.0000,0.0000,0.516,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,u_gate_stage1: abs_diff first_row_1 in_range_1 and 3 more,21,21,1.0000,0.0000,0.233,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,u_gate_stage2: first_row_2 in_range_2 k_centre_2 and 5 more,53,44,1.0000,0.0000,0.457,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,u_gate_stage3: cost in_range_3 prev_min and 1 more,44,44,1.0000,0.0000,0.469,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,u_gate_stage4: cost_loop prev_min_loop use_left,43,43,1.0000,0.0000,0.436,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_screen,u_gate_bound: out_bound,24,24,0.9601,0.9603,0.196,0.263
gate,u_core.g_pair[0].u_pair.g_lane[1].u_screen,u_gate_distance: distance_q,16,16,0.9928,0.9939,0.116,0.160
gate,u_core.g_pair[0].u_pair.g_lane[1].u_screen,u_gate_square: square_hh_q square_hl_q square_ll_q,48,39,0.9928,0.9939,0.289,0.363
gate,u_core.g_pair[0].u_pair.g_lane[1].u_screen,u_gate_term: term_q,18,18,0.9928,0.9939,0.139,0.173
gate,u_core.g_pair[0].u_pair.u_env_ram.u_bist,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.003,0.005
gate,u_core.g_pair[0].u_pair.u_env_ram,u_gate_read: rdata,64,64,0.9601,0.9603,0.443,0.577
gate,u_core.g_pair[0].u_pair,u_gate_bound: verdict_bound,48,48,0.0075,0.0075,0.005,0.061
gate,u_core.g_pair[0].u_pair,u_gate_dtw_bus: in_c in_first_row in_in_range and 1 more,22,22,1.0000,0.0000,0.188,0.003
gate,u_core.g_pair[0].u_pair,u_gate_env_data: wdata,64,65,0.0000,0.0000,0.006,0.012
gate,u_core.g_pair[0].u_pair,u_gate_pass: in_z verdict_bank,17,17,0.9601,0.9603,0.267,0.267
gate,u_core.g_pair[0].u_pair,u_gate_query_addr: addr,8,8,1.0000,0.0000,0.075,0.002
gate,u_core.g_pair[0].u_pair,u_gate_query_data: wdata,32,32,0.0000,0.0000,0.010,0.005
gate,u_core.g_pair[0].u_pair,u_gate_reply: host_rdata,64,64,0.0000,0.0000,0.022,0.122
gate,u_core.g_pair[0].u_pair.u_query_ram.u_bist,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.002,0.004
gate,u_core.g_pair[0].u_pair.u_query_ram,u_gate_read: in_q in_q,32,32,0.9755,0.0000,0.327,0.004
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw.g_row[1],u_gate_row: row_next,48,48,1.0000,0.0000,0.470,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw.g_row[3],u_gate_row: row_next,48,48,1.0000,0.0000,0.493,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw.g_row[5],u_gate_row: row_next,48,48,1.0000,0.0000,0.477,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw.g_row[7],u_gate_row: row_next,48,48,1.0000,0.0000,0.482,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw.g_row[9],u_gate_row: row_buffer row_next,48,48,1.0000,0.0000,0.485,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,u_gate_distance: out_distance,24,24,0.0006,0.0000,0.052,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,u_gate_recurrence: base distance,48,48,1.0000,0.0000,0.501,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,u_gate_stage1: abs_diff first_row_1 in_range_1 and 3 more,21,21,1.0000,0.0000,0.279,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,u_gate_stage2: first_row_2 in_range_2 k_centre_2 and 5 more,53,44,1.0000,0.0000,0.477,0.003
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,u_gate_stage3: cost in_range_3 prev_min and 1 more,44,44,1.0000,0.0000,0.486,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,u_gate_stage4: cost_loop prev_min_loop use_left,43,43,1.0000,0.0000,0.441,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_screen,u_gate_bound: out_bound,24,24,0.9601,0.9603,0.234,0.301
gate,u_core.g_pair[1].u_pair.g_lane[0].u_screen,u_gate_distance: distance_q,16,16,0.9928,0.9939,0.117,0.166
gate,u_core.g_pair[1].u_pair.g_lane[0].u_screen,u_gate_square: square_hh_q square_hl_q square_ll_q,48,39,0.9928,0.9939,0.314,0.395
gate,u_core.g_pair[1].u_pair.g_lane[0].u_screen,u_gate_term: term_q,18,18,0.9928,0.9939,0.141,0.176
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw.g_row[1],u_gate_row: row_next,48,48,1.0000,0.0000,0.465,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw.g_row[3],u_gate_row: row_next,48,48,1.0000,0.0000,0.477,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw.g_row[5],u_gate_row: row_next,48,48,1.0000,0.0000,0.472,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw.g_row[7],u_gate_row: row_next,48,48,1.0000,0.0000,0.471,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw.g_row[9],u_gate_row: row_buffer row_next,48,48,1.0000,0.0000,0.494,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,u_gate_distance: out_distance,24,24,0.0006,0.0000,0.056,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,u_gate_recurrence: base distance,48,48,1.0000,0.0000,0.501,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,u_gate_stage1: abs_diff first_row_1 in_range_1 and 3 more,21,21,1.0000,0.0000,0.280,0.003
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,u_gate_stage2: first_row_2 in_range_2 k_centre_2 and 5 more,53,44,1.0000,0.0000,0.450,0.005
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,u_gate_stage3: cost in_range_3 prev_min and 1 more,44,44,1.0000,0.0000,0.464,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,u_gate_stage4: cost_loop prev_min_loop use_left,43,43,1.0000,0.0000,0.439,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_screen,u_gate_bound: out_bound,24,24,0.9601,0.9603,0.219,0.285
gate,u_core.g_pair[1].u_pair.g_lane[1].u_screen,u_gate_distance: distance_q,16,16,0.9928,0.9939,0.130,0.171
gate,u_core.g_pair[1].u_pair.g_lane[1].u_screen,u_gate_square: square_hh_q square_hl_q square_ll_q,48,39,0.9928,0.9939,0.305,0.382
gate,u_core.g_pair[1].u_pair.g_lane[1].u_screen,u_gate_term: term_q,18,18,0.9928,0.9939,0.153,0.186
gate,u_core.g_pair[1].u_pair.u_env_ram.u_bist,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.009,0.007
gate,u_core.g_pair[1].u_pair.u_env_ram,u_gate_read: rdata,64,64,0.9601,0.9603,0.469,0.567
gate,u_core.g_pair[1].u_pair,u_gate_bound: verdict_bound,48,48,0.0075,0.0075,0.005,0.061
gate,u_core.g_pair[1].u_pair,u_gate_dtw_bus: in_c in_first_row in_in_range and 1 more,22,22,1.0000,0.0000,0.206,0.002
gate,u_core.g_pair[1].u_pair,u_gate_env_data: wdata,64,64,0.0000,0.0000,0.005,0.028
gate,u_core.g_pair[1].u_pair,u_gate_pass: in_z verdict_bank,17,17,0.9601,0.9603,0.261,0.259
gate,u_core.g_pair[1].u_pair,u_gate_query_addr: addr,8,8,1.0000,0.0000,0.098,0.002
gate,u_core.g_pair[1].u_pair,u_gate_query_data: wdata,32,32,0.0000,0.0000,0.013,0.007
gate,u_core.g_pair[1].u_pair,u_gate_reply: host_rdata,64,64,0.0000,0.0000,0.029,0.128
gate,u_core.g_pair[1].u_pair.u_query_ram.u_bist,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.006,0.004
gate,u_core.g_pair[1].u_pair.u_query_ram,u_gate_read: in_q in_q,32,32,0.9755,0.0000,0.315,0.006
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw.g_row[1],u_gate_row: row_next,48,48,1.0000,0.0000,0.480,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw.g_row[3],u_gate_row: row_next,48,48,1.0000,0.0000,0.469,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw.g_row[5],u_gate_row: row_next,48,48,1.0000,0.0000,0.466,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw.g_row[7],u_gate_row: row_next,48,48,1.0000,0.0000,0.468,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw.g_row[9],u_gate_row: row_buffer row_next,48,48,1.0000,0.0000,0.479,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,u_gate_distance: out_distance,24,24,0.0006,0.0000,0.050,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,u_gate_recurrence: base distance,48,48,1.0000,0.0000,0.492,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,u_gate_stage1: abs_diff first_row_1 in_range_1 and 3 more,21,21,1.0000,0.0000,0.237,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,u_gate_stage2: first_row_2 in_range_2 k_centre_2 and 5 more,53,44,1.0000,0.0000,0.460,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,u_gate_stage3: cost in_range_3 prev_min and 1 more,44,44,1.0000,0.0000,0.468,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,u_gate_stage4: cost_loop prev_min_loop use_left,43,43,1.0000,0.0000,0.441,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_screen,u_gate_bound: out_bound,24,24,0.9601,0.9603,0.178,0.225
gate,u_core.g_pair[2].u_pair.g_lane[0].u_screen,u_gate_distance: distance_q,16,16,0.9928,0.9939,0.142,0.190
gate,u_core.g_pair[2].u_pair.g_lane[0].u_screen,u_gate_square: square_hh_q square_hl_q square_ll_q,48,39,0.9928,0.9939,0.310,0.392
gate,u_core.g_pair[2].u_pair.g_lane[0].u_screen,u_gate_term: term_q,18,18,0.9928,0.9939,0.138,0.178
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw.g_row[1],u_gate_row: row_next,48,48,1.0000,0.0000,0.466,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw.g_row[3],u_gate_row: row_next,48,48,1.0000,0.0000,0.464,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw.g_row[5],u_gate_row: row_next,48,48,1.0000,0.0000,0.479,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw.g_row[7],u_gate_row: row_next,48,48,1.0000,0.0000,0.473,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw.g_row[9],u_gate_row: row_buffer row_next,48,48,1.0000,0.0000,0.490,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,u_gate_distance: out_distance,24,24,0.0006,0.0000,0.048,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,u_gate_recurrence: base distance,48,48,1.0000,0.0000,0.505,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,u_gate_stage1: abs_diff first_row_1 in_range_1 and 3 more,21,21,1.0000,0.0000,0.224,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,u_gate_stage2: first_row_2 in_range_2 k_centre_2 and 5 more,53,44,1.0000,0.0000,0.455,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,u_gate_stage3: cost in_range_3 prev_min and 1 more,44,44,1.0000,0.0000,0.459,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,u_gate_stage4: cost_loop prev_min_loop use_left,43,43,1.0000,0.0000,0.437,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_screen,u_gate_bound: out_bound,24,24,0.9601,0.9603,0.191,0.240
gate,u_core.g_pair[2].u_pair.g_lane[1].u_screen,u_gate_distance: distance_q,16,16,0.9928,0.9939,0.118,0.166
gate,u_core.g_pair[2].u_pair.g_lane[1].u_screen,u_gate_square: square_hh_q square_hl_q square_ll_q,48,39,0.9928,0.9939,0.293,0.376
gate,u_core.g_pair[2].u_pair.g_lane[1].u_screen,u_gate_term: term_q,18,18,0.9928,0.9939,0.139,0.178
gate,u_core.g_pair[2].u_pair.u_env_ram.u_bist,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.005,0.005
gate,u_core.g_pair[2].u_pair.u_env_ram,u_gate_read: rdata,64,64,0.9601,0.9603,0.442,0.633
gate,u_core.g_pair[2].u_pair,u_gate_bound: verdict_bound,48,48,0.0075,0.0075,0.005,0.061
gate,u_core.g_pair[2].u_pair,u_gate_dtw_bus: in_c in_first_row in_in_range and 1 more,22,22,1.0000,0.0000,0.171,0.002
gate,u_core.g_pair[2].u_pair,u_gate_env_data: wdata,64,64,0.0000,0.0000,0.017,0.004
gate,u_core.g_pair[2].u_pair,u_gate_pass: in_z verdict_bank,17,17,0.9601,0.9603,0.228,0.220
gate,u_core.g_pair[2].u_pair,u_gate_query_addr: addr,8,8,1.0000,0.0000,0.076,0.006
gate,u_core.g_pair[2].u_pair,u_gate_query_data: wdata,32,32,0.0000,0.0000,0.011,0.002
gate,u_core.g_pair[2].u_pair,u_gate_reply: host_rdata,64,64,0.0000,0.0000,0.028,0.152
gate,u_core.g_pair[2].u_pair.u_query_ram.u_bist,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.006,0.002
gate,u_core.g_pair[2].u_pair.u_query_ram,u_gate_read: in_q in_q,32,32,0.9755,0.0000,0.333,0.005
gate,u_core.u_mbist,u_gate_bus: bist_addr bist_expect bist_mode and 4 more,21,21,0.0000,0.0000,0.008,0.009
gate,u_core.u_normalizer,u_gate_accumulator: acc flat_q variance and 1 more,39,39,0.5164,0.5265,0.152,0.156
gate,u_core.u_normalizer,u_gate_intake: emit leave_zero new_sample and 2 more,38,38,0.4911,0.4810,0.134,0.132
gate,u_core.u_normalizer,u_gate_multiplier: multiplicand multiplier subtract,57,57,0.5164,0.5265,0.241,0.245
gate,u_core.u_normalizer,u_gate_pass_end: start_bank start_end,33,33,0.5164,0.5265,0.127,0.131
gate,u_core.u_normalizer,u_gate_scaling: start_recip start_shift start_sum,42,42,0.5164,0.5265,0.164,0.168
gate,u_core.u_normalizer,u_gate_sums: sum sum_squares,49,49,0.5164,0.5265,0.172,0.176
gate,u_core.u_normalizer.u_history_ram.u_bist_a,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.005,0.004
gate,u_core.u_normalizer.u_history_ram.u_bist_b,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.006,0.006
gate,u_core.u_normalizer.u_history_ram,u_gate_read_a: rdata,16,16,0.0150,0.0150,0.005,0.005
gate,u_core.u_normalizer.u_history_ram,u_gate_read_b: rdata,16,16,0.9601,0.9603,0.152,0.155
gate,u_core.u_normalizer.u_isqrt,u_gate_root: recip rest root,54,54,0.2851,0.2925,0.136,0.140
gate,u_core.u_normalizer.u_isqrt,u_gate_work: scale work,41,41,0.2851,0.2925,0.116,0.119
gate,u_core.u_queue.g_bound[0],u_gate_bound: verdict_bound_q,48,48,0.0525,0.0525,0.022,0.021
gate,u_core.u_queue.g_bound[2],u_gate_bound: verdict_bound_q,48,48,0.0525,0.0525,0.022,0.021
gate,u_core.u_queue.g_bound[4],u_gate_bound: verdict_bound_q,48,48,0.0525,0.0525,0.023,0.021
gate,u_core.u_queue.g_slot[0],u_gate_slot: slot_bank slot_diag slot_diag_known and 4 more,83,83,0.0156,0.0150,0.014,0.014
gate,u_core.u_queue.g_slot[1],u_gate_slot: slot_bank slot_diag slot_diag_known and 4 more,83,83,0.0156,0.0150,0.014,0.013
gate,u_core.u_queue.g_write[0],u_gate_write: diag_index write_index write_z,46,46,0.9979,0.9989,0.536,0.532
gate,u_core.u_queue.g_write[2],u_gate_write: write_index write_z,46,46,0.9979,0.9989,0.531,0.520
gate,u_core.u_queue.g_write[4],u_gate_write: write_index write_z,46,46,0.9979,0.9989,0.663,0.659
gate,u_core.u_queue,u_gate_diag_query: diag_query_q,16,16,0.0000,0.0000,0.002,0.002
gate,u_core.u_queue,u_gate_diag_sum: diag_own diag_prev,32,32,0.0000,0.0000,0.025,0.018
gate,u_core.u_queue,u_gate_diag_tag: diag_read_lane diag_read_prev_ok diag_read_prev_slot and 6 more,15,15,0.0218,0.0220,0.007,0.005
gate,u_core.u_queue,u_gate_done: done_bank done_end done_mask,39,39,0.0156,0.0150,0.008,0.008
gate,u_core.u_queue,u_gate_key: event_key,24,24,0.0525,0.0525,0.012,0.012
gate,u_core.u_queue,u_gate_minimum: group_min,48,48,0.0525,0.0525,0.021,0.021
gate,u_core.u_queue,u_gate_read_port: b_addr,8,8,0.0769,0.0000,0.009,0.005
gate,u_core.u_queue,u_gate_sequencer: dtw_c dtw_k dtw_read_addr and 4 more,48,48,1.0000,0.0000,0.460,0.013
gate,u_core.u_queue,u_gate_write_input: pass_index_q pass_z_q,23,23,0.9979,0.9989,0.314,0.310
gate,u_core.u_queue,u_gate_write_port: a_addr a_wdata,24,24,0.0747,0.9603,0.073,0.256
gate,u_core.u_queue.u_queue_ram.u_bist_a,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.004,0.005
gate,u_core.u_queue.u_queue_ram.u_bist_b,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.007,0.010
gate,u_core.u_queue.u_queue_ram,u_gate_read_a: rdata,16,16,0.0747,0.9603,0.021,0.150
gate,u_core.u_queue.u_queue_ram,u_gate_read_b: rdata,16,16,0.0769,0.0000,0.020,0.010
gate,u_core.u_regfile.g_floor[0],u_gate_floor: floor_value,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_floor[1],u_gate_floor: floor_value,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_floor[2],u_gate_floor: floor_value,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_floor[3],u_gate_floor: floor_value,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[0].g_byte[0],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[0].g_byte[1],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[0].g_byte[2],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[10].g_byte[0],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[10].g_byte[1],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[10].g_byte[2],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[11].g_byte[0],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[11].g_byte[1],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[11].g_byte[2],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[1].g_byte[0],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[1].g_byte[1],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[1].g_byte[2],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[2].g_byte[0],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[2].g_byte[1],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[2].g_byte[2],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[3].g_byte[0],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[3].g_byte[1],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[3].g_byte[2],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[4].g_byte[0],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[4].g_byte[1],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[4].g_byte[2],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[5].g_byte[0],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[5].g_byte[1],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[5].g_byte[2],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[6].g_byte[0],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[6].g_byte[1],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[6].g_byte[2],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[7].g_byte[0],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[7].g_byte[1],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[7].g_byte[2],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[8].g_byte[0],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[8].g_byte[1],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[8].g_byte[2],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[9].g_byte[0],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[9].g_byte[1],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_threshold[9].g_byte[2],u_gate_threshold: thresholds,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_write_data[0],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_write_data[1],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_write_data[2],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_write_data[3],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.003,0.003
gate,u_core.u_regfile.g_write_data[4],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.003,0.002
gate,u_core.u_regfile.g_write_data[5],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.003,0.005
gate,u_core.u_regfile.g_write_data[6],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.005,0.002
gate,u_core.u_regfile.g_write_data[7],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.006,0.002
gate,u_core.u_regfile,u_gate_host: host_addr,8,8,0.0000,0.0000,0.005,0.005
gate,u_core.u_reporter.g_distance[0],u_gate_distance: distance,48,48,0.0006,0.0000,0.002,0.002
gate,u_core.u_reporter.g_distance[1],u_gate_distance: distance,48,48,0.0006,0.0000,0.002,0.002
gate,u_core.u_reporter.g_distance[2],u_gate_distance: distance,48,48,0.0006,0.0000,0.002,0.002
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[0],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.007
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[1],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.004
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[2],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.006
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[3],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.004
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[4],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.003
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[5],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.004
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[6],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.003
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[7],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.003
gate,u_core.u_reporter,u_gate_record: write_data,33,33,0.0006,0.0000,0.002,0.002
condition,u_core.u_regfile,read_byte_select read_is_thresh read_memory and 5 more,42,42,0.0001,0.0000,0.245,0.242
condition,u_core.u_queue,pass_end,32,32,0.0075,0.0075,0.171,0.174
condition,u_core.u_regfile,sample_index,32,32,0.0075,0.0074,0.171,0.174
condition,u_core.u_regfile,index_snapshot,24,24,0.0000,0.0000,0.138,0.138
condition,u_core.u_normalizer,diff_sum,19,19,0.0075,0.0075,0.092,0.093
condition,u_core.u_normalizer,product_recip,18,18,0.0075,0.0075,0.084,0.085
condition,u_core.g_pair[0].u_pair,pass_z,16,16,0.9601,0.9603,0.128,0.130
condition,u_core.u_regfile,cand_drop_count,16,16,0.0069,0.0000,0.081,0.092
condition,u_core.u_regfile,candidate_count,16,16,0.0006,0.0000,0.085,0.092
condition,u_core.u_regfile,flat_count,16,16,0.0000,0.0000,0.094,0.094
condition,u_core.u_regfile,overrun_count,16,16,0.0000,0.0000,0.092,0.092
condition,u_core.u_regfile,record_drop_count,16,16,0.0000,0.0000,0.092,0.092
condition,u_core.u_regfile,env_pair req_addr,16,16,0.0001,0.0000,0.092,0.092
condition,u_core.u_queue,event_mask event_mask_1,12,12,1.0000,1.0000,0.070,0.069
condition,u_core.u_spi,rx_byte rx_start,9,9,0.0001,0.0000,0.052,0.052
condition,u_core.u_spi,tx_hold in,9,9,0.0001,0.0000,0.052,0.052
condition,u_core.u_mbist,address,8,8,0.0000,0.0000,0.047,0.047
condition,u_core.u_normalizer.u_history_ram,b_addr,8,8,0.9676,0.9678,0.051,0.051
condition,u_core.u_regfile,cand_drop_snapshot,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.u_regfile,candidate_snapshot,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.u_regfile,flat_snapshot,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.u_regfile,frame_addr,8,8,0.0001,0.0000,0.046,0.046
condition,u_core.u_regfile,frame_addr,8,8,0.0001,0.0000,0.046,0.046
condition,u_core.u_regfile,frame_command,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.u_regfile,overrun_snapshot,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.u_regfile,read_register_byte,8,8,0.0001,0.0000,0.046,0.046
condition,u_core.u_regfile,record_drop_snapshot,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.u_regfile,req_data,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.u_reporter.u_fifo,in write_binary,8,8,0.0035,0.0000,0.036,0.046
condition,u_core.u_spi,tx_byte,8,8,0.0001,0.0000,0.048,0.046
every cycle,u_core.u_normalizer,busy diff_first diff_last and 17 more,145,145,1.0000,1.0000,1.106,1.100
every cycle,u_core.u_queue,busy cand_drop cand_start and 32 more,63,63,1.0000,1.0000,0.367,0.363
every cycle,u_core.g_pair[0].u_pair,dtw_final dtw_first_row dtw_in_range and 16 more,23,23,1.0000,1.0000,0.141,0.141
every cycle,u_core.u_regfile,ctrl_clear ctrl_irq_overrun flat and 13 more,20,20,1.0000,1.0000,0.116,0.116
every cycle,u_core.g_pair[0].u_pair.g_lane[0].u_screen,clear_q first_pipe in_first and 6 more,15,15,1.0000,1.0000,0.087,0.094
every cycle,u_core.g_pair[1].u_pair.g_lane[0].u_screen,clear_q first_pipe in_first and 6 more,15,15,1.0000,1.0000,0.087,0.095
every cycle,u_core.g_pair[2].u_pair.g_lane[0].u_screen,clear_q first_pipe in_first and 6 more,15,15,1.0000,1.0000,0.094,0.090
every cycle,u_core.g_pair[1].u_pair,host_read_env host_read_query host_write_env and 4 more,11,11,1.0000,1.0000,0.067,0.067
every cycle,u_core.g_pair[2].u_pair,host_read_env host_read_query host_write_env and 4 more,11,11,1.0000,1.0000,0.069,0.069
every cycle,u_core.g_pair[0].u_pair.g_lane[1].u_screen,first_pipe last_pipe out_valid and 1 more,10,10,1.0000,1.0000,0.058,0.063
every cycle,u_core.g_pair[0].u_pair.u_env_ram,addr en we,10,10,1.0000,1.0000,0.063,0.065
every cycle,u_core.g_pair[1].u_pair.g_lane[1].u_screen,first_pipe last_pipe out_valid and 1 more,10,10,1.0000,1.0000,0.058,0.063
every cycle,u_core.g_pair[1].u_pair.u_env_ram,addr en we,10,10,1.0000,1.0000,0.064,0.067
every cycle,u_core.g_pair[2].u_pair.g_lane[1].u_screen,first_pipe last_pipe out_valid and 1 more,10,10,1.0000,1.0000,0.058,0.058
every cycle,u_core.g_pair[2].u_pair.u_env_ram,addr en we,10,10,1.0000,1.0000,0.064,0.066
every cycle,u_core.g_pair[0].u_pair.u_env_ram.u_bist,access_q bist_clear bist_re and 5 more,9,9,1.0000,1.0000,0.054,0.054
every cycle,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,final_pipe in_final in_open and 2 more,8,8,1.0000,1.0000,0.048,0.047
every cycle,u_core.u_reporter.u_fifo.u_read_gray_sync,meta out,8,8,1.0000,1.0000,0.035,0.046
every cycle,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,final_pipe in_final in_open and 1 more,7,7,1.0000,1.0000,0.042,0.040
every cycle,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,final_pipe in_final in_open and 1 more,7,7,1.0000,1.0000,0.042,0.040
every cycle,u_core.u_sample_fifo.u_fifo.u_write_gray_sync,meta out,6,6,1.0000,1.0000,0.026,0.026
every cycle,u_core.g_pair[0].u_pair.u_query_ram.u_bist,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.029,0.029
every cycle,u_core.g_pair[1].u_pair.u_env_ram.u_bist,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.032,0.033
every cycle,u_core.g_pair[1].u_pair.u_query_ram.u_bist,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.033,0.033
every cycle,u_core.g_pair[2].u_pair.u_env_ram.u_bist,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.031,0.031
every cycle,u_core.g_pair[2].u_pair.u_query_ram.u_bist,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.029,0.031
every cycle,u_core.u_normalizer.u_history_ram.u_bist_a,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.029,0.029
every cycle,u_core.u_normalizer.u_history_ram.u_bist_b,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.029,0.029
every cycle,u_core.u_queue.u_queue_ram.u_bist_a,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.033,0.029
every cycle,u_core.u_queue.u_queue_ram.u_bist_b,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.029,0.030
every cycle,u_core.u_reporter,clear_q owed,5,5,1.0000,1.0000,0.029,0.029
every cycle,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,final_pipe,4,4,1.0000,1.0000,0.026,0.023
every cycle,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,final_pipe,4,4,1.0000,1.0000,0.025,0.023
every cycle,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,final_pipe,4,4,1.0000,1.0000,0.024,0.023
every cycle,u_core.u_mbist,enable_seen mbist_exit mbist_request,3,3,1.0000,1.0000,0.017,0.017
every cycle,u_core.u_spi,rx_seen rx_valid tx_load,3,3,1.0000,1.0000,0.019,0.017
every cycle,u_core.g_pair[0].u_pair.u_query_ram,en we,2,2,1.0000,1.0000,0.013,0.011
every cycle,u_core.g_pair[1].u_pair.u_query_ram,en we,2,2,1.0000,1.0000,0.012,0.011
every cycle,u_core.g_pair[2].u_pair.u_query_ram,en we,2,2,1.0000,1.0000,0.013,0.013
every cycle,u_core.u_core_reset,held meta,2,2,1.0000,1.0000,0.012,0.012
every cycle,u_core.u_mbist.u_enable_sync,meta out,2,2,1.0000,1.0000,0.011,0.012
every cycle,u_core.u_normalizer.u_history_ram,a_en a_we,2,2,1.0000,1.0000,0.012,0.012
every cycle,u_core.u_queue.u_queue_ram,a_en b_en,2,2,1.0000,1.0000,0.012,0.011
every cycle,u_core.u_sample_fifo.u_overrun_sync,meta out,2,2,1.0000,1.0000,0.011,0.011
every cycle,u_core.u_spi.u_rx_sync,meta out,2,2,1.0000,1.0000,0.012,0.012
every cycle,u_core.g_pair[0].u_pair.g_lane[0].u_dtw.u_gate_distance,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[0].u_pair.g_lane[1].u_dtw.u_gate_distance,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[0].u_pair.u_env_ram.u_bist.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[0].u_pair.u_env_ram.u_gate_read,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[0].u_pair.u_gate_env_data,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[0].u_pair.u_query_ram.u_bist.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[0].u_pair.u_query_ram.u_gate_read,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[1].u_pair.g_lane[0].u_dtw.u_gate_distance,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[1].u_pair.g_lane[1].u_dtw.u_gate_distance,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[1].u_pair.u_env_ram.u_bist.u_gate_stage,enable,1,1,1.0000,1.0000,0.007,0.007
every cycle,u_core.g_pair[1].u_pair.u_env_ram.u_gate_read,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[1].u_pair.u_gate_env_data,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[1].u_pair.u_query_ram.u_bist.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[1].u_pair.u_query_ram.u_gate_read,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[2].u_pair.g_lane[0].u_dtw.u_gate_distance,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[2].u_pair.g_lane[1].u_dtw.u_gate_distance,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[2].u_pair.u_env_ram.u_bist.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[2].u_pair.u_env_ram.u_gate_read,enable,1,1,1.0000,1.0000,0.008,0.008
every cycle,u_core.g_pair[2].u_pair.u_gate_env_data,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[2].u_pair.u_query_ram.u_bist.u_gate_stage,enable,1,1,1.0000,1.0000,0.007,0.006
every cycle,u_core.g_pair[2].u_pair.u_query_ram.u_gate_read,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_normalizer.u_history_ram.u_bist_a.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_normalizer.u_history_ram.u_bist_b.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_normalizer.u_history_ram.u_gate_read_a,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_normalizer.u_history_ram.u_gate_read_b,enable,1,1,1.0000,1.0000,0.007,0.007
every cycle,u_core.u_normalizer.u_isqrt,done,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_queue.u_queue_ram.u_bist_a.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_queue.u_queue_ram.u_bist_b.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_queue.u_queue_ram.u_gate_read_a,enable,1,1,1.0000,1.0000,0.007,0.007
every cycle,u_core.u_queue.u_queue_ram.u_gate_read_b,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_reporter.g_distance[0].u_gate_distance,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_sample_fifo,overrun_seen,1,1,1.0000,1.0000,0.006,0.006
