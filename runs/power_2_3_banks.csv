load,unit,registers,flip_flops,placed,virus_duty,idle_duty,virus_mw,idle_mw
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw.g_row[1],u_gate_row: row_next,48,48,1.0000,0.0000,0.484,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw.g_row[3],u_gate_row: row_next,48,48,1.0000,0.0000,0.474,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw.g_row[5],u_gate_row: row_next,48,48,1.0000,0.0000,0.474,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw.g_row[7],u_gate_row: row_next,48,48,1.0000,0.0000,0.474,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw.g_row[9],u_gate_row: row_buffer row_next,48,48,1.0000,0.0000,0.494,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,u_gate_distance: out_distance,24,24,0.0006,0.0000,0.050,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,u_gate_recurrence: base distance,48,48,1.0000,0.0000,0.526,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,u_gate_stage1: abs_diff first_row_1 in_range_1 and 3 more,21,21,1.0000,0.0000,0.233,0.003
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,u_gate_stage2: first_row_2 in_range_2 k_centre_2 and 5 more,53,44,1.0000,0.0000,0.459,0.007
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,u_gate_stage3: cost in_range_3 prev_min and 1 more,44,44,1.0000,0.0000,0.471,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,u_gate_stage4: cost_loop prev_min_loop use_left,43,43,1.0000,0.0000,0.435,0.002
gate,u_core.g_pair[0].u_pair.g_lane[0].u_screen,u_gate_bound: out_bound,24,24,0.9601,0.9603,0.205,0.287
gate,u_core.g_pair[0].u_pair.g_lane[0].u_screen,u_gate_distance: distance_q,16,16,0.9928,0.9939,0.128,0.178
gate,u_core.g_pair[0].u_pair.g_lane[0].u_screen,u_gate_square: square_hh_q square_hl_q square_ll_q,48,39,0.9928,0.9939,0.317,0.389
gate,u_core.g_pair[0].u_pair.g_lane[0].u_screen,u_gate_term: term_q,18,18,0.9928,0.9939,0.148,0.209
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw.g_row[1],u_gate_row: row_next,48,48,1.0000,0.0000,0.476,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw.g_row[3],u_gate_row: row_next,48,48,1.0000,0.0000,0.479,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw.g_row[5],u_gate_row: row_next,48,48,1.0000,0.0000,0.487,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw.g_row[7],u_gate_row: row_next,48,48,1.0000,0.0000,0.479,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw.g_row[9],u_gate_row: row_buffer row_next,48,48,1.0000,0.0000,0.498,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,u_gate_distance: out_distance,24,24,0.0006,0.0000,0.049,0.005
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,u_gate_recurrence: base distance,48,48,1.0000,0.0000,0.552,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,u_gate_stage1: abs_diff first_row_1 in_range_1 and 3 more,21,21,1.0000,0.0000,0.240,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,u_gate_stage2: first_row_2 in_range_2 k_centre_2 and 5 more,53,44,1.0000,0.0000,0.465,0.005
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,u_gate_stage3: cost in_range_3 prev_min and 1 more,44,44,1.0000,0.0000,0.472,0.002
gate,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,u_gate_stage4: cost_loop prev_min_loop use_left,43,43,1.0000,0.0000,0.439,0.003
gate,u_core.g_pair[0].u_pair.g_lane[1].u_screen,u_gate_bound: out_bound,24,24,0.9601,0.9603,0.191,0.261
gate,u_core.g_pair[0].u_pair.g_lane[1].u_screen,u_gate_distance: distance_q,16,16,0.9928,0.9939,0.127,0.174
gate,u_core.g_pair[0].u_pair.g_lane[1].u_screen,u_gate_square: square_hh_q square_hl_q square_ll_q,48,39,0.9928,0.9939,0.296,0.364
gate,u_core.g_pair[0].u_pair.g_lane[1].u_screen,u_gate_term: term_q,18,18,0.9928,0.9939,0.140,0.200
gate,u_core.g_pair[0].u_pair.u_env_ram.u_bist,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.003,0.006
gate,u_core.g_pair[0].u_pair.u_env_ram,u_gate_read: rdata,64,64,0.9601,0.9603,0.442,0.581
gate,u_core.g_pair[0].u_pair,u_gate_bound: verdict_bound,48,48,0.0075,0.0075,0.006,0.061
gate,u_core.g_pair[0].u_pair,u_gate_dtw_bus: in_c in_first_row in_in_range and 1 more,22,22,1.0000,0.0000,0.196,0.002
gate,u_core.g_pair[0].u_pair,u_gate_env_data: wdata,64,65,0.0000,0.0000,0.007,0.015
gate,u_core.g_pair[0].u_pair,u_gate_pass: in_z verdict_bank,17,17,0.9601,0.9603,0.256,0.256
gate,u_core.g_pair[0].u_pair,u_gate_query_addr: addr,8,8,1.0000,0.0000,0.077,0.002
gate,u_core.g_pair[0].u_pair,u_gate_query_data: wdata,32,32,0.0000,0.0000,0.003,0.004
gate,u_core.g_pair[0].u_pair,u_gate_reply: host_rdata,64,64,0.0000,0.0000,0.025,0.132
gate,u_core.g_pair[0].u_pair.u_query_ram.u_bist,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.003,0.002
gate,u_core.g_pair[0].u_pair.u_query_ram,u_gate_read: in_q in_q,32,32,0.9755,0.0000,0.307,0.009
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw.g_row[1],u_gate_row: row_next,48,48,1.0000,0.0000,0.460,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw.g_row[3],u_gate_row: row_next,48,48,1.0000,0.0000,0.464,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw.g_row[5],u_gate_row: row_next,48,48,1.0000,0.0000,0.469,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw.g_row[7],u_gate_row: row_next,48,48,1.0000,0.0000,0.473,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw.g_row[9],u_gate_row: row_buffer row_next,48,48,1.0000,0.0000,0.498,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,u_gate_distance: out_distance,24,24,0.0006,0.0000,0.060,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,u_gate_recurrence: base distance,48,48,1.0000,0.0000,0.499,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,u_gate_stage1: abs_diff first_row_1 in_range_1 and 3 more,21,21,1.0000,0.0000,0.301,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,u_gate_stage2: first_row_2 in_range_2 k_centre_2 and 5 more,53,44,1.0000,0.0000,0.460,0.007
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,u_gate_stage3: cost in_range_3 prev_min and 1 more,44,44,1.0000,0.0000,0.472,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,u_gate_stage4: cost_loop prev_min_loop use_left,43,43,1.0000,0.0000,0.434,0.002
gate,u_core.g_pair[1].u_pair.g_lane[0].u_screen,u_gate_bound: out_bound,24,24,0.9601,0.9603,0.184,0.228
gate,u_core.g_pair[1].u_pair.g_lane[0].u_screen,u_gate_distance: distance_q,16,16,0.9928,0.9939,0.125,0.171
gate,u_core.g_pair[1].u_pair.g_lane[0].u_screen,u_gate_square: square_hh_q square_hl_q square_ll_q,48,39,0.9928,0.9939,0.318,0.393
gate,u_core.g_pair[1].u_pair.g_lane[0].u_screen,u_gate_term: term_q,18,18,0.9928,0.9939,0.142,0.203
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw.g_row[1],u_gate_row: row_next,48,48,1.0000,0.0000,0.477,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw.g_row[3],u_gate_row: row_next,48,48,1.0000,0.0000,0.463,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw.g_row[5],u_gate_row: row_next,48,48,1.0000,0.0000,0.468,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw.g_row[7],u_gate_row: row_next,48,48,1.0000,0.0000,0.477,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw.g_row[9],u_gate_row: row_buffer row_next,48,48,1.0000,0.0000,0.486,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,u_gate_distance: out_distance,24,24,0.0006,0.0000,0.061,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,u_gate_recurrence: base distance,48,48,1.0000,0.0000,0.506,0.005
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,u_gate_stage1: abs_diff first_row_1 in_range_1 and 3 more,21,21,1.0000,0.0000,0.286,0.002
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,u_gate_stage2: first_row_2 in_range_2 k_centre_2 and 5 more,53,44,1.0000,0.0000,0.460,0.003
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,u_gate_stage3: cost in_range_3 prev_min and 1 more,44,44,1.0000,0.0000,0.457,0.003
gate,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,u_gate_stage4: cost_loop prev_min_loop use_left,43,43,1.0000,0.0000,0.437,0.003
gate,u_core.g_pair[1].u_pair.g_lane[1].u_screen,u_gate_bound: out_bound,24,24,0.9601,0.9603,0.182,0.214
gate,u_core.g_pair[1].u_pair.g_lane[1].u_screen,u_gate_distance: distance_q,16,16,0.9928,0.9939,0.130,0.172
gate,u_core.g_pair[1].u_pair.g_lane[1].u_screen,u_gate_square: square_hh_q square_hl_q square_ll_q,48,39,0.9928,0.9939,0.316,0.394
gate,u_core.g_pair[1].u_pair.g_lane[1].u_screen,u_gate_term: term_q,18,18,0.9928,0.9939,0.147,0.206
gate,u_core.g_pair[1].u_pair.u_env_ram.u_bist,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.007,0.006
gate,u_core.g_pair[1].u_pair.u_env_ram,u_gate_read: rdata,64,64,0.9601,0.9603,0.476,0.586
gate,u_core.g_pair[1].u_pair,u_gate_bound: verdict_bound,48,48,0.0075,0.0075,0.005,0.063
gate,u_core.g_pair[1].u_pair,u_gate_dtw_bus: in_c in_first_row in_in_range and 1 more,22,22,1.0000,0.0000,0.215,0.002
gate,u_core.g_pair[1].u_pair,u_gate_env_data: wdata,64,64,0.0000,0.0000,0.004,0.020
gate,u_core.g_pair[1].u_pair,u_gate_pass: in_z verdict_bank,17,17,0.9601,0.9603,0.236,0.235
gate,u_core.g_pair[1].u_pair,u_gate_query_addr: addr,8,8,1.0000,0.0000,0.073,0.003
gate,u_core.g_pair[1].u_pair,u_gate_query_data: wdata,32,32,0.0000,0.0000,0.015,0.005
gate,u_core.g_pair[1].u_pair,u_gate_reply: host_rdata,64,64,0.0000,0.0000,0.028,0.125
gate,u_core.g_pair[1].u_pair.u_query_ram.u_bist,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.009,0.008
gate,u_core.g_pair[1].u_pair.u_query_ram,u_gate_read: in_q in_q,32,32,0.9755,0.0000,0.324,0.010
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw.g_row[1],u_gate_row: row_next,48,48,1.0000,0.0000,0.466,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw.g_row[3],u_gate_row: row_next,48,48,1.0000,0.0000,0.477,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw.g_row[5],u_gate_row: row_next,48,48,1.0000,0.0000,0.473,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw.g_row[7],u_gate_row: row_next,48,48,1.0000,0.0000,0.468,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw.g_row[9],u_gate_row: row_buffer row_next,48,48,1.0000,0.0000,0.482,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,u_gate_distance: out_distance,24,24,0.0006,0.0000,0.052,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,u_gate_recurrence: base distance,48,48,1.0000,0.0000,0.491,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,u_gate_stage1: abs_diff first_row_1 in_range_1 and 3 more,21,21,1.0000,0.0000,0.228,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,u_gate_stage2: first_row_2 in_range_2 k_centre_2 and 5 more,53,44,1.0000,0.0000,0.441,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,u_gate_stage3: cost in_range_3 prev_min and 1 more,44,44,1.0000,0.0000,0.461,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,u_gate_stage4: cost_loop prev_min_loop use_left,43,43,1.0000,0.0000,0.447,0.002
gate,u_core.g_pair[2].u_pair.g_lane[0].u_screen,u_gate_bound: out_bound,24,24,0.9601,0.9603,0.180,0.238
gate,u_core.g_pair[2].u_pair.g_lane[0].u_screen,u_gate_distance: distance_q,16,16,0.9928,0.9939,0.120,0.170
gate,u_core.g_pair[2].u_pair.g_lane[0].u_screen,u_gate_square: square_hh_q square_hl_q square_ll_q,48,39,0.9928,0.9939,0.300,0.381
gate,u_core.g_pair[2].u_pair.g_lane[0].u_screen,u_gate_term: term_q,18,18,0.9928,0.9939,0.137,0.177
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw.g_row[1],u_gate_row: row_next,48,48,1.0000,0.0000,0.488,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw.g_row[3],u_gate_row: row_next,48,48,1.0000,0.0000,0.487,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw.g_row[5],u_gate_row: row_next,48,48,1.0000,0.0000,0.472,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw.g_row[7],u_gate_row: row_next,48,48,1.0000,0.0000,0.476,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw.g_row[9],u_gate_row: row_buffer row_next,48,48,1.0000,0.0000,0.481,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,u_gate_distance: out_distance,24,24,0.0006,0.0000,0.055,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,u_gate_recurrence: base distance,48,48,1.0000,0.0000,0.510,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,u_gate_stage1: abs_diff first_row_1 in_range_1 and 3 more,21,21,1.0000,0.0000,0.230,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,u_gate_stage2: first_row_2 in_range_2 k_centre_2 and 5 more,53,44,1.0000,0.0000,0.458,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,u_gate_stage3: cost in_range_3 prev_min and 1 more,44,44,1.0000,0.0000,0.462,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,u_gate_stage4: cost_loop prev_min_loop use_left,43,43,1.0000,0.0000,0.441,0.002
gate,u_core.g_pair[2].u_pair.g_lane[1].u_screen,u_gate_bound: out_bound,24,24,0.9601,0.9603,0.192,0.245
gate,u_core.g_pair[2].u_pair.g_lane[1].u_screen,u_gate_distance: distance_q,16,16,0.9928,0.9939,0.117,0.172
gate,u_core.g_pair[2].u_pair.g_lane[1].u_screen,u_gate_square: square_hh_q square_hl_q square_ll_q,48,39,0.9928,0.9939,0.300,0.384
gate,u_core.g_pair[2].u_pair.g_lane[1].u_screen,u_gate_term: term_q,18,18,0.9928,0.9939,0.138,0.177
gate,u_core.g_pair[2].u_pair.u_env_ram.u_bist,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.002,0.002
gate,u_core.g_pair[2].u_pair.u_env_ram,u_gate_read: rdata,64,64,0.9601,0.9603,0.472,0.633
gate,u_core.g_pair[2].u_pair,u_gate_bound: verdict_bound,48,48,0.0075,0.0075,0.005,0.060
gate,u_core.g_pair[2].u_pair,u_gate_dtw_bus: in_c in_first_row in_in_range and 1 more,22,22,1.0000,0.0000,0.171,0.002
gate,u_core.g_pair[2].u_pair,u_gate_env_data: wdata,64,64,0.0000,0.0000,0.012,0.017
gate,u_core.g_pair[2].u_pair,u_gate_pass: in_z verdict_bank,17,17,0.9601,0.9603,0.295,0.292
gate,u_core.g_pair[2].u_pair,u_gate_query_addr: addr,8,8,1.0000,0.0000,0.082,0.002
gate,u_core.g_pair[2].u_pair,u_gate_query_data: wdata,32,32,0.0000,0.0000,0.025,0.007
gate,u_core.g_pair[2].u_pair,u_gate_reply: host_rdata,64,64,0.0000,0.0000,0.033,0.149
gate,u_core.g_pair[2].u_pair.u_query_ram.u_bist,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.002,0.002
gate,u_core.g_pair[2].u_pair.u_query_ram,u_gate_read: in_q in_q,32,32,0.9755,0.0000,0.347,0.002
gate,u_core.u_mbist,u_gate_bus: bist_addr bist_expect bist_mode and 4 more,21,21,0.0000,0.0000,0.006,0.005
gate,u_core.u_normalizer,u_gate_accumulator: acc flat_q variance and 1 more,39,39,0.5164,0.5265,0.152,0.155
gate,u_core.u_normalizer,u_gate_intake: emit leave_zero new_sample and 2 more,38,38,0.4911,0.4810,0.141,0.139
gate,u_core.u_normalizer,u_gate_multiplier: multiplicand multiplier subtract,57,57,0.5164,0.5265,0.253,0.258
gate,u_core.u_normalizer,u_gate_pass_end: start_bank start_end,33,33,0.5164,0.5265,0.132,0.136
gate,u_core.u_normalizer,u_gate_scaling: start_recip start_shift start_sum,42,42,0.5164,0.5265,0.161,0.165
gate,u_core.u_normalizer,u_gate_sums: sum sum_squares,49,49,0.5164,0.5265,0.178,0.182
gate,u_core.u_normalizer.u_history_ram.u_bist_a,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.003,0.003
gate,u_core.u_normalizer.u_history_ram.u_bist_b,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.003,0.003
gate,u_core.u_normalizer.u_history_ram,u_gate_read_a: rdata,16,16,0.0150,0.0150,0.006,0.006
gate,u_core.u_normalizer.u_history_ram,u_gate_read_b: rdata,16,16,0.9601,0.9603,0.211,0.211
gate,u_core.u_normalizer.u_isqrt,u_gate_root: recip rest root,54,54,0.2851,0.2925,0.145,0.149
gate,u_core.u_normalizer.u_isqrt,u_gate_work: scale work,41,41,0.2851,0.2925,0.116,0.119
gate,u_core.u_queue.g_bound[0],u_gate_bound: verdict_bound_q,48,48,0.0525,0.0525,0.021,0.020
gate,u_core.u_queue.g_bound[2],u_gate_bound: verdict_bound_q,48,48,0.0525,0.0525,0.022,0.022
gate,u_core.u_queue.g_bound[4],u_gate_bound: verdict_bound_q,48,48,0.0525,0.0525,0.021,0.020
gate,u_core.u_queue.g_slot[0],u_gate_slot: slot_bank slot_complete slot_distance and 3 more,71,71,0.0156,0.0150,0.012,0.012
gate,u_core.u_queue.g_slot[1],u_gate_slot: slot_bank slot_complete slot_distance and 3 more,71,71,0.0156,0.0150,0.012,0.012
gate,u_core.u_queue.g_write[0],u_gate_write: diag_index write_index write_z,46,46,0.9979,0.9989,0.533,0.533
gate,u_core.u_queue.g_write[2],u_gate_write: write_index write_z,46,46,0.9979,0.9989,0.500,0.497
gate,u_core.u_queue.g_write[4],u_gate_write: write_index write_z,46,46,0.9979,0.9989,0.615,0.599
gate,u_core.u_queue,u_gate_diag_query: diag_query_q,96,96,0.0000,0.0000,0.006,0.003
gate,u_core.u_queue,u_gate_diag_sum: own_sum prev_sum,84,84,0.0000,0.0000,0.008,0.018
gate,u_core.u_queue,u_gate_diag_tag: diag_read_lanes diag_read_prev_ok diag_read_prev_slot and 6 more,24,24,0.0218,0.0220,0.011,0.009
gate,u_core.u_queue,u_gate_done: done_bank done_end done_mask,39,39,0.0156,0.0150,0.008,0.008
gate,u_core.u_queue,u_gate_key: event_key mask_summed own_distance and 1 more,39,39,0.0525,0.0525,0.019,0.019
gate,u_core.u_queue,u_gate_minimum: group_min,48,48,0.0525,0.0525,0.022,0.022
gate,u_core.u_queue,u_gate_read_port: b_addr,8,8,0.0769,0.0000,0.017,0.005
gate,u_core.u_queue,u_gate_sequencer: dtw_c dtw_k dtw_read_addr and 4 more,48,48,1.0000,0.0000,0.471,0.018
gate,u_core.u_queue,u_gate_write_input: pass_index_q pass_z_q,23,23,0.9979,0.9989,0.243,0.244
gate,u_core.u_queue,u_gate_write_port: a_addr a_wdata,24,24,0.0747,0.9603,0.078,0.271
gate,u_core.u_queue.u_queue_ram.u_bist_a,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.004,0.002
gate,u_core.u_queue.u_queue_ram.u_bist_b,u_gate_stage: addr_q expect_pipe expect_q and 3 more,14,14,0.0000,0.0000,0.003,0.003
gate,u_core.u_queue.u_queue_ram,u_gate_read_a: rdata,16,16,0.0747,0.9603,0.024,0.150
gate,u_core.u_queue.u_queue_ram,u_gate_read_b: rdata,16,16,0.0769,0.0000,0.024,0.003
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
gate,u_core.u_regfile.g_write_data[0],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.003,0.003
gate,u_core.u_regfile.g_write_data[1],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_write_data[2],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_write_data[3],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_write_data[4],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.003,0.003
gate,u_core.u_regfile.g_write_data[5],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile.g_write_data[6],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.002,0.003
gate,u_core.u_regfile.g_write_data[7],u_gate_write_data: host_wdata,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_regfile,u_gate_host: host_addr,8,8,0.0000,0.0000,0.002,0.002
gate,u_core.u_reporter.g_distance[0],u_gate_distance: distance,48,48,0.0006,0.0000,0.002,0.002
gate,u_core.u_reporter.g_distance[1],u_gate_distance: distance,48,48,0.0006,0.0000,0.004,0.002
gate,u_core.u_reporter.g_distance[2],u_gate_distance: distance,48,48,0.0006,0.0000,0.004,0.002
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[0],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.004
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[1],u_gate_entry: storage,61,61,0.0004,0.0000,0.004,0.003
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[2],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.004
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[3],u_gate_entry: storage,61,61,0.0004,0.0000,0.004,0.006
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[4],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.005
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[5],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.004
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[6],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.005
gate,u_core.u_reporter.u_fifo.g_gated_storage.g_entry[7],u_gate_entry: storage,61,61,0.0004,0.0000,0.003,0.004
gate,u_core.u_reporter,u_gate_record: write_data,33,33,0.0006,0.0000,0.002,0.005
condition,u_core.u_regfile,read_byte_select read_is_thresh read_memory and 5 more,42,42,0.0001,0.0000,0.245,0.242
condition,u_core.u_queue,pass_end,32,32,0.0075,0.0075,0.171,0.174
condition,u_core.u_regfile,sample_index,32,32,0.0075,0.0074,0.171,0.174
condition,u_core.u_regfile,index_snapshot,24,24,0.0000,0.0000,0.137,0.137
condition,u_core.u_normalizer,diff_sum,19,19,0.0075,0.0075,0.091,0.092
condition,u_core.u_normalizer,product_recip,18,18,0.0075,0.0075,0.085,0.086
condition,u_core.g_pair[0].u_pair,pass_z,16,16,0.9601,0.9603,0.167,0.165
condition,u_core.u_regfile,cand_drop_count,16,16,0.0069,0.0000,0.080,0.092
condition,u_core.u_regfile,candidate_count,16,16,0.0006,0.0000,0.085,0.092
condition,u_core.u_regfile,flat_count,16,16,0.0000,0.0000,0.092,0.092
condition,u_core.u_regfile,overrun_count,16,16,0.0000,0.0000,0.092,0.092
condition,u_core.u_regfile,record_drop_count,16,16,0.0000,0.0000,0.092,0.092
condition,u_core.u_regfile,env_pair req_addr,16,16,0.0001,0.0000,0.092,0.092
condition,u_core.u_queue,event_mask event_mask_1,12,12,1.0000,1.0000,0.070,0.070
condition,u_core.u_spi,rx_byte rx_start,9,9,0.0001,0.0000,0.052,0.052
condition,u_core.u_spi,tx_hold in,9,9,0.0001,0.0000,0.053,0.055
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
condition,u_core.u_reporter.u_fifo,in write_binary,8,8,0.0035,0.0000,0.036,0.049
condition,u_core.u_spi,tx_byte,8,8,0.0001,0.0000,0.049,0.050
every cycle,u_core.u_normalizer,busy diff_first diff_last and 17 more,145,145,1.0000,1.0000,1.105,1.100
every cycle,u_core.u_queue,busy cand_drop cand_start and 32 more,63,63,1.0000,1.0000,0.364,0.372
every cycle,u_core.g_pair[0].u_pair,dtw_final dtw_first_row dtw_in_range and 16 more,23,23,1.0000,1.0000,0.137,0.136
every cycle,u_core.u_regfile,ctrl_clear ctrl_irq_overrun flat and 13 more,20,20,1.0000,1.0000,0.116,0.116
every cycle,u_core.g_pair[0].u_pair.g_lane[0].u_screen,clear_q first_pipe in_first and 6 more,15,15,1.0000,1.0000,0.087,0.090
every cycle,u_core.g_pair[1].u_pair.g_lane[0].u_screen,clear_q first_pipe in_first and 6 more,15,15,1.0000,1.0000,0.087,0.088
every cycle,u_core.g_pair[2].u_pair.g_lane[0].u_screen,clear_q first_pipe in_first and 6 more,15,15,1.0000,1.0000,0.088,0.089
every cycle,u_core.g_pair[1].u_pair,host_read_env host_read_query host_write_env and 4 more,11,11,1.0000,1.0000,0.065,0.064
every cycle,u_core.g_pair[2].u_pair,host_read_env host_read_query host_write_env and 4 more,11,11,1.0000,1.0000,0.064,0.064
every cycle,u_core.g_pair[0].u_pair.g_lane[1].u_screen,first_pipe last_pipe out_valid and 1 more,10,10,1.0000,1.0000,0.058,0.062
every cycle,u_core.g_pair[0].u_pair.u_env_ram,addr en we,10,10,1.0000,1.0000,0.065,0.065
every cycle,u_core.g_pair[1].u_pair.g_lane[1].u_screen,first_pipe last_pipe out_valid and 1 more,10,10,1.0000,1.0000,0.058,0.058
every cycle,u_core.g_pair[1].u_pair.u_env_ram,addr en we,10,10,1.0000,1.0000,0.074,0.075
every cycle,u_core.g_pair[2].u_pair.g_lane[1].u_screen,first_pipe last_pipe out_valid and 1 more,10,10,1.0000,1.0000,0.060,0.059
every cycle,u_core.g_pair[2].u_pair.u_env_ram,addr en we,10,10,1.0000,1.0000,0.063,0.068
every cycle,u_core.g_pair[0].u_pair.u_env_ram.u_bist,access_q bist_clear bist_re and 5 more,9,9,1.0000,1.0000,0.054,0.054
every cycle,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,final_pipe in_final in_open and 2 more,8,8,1.0000,1.0000,0.050,0.048
every cycle,u_core.u_reporter.u_fifo.u_read_gray_sync,meta out,8,8,1.0000,1.0000,0.035,0.048
every cycle,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,final_pipe in_final in_open and 1 more,7,7,1.0000,1.0000,0.042,0.040
every cycle,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,final_pipe in_final in_open and 1 more,7,7,1.0000,1.0000,0.040,0.040
every cycle,u_core.u_sample_fifo.u_fifo.u_write_gray_sync,meta out,6,6,1.0000,1.0000,0.026,0.026
every cycle,u_core.g_pair[0].u_pair.u_query_ram.u_bist,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.030,0.029
every cycle,u_core.g_pair[1].u_pair.u_env_ram.u_bist,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.033,0.033
every cycle,u_core.g_pair[1].u_pair.u_query_ram.u_bist,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.031,0.033
every cycle,u_core.g_pair[2].u_pair.u_env_ram.u_bist,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.034,0.034
every cycle,u_core.g_pair[2].u_pair.u_query_ram.u_bist,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.029,0.030
every cycle,u_core.u_normalizer.u_history_ram.u_bist_a,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.029,0.029
every cycle,u_core.u_normalizer.u_history_ram.u_bist_b,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.029,0.029
every cycle,u_core.u_queue.u_queue_ram.u_bist_a,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.030,0.029
every cycle,u_core.u_queue.u_queue_ram.u_bist_b,access_q check_pipe check_q and 1 more,5,5,1.0000,1.0000,0.031,0.030
every cycle,u_core.u_reporter,clear_q owed,5,5,1.0000,1.0000,0.029,0.029
every cycle,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,final_pipe,4,4,1.0000,1.0000,0.024,0.024
every cycle,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,final_pipe,4,4,1.0000,1.0000,0.026,0.023
every cycle,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,final_pipe,4,4,1.0000,1.0000,0.023,0.023
every cycle,u_core.u_mbist,enable_seen mbist_exit mbist_request,3,3,1.0000,1.0000,0.017,0.017
every cycle,u_core.u_spi,rx_seen rx_valid tx_load,3,3,1.0000,1.0000,0.017,0.017
every cycle,u_core.g_pair[0].u_pair.u_query_ram,en we,2,2,1.0000,1.0000,0.011,0.011
every cycle,u_core.g_pair[1].u_pair.u_query_ram,en we,2,2,1.0000,1.0000,0.012,0.011
every cycle,u_core.g_pair[2].u_pair.u_query_ram,en we,2,2,1.0000,1.0000,0.012,0.011
every cycle,u_core.u_core_reset,held meta,2,2,1.0000,1.0000,0.012,0.012
every cycle,u_core.u_mbist.u_enable_sync,meta out,2,2,1.0000,1.0000,0.011,0.013
every cycle,u_core.u_normalizer.u_history_ram,a_en a_we,2,2,1.0000,1.0000,0.012,0.012
every cycle,u_core.u_queue.u_queue_ram,a_en b_en,2,2,1.0000,1.0000,0.013,0.011
every cycle,u_core.u_sample_fifo.u_overrun_sync,meta out,2,2,1.0000,1.0000,0.011,0.011
every cycle,u_core.u_spi.u_rx_sync,meta out,2,2,1.0000,1.0000,0.012,0.012
every cycle,u_core.g_pair[0].u_pair.g_lane[0].u_dtw.u_gate_distance,enable,1,1,1.0000,1.0000,0.007,0.007
every cycle,u_core.g_pair[0].u_pair.g_lane[1].u_dtw.u_gate_distance,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[0].u_pair.u_env_ram.u_bist.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[0].u_pair.u_env_ram.u_gate_read,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[0].u_pair.u_gate_env_data,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[0].u_pair.u_query_ram.u_bist.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.007
every cycle,u_core.g_pair[0].u_pair.u_query_ram.u_gate_read,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[1].u_pair.g_lane[0].u_dtw.u_gate_distance,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[1].u_pair.g_lane[1].u_dtw.u_gate_distance,enable,1,1,1.0000,1.0000,0.007,0.006
every cycle,u_core.g_pair[1].u_pair.u_env_ram.u_bist.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[1].u_pair.u_env_ram.u_gate_read,enable,1,1,1.0000,1.0000,0.006,0.007
every cycle,u_core.g_pair[1].u_pair.u_gate_env_data,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[1].u_pair.u_query_ram.u_bist.u_gate_stage,enable,1,1,1.0000,1.0000,0.007,0.007
every cycle,u_core.g_pair[1].u_pair.u_query_ram.u_gate_read,enable,1,1,1.0000,1.0000,0.007,0.006
every cycle,u_core.g_pair[2].u_pair.g_lane[0].u_dtw.u_gate_distance,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[2].u_pair.g_lane[1].u_dtw.u_gate_distance,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[2].u_pair.u_env_ram.u_bist.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[2].u_pair.u_env_ram.u_gate_read,enable,1,1,1.0000,1.0000,0.008,0.008
every cycle,u_core.g_pair[2].u_pair.u_gate_env_data,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[2].u_pair.u_query_ram.u_bist.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.g_pair[2].u_pair.u_query_ram.u_gate_read,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_normalizer.u_history_ram.u_bist_a.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_normalizer.u_history_ram.u_bist_b.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_normalizer.u_history_ram.u_gate_read_a,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_normalizer.u_history_ram.u_gate_read_b,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_normalizer.u_isqrt,done,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_queue.u_queue_ram.u_bist_a.u_gate_stage,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_queue.u_queue_ram.u_bist_b.u_gate_stage,enable,1,1,1.0000,1.0000,0.007,0.007
every cycle,u_core.u_queue.u_queue_ram.u_gate_read_a,enable,1,1,1.0000,1.0000,0.007,0.006
every cycle,u_core.u_queue.u_queue_ram.u_gate_read_b,enable,1,1,1.0000,1.0000,0.007,0.006
every cycle,u_core.u_reporter.g_distance[0].u_gate_distance,enable,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_sample_fifo,overrun_seen,1,1,1.0000,1.0000,0.006,0.006
