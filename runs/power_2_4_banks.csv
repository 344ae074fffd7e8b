load,unit,registers,flip_flops,placed,virus_duty,idle_duty,virus_mw,idle_mw
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw.g_row[1],u_gate_row: row_next,48,48,1.0000,0.0000,0.458,0.007
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw.g_row[3],u_gate_row: row_next,48,48,1.0000,0.0000,0.463,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw.g_row[5],u_gate_row: row_next,48,48,1.0000,0.0000,0.480,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw.g_row[7],u_gate_row: row_next,48,48,1.0000,0.0000,0.474,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw.g_row[9],u_gate_row: row_buffer row_next,48,48,1.0000,0.0000,0.479,0.007
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,u_gate_distance: out_distance,24,24,0.0006,0.0000,0.050,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,u_gate_recurrence: base distance,48,48,1.0000,0.0000,0.551,0.006
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,u_gate_stage1: abs_diff first_row_1 in_range_1 and 3 more,21,21,1.0000,0.0000,0.239,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,u_gate_stage2: first_row_2 in_range_2 k_centre_2 and 5 more,53,44,1.0000,0.0000,0.464,0.008
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,u_gate_stage3: cost in_range_3 prev_min and 1 more,44,44,1.0000,0.0000,0.476,0.004
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,u_gate_stage4: cost_loop prev_min_loop use_left,43,43,1.0000,0.0000,0.440,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_screen,u_gate_bound: out_bound,24,24,0.9601,0.9603,0.215,0.303
gate,u_core.g_pair[0].u_pair.g_lane[0].u_screen,u_gate_distance: distance_q,16,16,0.9928,0.9939,0.118,0.168
gate,u_core.g_pair[0].u_pair.g_lane[0].u_screen,u_gate_square: square_hh_q square_hl_q square_ll_q,48,39,0.9928,0.9939,0.293,0.366
gate,u_core.g_pair[0].u_pair.g_lane[0].u_screen,u_gate_term: term_q,18,18,0.9928,0.9939,0.148,0.221
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw.g_row[1],u_gate_row: row_next,48,48,1.0000,0.0000,0.472,0.003
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw.g_row[3],u_gate_row: row_next,48,48,1.0000,0.0000,0.454,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw.g_row[5],u_gate_row: row_next,48,48,1.0000,0.0000,0.456,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw.g_row[7],u_gate_row: row_next,48,48,1.0000,0.0000,0.473,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw.g_row[9],u_gate_row: row_buffer row_next,48,48,1.0000,0.0000,0.483,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,u_gate_distance: out_distance,24,24,0.0006,0.0000,0.049,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,u_gate_recurrence: base distance,48,48,1.0000,0.0000,0.508,0.006
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,u_gate_stage1: abs_diff first_row_1 in_range_1 and 3 more,21,21,1.0000,0.0000,0.234,0.003
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,u_gate_stage2: first_row_2 in_range_2 k_centre_2 and 5 more,53,44,1.0000,0.0000,0.457,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,u_gate_stage3: cost in_range_3 prev_min and 1 more,44,44,1.0000,0.0000,0.447,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,u_gate_stage4: cost_loop prev_min_loop use_left,43,43,1.0000,0.0000,0.434,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_screen,u_gate_bound: out_bound,24,24,0.9601,0.9603,0.196,0.270
gate,u_core.g_pair[0].u_pair.g_lane[1].u_screen,u_gate_distance: distance_q,16,16,0.9928,0.9939,0.118,0.170
gate,u_core.g_pair[0].u_pair.g_lane[1].u_screen,u_gate_square: square_hh_q square_hl_q square_ll_q,48,39,0.9928,0.9939,0.289,0.365
gate,u_core.g_pair[0].u_pair.g_lane[1].u_screen,u_gate_term: term_q,18,18,0.9928,0.9939,0.150,0.199
gate,u_core.g_pair[0].u_pair.u_env_ram.u_bist,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.004,0.005
gate,u_core.g_pair[0].u_pair.u_env_ram,u_gate_read: rdata,64,64,0.9601,0.9603,0.425,0.565
gate,u_core.g_pair[0].u_pair,u_gate_bound: verdict_bound,48,48,0.0075,0.0075,0.005,0.061
gate,u_core.g_pair[0].u_pair,u_gate_dtw_bus: in_c in_first_row in_in_range and 1 more,22,22,1.0000,0.0000,0.183,0.003
gate,u_core.g_pair[0].u_pair,u_gate_env_data: wdata,64,65,0.0000,0.0000,0.006,0.010
gate,u_core.g_pair[0].u_pair,u_gate_pass: in_z verdict_bank,17,17,0.9601,0.9603,0.247,0.246
gate,u_core.g_pair[0].u_pair,u_gate_query_addr: addr,8,8,1.0000,0.0000,0.069,0.005
gate,u_core.g_pair[0].u_pair,u_gate_query_data: wdata,32,32,0.0000,0.0000,0.009,0.005
gate,u_core.g_pair[0].u_pair,u_gate_reply: host_rdata,64,64,0.0000,0.0000,0.021,0.126
gate,u_core.g_pair[0].u_pair.u_query_ram.u_bist,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.002,0.002
gate,u_core.g_pair[0].u_pair.u_query_ram,u_gate_read: in_q in_q,32,32,0.9755,0.0000,0.301,0.004
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw.g_row[1],u_gate_row: row_next,48,48,1.0000,0.0000,0.448,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw.g_row[3],u_gate_row: row_next,48,48,1.0000,0.0000,0.455,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw.g_row[5],u_gate_row: row_next,48,48,1.0000,0.0000,0.453,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw.g_row[7],u_gate_row: row_next,48,48,1.0000,0.0000,0.474,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw.g_row[9],u_gate_row: row_buffer row_next,48,48,1.0000,0.0000,0.470,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,u_gate_distance: out_distance,24,24,0.0006,0.0000,0.049,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,u_gate_recurrence: base distance,48,48,1.0000,0.0000,0.528,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,u_gate_stage1: abs_diff first_row_1 in_range_1 and 3 more,21,21,1.0000,0.0000,0.295,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,u_gate_stage2: first_row_2 in_range_2 k_centre_2 and 5 more,53,44,1.0000,0.0000,0.459,0.003
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,u_gate_stage3: cost in_range_3 prev_min and 1 more,44,44,1.0000,0.0000,0.463,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,u_gate_stage4: cost_loop prev_min_loop use_left,43,43,1.0000,0.0000,0.430,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_screen,u_gate_bound: out_bound,24,24,0.9601,0.9603,0.180,0.222
gate,u_core.g_pair[1].u_pair.g_lane[0].u_screen,u_gate_distance: distance_q,16,16,0.9928,0.9939,0.118,0.164
gate,u_core.g_pair[1].u_pair.g_lane[0].u_screen,u_gate_square: square_hh_q square_hl_q square_ll_q,48,39,0.9928,0.9939,0.292,0.369
gate,u_core.g_pair[1].u_pair.g_lane[0].u_screen,u_gate_term: term_q,18,18,0.9928,0.9939,0.145,0.202
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw.g_row[1],u_gate_row: row_next,48,48,1.0000,0.0000,0.509,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw.g_row[3],u_gate_row: row_next,48,48,1.0000,0.0000,0.460,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw.g_row[5],u_gate_row: row_next,48,48,1.0000,0.0000,0.470,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw.g_row[7],u_gate_row: row_next,48,48,1.0000,0.0000,0.467,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw.g_row[9],u_gate_row: row_buffer row_next,48,48,1.0000,0.0000,0.484,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,u_gate_distance: out_distance,24,24,0.0006,0.0000,0.048,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,u_gate_recurrence: base distance,48,48,1.0000,0.0000,0.540,0.003
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,u_gate_stage1: abs_diff first_row_1 in_range_1 and 3 more,21,21,1.0000,0.0000,0.274,0.003
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,u_gate_stage2: first_row_2 in_range_2 k_centre_2 and 5 more,53,44,1.0000,0.0000,0.476,0.005
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,u_gate_stage3: cost in_range_3 prev_min and 1 more,44,44,1.0000,0.0000,0.473,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,u_gate_stage4: cost_loop prev_min_loop use_left,43,43,1.0000,0.0000,0.434,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_screen,u_gate_bound: out_bound,24,24,0.9601,0.9603,0.182,0.229
gate,u_core.g_pair[1].u_pair.g_lane[1].u_screen,u_gate_distance: distance_q,16,16,0.9928,0.9939,0.116,0.165
gate,u_core.g_pair[1].u_pair.g_lane[1].u_screen,u_gate_square: square_hh_q square_hl_q square_ll_q,48,39,0.9928,0.9939,0.309,0.393
gate,u_core.g_pair[1].u_pair.g_lane[1].u_screen,u_gate_term: term_q,18,18,0.9928,0.9939,0.138,0.193
gate,u_core.g_pair[1].u_pair.u_env_ram.u_bist,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.009,0.002
gate,u_core.g_pair[1].u_pair.u_env_ram,u_gate_read: rdata,64,64,0.9601,0.9603,0.460,0.558
gate,u_core.g_pair[1].u_pair,u_gate_bound: verdict_bound,48,48,0.0075,0.0075,0.005,0.060
gate,u_core.g_pair[1].u_pair,u_gate_dtw_bus: in_c in_first_row in_in_range and 1 more,22,22,1.0000,0.0000,0.221,0.006
gate,u_core.g_pair[1].u_pair,u_gate_env_data: wdata,64,64,0.0000,0.0000,0.002,0.011
gate,u_core.g_pair[1].u_pair,u_gate_pass: in_z verdict_bank,17,17,0.9601,0.9603,0.239,0.239
gate,u_core.g_pair[1].u_pair,u_gate_query_addr: addr,8,8,1.0000,0.0000,0.068,0.002
gate,u_core.g_pair[1].u_pair,u_gate_query_data: wdata,32,32,0.0000,0.0000,0.016,0.007
gate,u_core.g_pair[1].u_pair,u_gate_reply: host_rdata,64,64,0.0000,0.0000,0.041,0.137
gate,u_core.g_pair[1].u_pair.u_query_ram.u_bist,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.005,0.003
gate,u_core.g_pair[1].u_pair.u_query_ram,u_gate_read: in_q in_q,32,32,0.9755,0.0000,0.345,0.006
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw.g_row[1],u_gate_row: row_next,48,48,1.0000,0.0000,0.474,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw.g_row[3],u_gate_row: row_next,48,48,1.0000,0.0000,0.458,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw.g_row[5],u_gate_row: row_next,48,48,1.0000,0.0000,0.454,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw.g_row[7],u_gate_row: row_next,48,48,1.0000,0.0000,0.465,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw.g_row[9],u_gate_row: row_buffer row_next,48,48,1.0000,0.0000,0.476,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,u_gate_distance: out_distance,24,24,0.0006,0.0000,0.049,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,u_gate_recurrence: base distance,48,48,1.0000,0.0000,0.493,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,u_gate_stage1: abs_diff first_row_1 in_range_1 and 3 more,21,21,1.0000,0.0000,0.245,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,u_gate_stage2: first_row_2 in_range_2 k_centre_2 and 5 more,53,44,1.0000,0.0000,0.451,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,u_gate_stage3: cost in_range_3 prev_min and 1 more,44,44,1.0000,0.0000,0.458,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,u_gate_stage4: cost_loop prev_min_loop use_left,43,43,1.0000,0.0000,0.437,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_screen,u_gate_bound: out_bound,24,24,0.9601,0.9603,0.179,0.227
gate,u_core.g_pair[2].u_pair.g_lane[0].u_screen,u_gate_distance: distance_q,16,16,0.9928,0.9939,0.118,0.167
gate,u_core.g_pair[2].u_pair.g_lane[0].u_screen,u_gate_square: square_hh_q square_hl_q square_ll_q,48,39,0.9928,0.9939,0.290,0.372
gate,u_core.g_pair[2].u_pair.g_lane[0].u_screen,u_gate_term: term_q,18,18,0.9928,0.9939,0.136,0.175
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw.g_row[1],u_gate_row: row_next,48,48,1.0000,0.0000,0.450,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw.g_row[3],u_gate_row: row_next,48,48,1.0000,0.0000,0.452,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw.g_row[5],u_gate_row: row_next,48,48,1.0000,0.0000,0.469,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw.g_row[7],u_gate_row: row_next,48,48,1.0000,0.0000,0.470,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw.g_row[9],u_gate_row: row_buffer row_next,48,48,1.0000,0.0000,0.485,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,u_gate_distance: out_distance,24,24,0.0006,0.0000,0.051,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,u_gate_recurrence: base distance,48,48,1.0000,0.0000,0.527,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,u_gate_stage1: abs_diff first_row_1 in_range_1 and 3 more,21,21,1.0000,0.0000,0.217,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,u_gate_stage2: first_row_2 in_range_2 k_centre_2 and 5 more,53,44,1.0000,0.0000,0.454,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,u_gate_stage3: cost in_range_3 prev_min and 1 more,44,44,1.0000,0.0000,0.452,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,u_gate_stage4: cost_loop prev_min_loop use_left,43,43,1.0000,0.0000,0.437,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_screen,u_gate_bound: out_bound,24,24,0.9601,0.9603,0.182,0.236
gate,u_core.g_pair[2].u_pair.g_lane[1].u_screen,u_gate_distance: distance_q,16,16,0.9928,0.9939,0.126,0.174
gate,u_core.g_pair[2].u_pair.g_lane[1].u_screen,u_gate_square: square_hh_q square_hl_q square_ll_q,48,39,0.9928,0.9939,0.295,0.381
gate,u_core.g_pair[2].u_pair.g_lane[1].u_screen,u_gate_term: term_q,18,18,0.9928,0.9939,0.137,0.177
gate,u_core.g_pair[2].u_pair.u_env_ram.u_bist,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.008,0.007
gate,u_core.g_pair[2].u_pair.u_env_ram,u_gate_read: rdata,64,64,0.9601,0.9603,0.419,0.589
gate,u_core.g_pair[2].u_pair,u_gate_bound: verdict_bound,48,48,0.0075,0.0075,0.005,0.061
gate,u_core.g_pair[2].u_pair,u_gate_dtw_bus: in_c in_first_row in_in_range and 1 more,22,22,1.0000,0.0000,0.172,0.003
gate,u_core.g_pair[2].u_pair,u_gate_env_data: wdata,64,64,0.0000,0.0000,0.014,0.011
gate,u_core.g_pair[2].u_pair,u_gate_pass: in_z verdict_bank,17,17,0.9601,0.9603,0.206,0.201
gate,u_core.g_pair[2].u_pair,u_gate_query_addr: addr,8,8,1.0000,0.0000,0.070,0.003
gate,u_core.g_pair[2].u_pair,u_gate_query_data: wdata,32,32,0.0000,0.0000,0.022,0.002
gate,u_core.g_pair[2].u_pair,u_gate_reply: host_rdata,64,64,0.0000,0.0000,0.028,0.148
gate,u_core.g_pair[2].u_pair.u_query_ram.u_bist,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.003,0.002
gate,u_core.g_pair[2].u_pair.u_query_ram,u_gate_read: in_q in_q,32,32,0.9755,0.0000,0.335,0.005
gate,u_core.u_mbist,u_gate_bus: bist_addr bist_expect bist_mode and 4 more,21,21,0.0000,0.0000,0.005,0.006
gate,u_core.u_normalizer,u_gate_accumulator: acc flat_q variance and 1 more,39,39,0.5164,0.5265,0.148,0.152
gate,u_core.u_normalizer,u_gate_intake: emit leave_zero new_sample and 2 more,38,38,0.4911,0.4810,0.143,0.141
gate,u_core.u_normalizer,u_gate_multiplier: multiplicand multiplier subtract,57,57,0.5164,0.5265,0.240,0.245
gate,u_core.u_normalizer,u_gate_pass_end: start_bank start_end,33,33,0.5164,0.5265,0.126,0.130
gate,u_core.u_normalizer,u_gate_scaling: start_recip start_shift start_sum,42,42,0.5164,0.5265,0.152,0.156
gate,u_core.u_normalizer,u_gate_sums: sum sum_squares,49,49,0.5164,0.5265,0.179,0.184
gate,u_core.u_normalizer.u_history_ram.u_bist_a,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.005,0.005
gate,u_core.u_normalizer.u_history_ram.u_bist_b,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.002,0.002
gate,u_core.u_normalizer.u_history_ram,u_gate_read_a: rdata,16,16,0.0150,0.0150,0.007,0.007
gate,u_core.u_normalizer.u_history_ram,u_gate_read_b: rdata,16,16,0.9601,0.9603,0.185,0.186
gate,u_core.u_normalizer.u_isqrt,u_gate_root: recip rest root,54,54,0.2851,0.2925,0.140,0.144
gate,u_core.u_normalizer.u_isqrt,u_gate_work: scale work,41,41,0.2851,0.2925,0.110,0.113
gate,u_core.u_queue.g_bound[0],u_gate_bound: verdict_bound_q,48,48,0.0525,0.0525,0.021,0.020
gate,u_core.u_queue.g_bound[2],u_gate_bound: verdict_bound_q,48,48,0.0525,0.0525,0.021,0.022
gate,u_core.u_queue.g_bound[4],u_gate_bound: verdict_bound_q,48,48,0.0525,0.0525,0.021,0.020
gate,u_core.u_queue.g_slot[0],u_gate_slot: slot_bank slot_complete slot_distance and 3 more,80,80,0.0156,0.0150,0.017,0.013
gate,u_core.u_queue.g_slot[1],u_gate_slot: slot_bank slot_complete slot_distance and 3 more,80,80,0.0156,0.0150,0.020,0.013
gate,u_core.u_queue.g_write[0],u_gate_write: diag_index write_index write_z,46,46,0.9979,0.9989,0.496,0.488
gate,u_core.u_queue.g_write[2],u_gate_write: write_index write_z,46,46,0.9979,0.9989,0.483,0.471
gate,u_core.u_queue.g_write[4],u_gate_write: write_index write_z,46,46,0.9979,0.9989,0.605,0.600
gate,u_core.u_queue,u_gate_diag_query: diag_query_q,96,96,0.0000,0.0000,0.009,0.006
gate,u_core.u_queue,u_gate_diag_sum: own_sum prev_sum,192,192,0.0000,0.0000,0.015,0.015
gate,u_core.u_queue,u_gate_diag_tag: diag_read_lanes diag_read_prev_ok diag_read_prev_slot and 6 more,24,24,0.0218,0.0220,0.006,0.006
gate,u_core.u_queue,u_gate_done: done_bank done_end done_mask,39,39,0.0156,0.0150,0.008,0.008
gate,u_core.u_queue,u_gate_key: event_key mask_summed own_distance and 1 more,57,57,0.0525,0.0525,0.031,0.027
gate,u_core.u_queue,u_gate_minimum: group_min,48,48,0.0525,0.0525,0.020,0.021
gate,u_core.u_queue,u_gate_read_port: b_addr,8,8,0.0769,0.0000,0.008,0.002
gate,u_core.u_queue,u_gate_sequencer: dtw_c dtw_k dtw_read_addr and 4 more,48,48,1.0000,0.0000,0.512,0.007
gate,u_core.u_queue,u_gate_write_input: pass_index_q pass_z_q,23,23,0.9979,0.9989,0.241,0.239
gate,u_core.u_queue,u_gate_write_port: a_addr a_wdata,24,24,0.0747,0.9603,0.079,0.305
gate,u_core.u_queue.u_queue_ram.u_bist_a,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.006,0.003
gate,u_core.u_queue.u_queue_ram.u_bist_b,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.005,0.002
gate,u_core.u_queue.u_queue_ram,u_gate_read_a: rdata,16,16,0.0747,0.9603,0.014,0.148
gate,u_core.u_queue.u_queue_ram,u_gate_read_b: rdata,16,16,0.0769,0.0000,0.021,0.006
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
gate,u_core.u_regfile.g_write_data[1],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.003,0.003
gate,u_core.u_regfile.g_write_data[2],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_write_data[3],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_write_data[4],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.002,0.006
gate,u_core.u_regfile.g_write_data[5],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_write_data[6],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.002,0.005
gate,u_core.u_regfile.g_write_data[7],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.002,0.003
gate,u_core.u_regfile,u_gate_host: host_addr,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_reporter.g_distance[0],u_gate_distance: distance,48,48,0.0006,0.0000,0.002,0.002
gate,u_core.u_reporter.g_distance[1],u_gate_distance: distance,48,48,0.0006,0.0000,0.002,0.002
gate,u_core.u_reporter.g_distance[2],u_gate_distance: distance,48,48,0.0006,0.0000,0.002,0.002
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[0],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.003
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[1],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.002
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[2],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.002
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[3],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.002
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[4],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.003
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[5],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.002
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[6],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.002
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[7],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.003
gate,u_core.u_reporter,u_gate_record: write_data,33,33,0.0006,0.0000,0.002,0.002
condition,u_core.u_regfile,read_byte_select read_is_thresh read_memory and 5 more,42,42,0.0001,0.0000,0.242,0.241
condition,u_core.u_queue,pass_end,32,32,0.0075,0.0075,0.171,0.174
condition,u_core.u_regfile,sample_index,32,32,0.0075,0.0074,0.171,0.174
condition,u_core.u_regfile,index_snapshot,24,24,0.0000,0.0000,0.137,0.137
condition,u_core.u_normalizer,diff_sum,19,19,0.0075,0.0075,0.096,0.097
condition,u_core.u_normalizer,product_recip,18,18,0.0075,0.0075,0.084,0.085
condition,u_core.g_pair[0].u_pair,pass_z,16,16,0.9601,0.9603,0.128,0.130
condition,u_core.u_regfile,cand_drop_count,16,16,0.0069,0.0000,0.080,0.091
condition,u_core.u_regfile,candidate_count,16,16,0.0006,0.0000,0.085,0.092
condition,u_core.u_regfile,flat_count,16,16,0.0000,0.0000,0.091,0.091
condition,u_core.u_regfile,overrun_count,16,16,0.0000,0.0000,0.093,0.093
condition,u_core.u_regfile,record_drop_count,16,16,0.0000,0.0000,0.092,0.092
condition,u_core.u_regfile,env_pair req_addr,16,16,0.0001,0.0000,0.092,0.092
condition,u_core.u_queue,event_mask event_mask_1,12,12,1.0000,1.0000,0.070,0.069
condition,u_core.u_spi,rx_byte rx_start,9,9,0.0001,0.0000,0.051,0.052
condition,u_core.u_spi,tx_hold in,9,9,0.0001,0.0000,0.052,0.052
condition,u_core.u_mbist,address,8,8,0.0000,0.0000,0.047,0.048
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
condition,u_core.u_reporter.u_fifo,in write_binary,8,8,0.0035,0.0000,0.037,0.051
condition,u_core.u_spi,tx_byte,8,8,0.0001,0.0000,0.046,0.046
every cycle,u_core.u_normalizer,busy diff_first diff_last and 17 more,145,145,1.0000,1.0000,1.110,1.105
every cycle,u_core.u_queue,busy cand_drop cand_start and 32 more,63,63,1.0000,1.0000,0.363,0.367
every cycle,u_core.g_pair[0].u_pair,dtw_final dtw_first_row dtw_in_range and 16 more,23,23,1.0000,1.0000,0.139,0.140
every cycle,u_core.u_regfile,ctrl_clear ctrl_irq_overrun flat and 13 more,20,20,1.0000,1.0000,0.115,0.115
every cycle,u_core.g_pair[0].u_pair.g_lane[0].u_screen,clear_q first_pipe in_first and 6 more,15,15,1.0000,1.0000,0.087,0.087
every cycle,u_core.g_pair[1].u_pair.g_lane[0].u_screen,clear_q first_pipe in_first and 6 more,15,15,1.0000,1.0000,0.087,0.089
every cycle,u_core.g_pair[2].u_pair.g_lane[0].u_screen,clear_q first_pipe in_first and 6 more,15,15,1.0000,1.0000,0.090,0.087
every cycle,u_core.g_pair[1].u_pair,host_read_env host_read_query host_write_env and 4 more,11,11,1.0000,1.0000,0.063,0.065
every cycle,u_core.g_pair[2].u_pair,host_read_env host_read_query host_write_env and 4 more,11,11,1.0000,1.0000,0.068,0.065
every cycle,u_core.g_pair[0].u_pair.g_lane[1].u_screen,first_pipe last_pipe out_valid and 1 more,10,10,1.0000,1.0000,0.060,0.062
every cycle,u_core.g_pair[0].u_pair.u_env_ram,addr en we,10,10,1.0000,1.0000,0.064,0.064
every cycle,u_core.g_pair[1].u_pair.g_lane[1].u_screen,first_pipe last_pipe out_valid and 1 more,10,10,1.0000,1.0000,0.058,0.059
every cycle,u_core.g_pair[1].u_pair.u_env_ram,addr en we,10,10,1.0000,1.0000,0.070,0.073
every cycle,u_core.g_pair[2].u_pair.g_lane[1].u_screen,first_pipe last_pipe out_valid and 1 more,10,10,1.0000,1.0000,0.058,0.059
every cycle,u_core.g_pair[2].u_pair.u_env_ram,addr en we,10,10,1.0000,1.0000,0.071,0.070
every cycle,u_core.g_pair[0].u_pair.u_env_ram.u_bist,access_q bist_clear bist_re and 5 more,9,9,1.0000,1.0000,0.053,0.054
every cycle,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,final_pipe in_final in_open and 2 more,8,8,1.0000,1.0000,0.051,0.046
every cycle,u_core.u_reporter.u_fifo.u_read_gray_sync,meta out,8,8,1.0000,1.0000,0.035,0.048
every cycle,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,final_pipe in_final in_open and 1 more,7,7,1.0000,1.0000,0.044,0.040
every cycle,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,final_pipe in_final in_open and 1 more,7,7,1.0000,1.0000,0.042,0.040
every cycle,u_core.u_sample_fifo.u_fifo.u_write_gray_sync,meta out,6,6,1.0000,1.0000,0.026,0.026
every cycle,u_core.g_pair[0].u_pair.u_query_ram.u_bist,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.029,0.029
every cycle,u_core.g_pair[1].u_pair.u_env_ram.u_bist,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.030,0.031
every cycle,u_core.g_pair[1].u_pair.u_query_ram.u_bist,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.031,0.031
every cycle,u_core.g_pair[2].u_pair.u_env_ram.u_bist,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.033,0.033
every cycle,u_core.g_pair[2].u_pair.u_query_ram.u_bist,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.029,0.029
every cycle,u_core.u_normalizer.u_history_ram.u_bist_a,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.030,0.030
every cycle,u_core.u_normalizer.u_history_ram.u_bist_b,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.029,0.029
every cycle,u_core.u_queue.u_queue_ram.u_bist_a,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.030,0.031
every cycle,u_core.u_queue.u_queue_ram.u_bist_b,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.029,0.029
every cycle,u_core.u_reporter,clear_q owed,5,5,1.0000,1.0000,0.029,0.029
every cycle,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,final_pipe,4,4,1.0000,1.0000,0.023,0.023
every cycle,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,final_pipe,4,4,1.0000,1.0000,0.027,0.023
every cycle,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,final_pipe,4,4,1.0000,1.0000,0.024,0.023
every cycle,u_core.u_mbist,enable_seen mbist_exit mbist_request,3,3,1.0000,1.0000,0.019,0.019
every cycle,u_core.u_spi,rx_seen rx_valid tx_load,3,3,1.0000,1.0000,0.017,0.017
every cycle,u_core.g_pair[0].u_pair.u_query_ram,en we,2,2,1.0000,1.0000,0.012,0.011
every cycle,u_core.g_pair[1].u_pair.u_query_ram,en we,2,2,1.0000,1.0000,0.012,0.011
every cycle,u_core.g_pair[2].u_pair.u_query_ram,en we,2,2,1.0000,1.0000,0.012,0.011
every cycle,u_core.u_core_reset,held meta,2,2,1.0000,1.0000,0.012,0.012
every cycle,u_core.u_mbist.u_enable_sync,meta out,2,2,1.0000,1.0000,0.012,0.012
every cycle,u_core.u_normalizer.u_history_ram,a_en a_we,2,2,1.0000,1.0000,0.011,0.011
every cycle,u_core.u_queue.u_queue_ram,a_en b_en,2,2,1.0000,1.0000,0.012,0.012
every cycle,u_core.u_sample_fifo.u_overrun_sync,meta out,2,2,1.0000,1.0000,0.011,0.011
every cycle,u_core.u_spi.u_rx_sync,meta out,2,2,1.0000,1.0000,0.012,0.012
every cycle,u_core.g_pair[0].u_pair.g_lane[0].u_dtw.u_gate_distance,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[0].u_pair.g_lane[1].u_dtw.u_gate_distance,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[0].u_pair.u_env_ram.u_bist.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[0].u_pair.u_env_ram.u_gate_read,enable,1,1,1.0000,1.0000,0.008,0.008
every cycle,u_core.g_pair[0].u_pair.u_gate_env_data,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[0].u_pair.u_query_ram.u_bist.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[0].u_pair.u_query_ram.u_gate_read,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[1].u_pair.g_lane[0].u_dtw.u_gate_distance,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[1].u_pair.g_lane[1].u_dtw.u_gate_distance,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[1].u_pair.u_env_ram.u_bist.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[1].u_pair.u_env_ram.u_gate_read,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[1].u_pair.u_gate_env_data,enable,1,1,1.0000,1.0000,0.007,0.007
every cycle,u_core.g_pair[1].u_pair.u_query_ram.u_bist.u_gate_stage,enable,1,1,1.0000,1.0000,0.007,0.007
every cycle,u_core.g_pair[1].u_pair.u_query_ram.u_gate_read,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[2].u_pair.g_lane[0].u_dtw.u_gate_distance,enable,1,1,1.0000,1.0000,0.007,0.006
every cycle,u_core.g_pair[2].u_pair.g_lane[1].u_dtw.u_gate_distance,enable,1,1,1.0000,1.0000,0.007,0.006
every cycle,u_core.g_pair[2].u_pair.u_env_ram.u_bist.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[2].u_pair.u_env_ram.u_gate_read,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[2].u_pair.u_gate_env_data,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[2].u_pair.u_query_ram.u_bist.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[2].u_pair.u_query_ram.u_gate_read,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_normalizer.u_history_ram.u_bist_a.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_normalizer.u_history_ram.u_bist_b.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_normalizer.u_history_ram.u_gate_read_a,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_normalizer.u_history_ram.u_gate_read_b,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_normalizer.u_isqrt,done,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_queue.u_queue_ram.u_bist_a.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_queue.u_queue_ram.u_bist_b.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_queue.u_queue_ram.u_gate_read_a,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_queue.u_queue_ram.u_gate_read_b,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_reporter.g_distance[0].u_gate_distance,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_sample_fifo,overrun_seen,1,1,1.0000,1.0000,0.006,0.006
