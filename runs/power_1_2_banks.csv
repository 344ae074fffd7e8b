load,unit,registers,flip_flops,placed,virus_duty,idle_duty,virus_mw,idle_mw
condition,u_core.u_normalizer,start_bank start_end start_recip and 2 more,75,75,0.0044,0.0075,0.371,0.386
condition,u_core.g_pair[0].u_pair,verdict_bound,48,48,0.0044,0.0075,0.275,0.237
condition,u_core.g_pair[1].u_pair,verdict_bound,48,48,0.0044,0.0075,0.280,0.242
condition,u_core.g_pair[2].u_pair,verdict_bound,48,48,0.0044,0.0075,0.278,0.232
condition,u_core.u_regfile,read_byte_select read_is_thresh read_memory and 5 more,42,42,0.0013,0.0000,0.204,0.241
condition,u_core.u_queue,done_bank done_end done_mask,39,39,0.0004,0.0000,0.207,0.224
condition,u_core.u_normalizer,multiplicand,37,37,0.1366,0.1962,0.195,0.203
condition,u_core.u_normalizer,acc variance,37,37,0.0783,0.1174,0.173,0.178
condition,u_core.u_normalizer.u_isqrt,work,36,36,0.0837,0.1500,0.209,0.212
condition,u_core.u_reporter.u_fifo,write_data,33,33,0.0004,0.0000,0.178,0.189
condition,u_core.g_pair[0].u_pair,host_rdata,32,32,0.0000,0.0000,0.189,0.192
condition,u_core.g_pair[0].u_pair,host_rdata,32,32,0.0000,0.0000,0.185,0.194
condition,u_core.g_pair[1].u_pair,host_rdata,32,32,0.0000,0.0000,0.189,0.188
condition,u_core.g_pair[1].u_pair,host_rdata,32,32,0.0000,0.0000,0.184,0.188
condition,u_core.g_pair[2].u_pair,host_rdata,32,32,0.0000,0.0000,0.186,0.185
condition,u_core.g_pair[2].u_pair,host_rdata,32,32,0.0000,0.0000,0.183,0.183
condition,u_core.u_queue,pass_end,32,32,0.0044,0.0075,0.172,0.174
condition,u_core.u_regfile,sample_index,32,32,0.0063,0.0074,0.171,0.174
condition,u_core.u_normalizer,sum_squares,30,30,0.0063,0.0075,0.137,0.140
condition,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,out_distance,24,24,0.0004,0.0000,0.119,0.148
condition,u_core.g_pair[0].u_pair.g_lane[0].u_screen,out_bound,24,24,0.5641,0.9603,0.138,0.168
condition,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,out_distance,24,24,0.0004,0.0000,0.125,0.151
condition,u_core.g_pair[0].u_pair.g_lane[1].u_screen,out_bound,24,24,0.5641,0.9603,0.137,0.171
condition,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,out_distance,24,24,0.0004,0.0000,0.118,0.145
condition,u_core.g_pair[1].u_pair.g_lane[0].u_screen,out_bound,24,24,0.5641,0.9603,0.138,0.164
condition,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,out_distance,24,24,0.0004,0.0000,0.116,0.138
condition,u_core.g_pair[1].u_pair.g_lane[1].u_screen,out_bound,24,24,0.5641,0.9603,0.138,0.165
condition,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,out_distance,24,24,0.0004,0.0000,0.118,0.137
condition,u_core.g_pair[2].u_pair.g_lane[0].u_screen,out_bound,24,24,0.5641,0.9603,0.138,0.167
condition,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,out_distance,24,24,0.0004,0.0000,0.120,0.138
condition,u_core.g_pair[2].u_pair.g_lane[1].u_screen,out_bound,24,24,0.5641,0.9603,0.138,0.167
condition,u_core.u_regfile,index_snapshot,24,24,0.0000,0.0000,0.137,0.138
condition,u_core.u_normalizer,diff_sum,19,19,0.0044,0.0075,0.086,0.090
condition,u_core.u_normalizer,multiplier,19,19,0.1366,0.1962,0.105,0.113
condition,u_core.u_normalizer,sum,19,19,0.0063,0.0075,0.087,0.093
condition,u_core.u_normalizer,product_recip,18,18,0.0044,0.0075,0.083,0.086
condition,u_core.u_normalizer.u_isqrt,recip,18,18,0.0837,0.1425,0.086,0.091
condition,u_core.u_normalizer.u_isqrt,rest,18,18,0.1631,0.2775,0.093,0.098
condition,u_core.u_normalizer.u_isqrt,root,18,18,0.0837,0.1425,0.090,0.093
condition,u_core.g_pair[0].u_pair,dtw_c,16,16,0.0462,0.0000,0.078,0.094
condition,u_core.g_pair[0].u_pair,pass_z,16,16,0.5641,0.9603,0.113,0.136
condition,u_core.u_normalizer.u_history_ram,a_wdata,16,16,0.0063,0.0075,0.072,0.073
condition,u_core.u_regfile,cand_drop_count,16,16,0.0040,0.0000,0.082,0.092
condition,u_core.u_regfile,candidate_count,16,16,0.0004,0.0000,0.087,0.093
condition,u_core.u_regfile,flat_count,16,16,0.0000,0.0000,0.092,0.092
condition,u_core.u_regfile,overrun_count,16,16,0.0000,0.0000,0.092,0.092
condition,u_core.u_regfile,record_drop_count,16,16,0.0000,0.0000,0.092,0.092
condition,u_core.u_regfile,env_pair req_addr,16,16,0.0020,0.0000,0.087,0.092
condition,u_core.u_normalizer,emit leave_zero new_sample,14,14,0.0063,0.0074,0.062,0.065
condition,u_core.u_queue,event_mask event_mask_1,12,12,1.0000,1.0000,0.056,0.070
condition,u_core.u_spi,rx_byte rx_start,9,9,0.0029,0.0000,0.050,0.051
condition,u_core.u_spi,tx_hold in,9,9,0.0013,0.0000,0.050,0.052
condition,u_core.g_pair[0].u_pair,host_addr,8,8,0.0000,0.0000,0.048,0.047
condition,u_core.g_pair[0].u_pair,host_wdata,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.g_pair[0].u_pair,host_wdata,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.g_pair[0].u_pair,host_wdata,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.g_pair[0].u_pair,host_wdata,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.g_pair[0].u_pair,host_wdata,8,8,0.0000,0.0000,0.047,0.047
condition,u_core.g_pair[0].u_pair,host_wdata,8,8,0.0000,0.0000,0.049,0.047
condition,u_core.g_pair[0].u_pair,host_wdata,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.g_pair[0].u_pair,host_wdata,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.g_pair[0].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[0].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[0].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[0].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[0].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[0].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[0].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[0].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[0].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[0].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[0].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[0].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[0].u_pair.u_env_ram.u_bist,bist_addr,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.g_pair[1].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[1].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[1].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[1].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[1].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[1].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[1].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[1].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[1].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[1].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[1].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[1].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[2].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[2].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[2].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[2].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[2].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[2].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[2].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[2].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[2].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[2].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[2].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.g_pair[2].u_pair,thresholds,8,8,0.0000,0.0000,0.045,0.046
condition,u_core.u_mbist,address,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.u_normalizer.u_history_ram,b_addr,8,8,0.5685,0.9678,0.045,0.050
condition,u_core.u_regfile,cand_drop_snapshot,8,8,0.0001,0.0000,0.046,0.046
condition,u_core.u_regfile,candidate_snapshot,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.u_regfile,flat_snapshot,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.u_regfile,floor_value,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.u_regfile,floor_value,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.u_regfile,floor_value,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.u_regfile,floor_value,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.u_regfile,frame_addr,8,8,0.0021,0.0000,0.044,0.046
condition,u_core.u_regfile,frame_addr,8,8,0.0024,0.0000,0.046,0.046
condition,u_core.u_regfile,frame_command,8,8,0.0004,0.0000,0.047,0.046
condition,u_core.u_regfile,overrun_snapshot,8,8,0.0000,0.0000,0.046,0.046
condition,u_core.u_regfile,read_register_byte,8,8,0.0013,0.0000,0.045,0.046
condition,u_core.u_regfile,record_drop_snapshot,8,8,0.0001,0.0000,0.046,0.046
condition,u_core.u_regfile,req_data,8,8,0.0007,0.0000,0.045,0.046
condition,u_core.u_reporter.u_fifo,in write_binary,8,8,0.0022,0.0000,0.038,0.046
condition,u_core.u_spi,tx_byte,8,8,0.0013,0.0000,0.045,0.046
every cycle,u_core.g_pair[0].u_pair.g_lane[0].u_dtw,abs_diff base cost and 30 more,495,486,1.0000,1.0000,3.259,2.859
every cycle,u_core.g_pair[1].u_pair.g_lane[0].u_dtw,abs_diff base cost and 29 more,494,485,1.0000,1.0000,3.264,2.829
every cycle,u_core.g_pair[2].u_pair.g_lane[0].u_dtw,abs_diff base cost and 29 more,494,485,1.0000,1.0000,3.241,2.783
every cycle,u_core.g_pair[0].u_pair.g_lane[1].u_dtw,abs_diff base cost and 23 more,470,461,1.0000,1.0000,3.116,2.677
every cycle,u_core.g_pair[1].u_pair.g_lane[1].u_dtw,abs_diff base cost and 23 more,470,461,1.0000,1.0000,3.104,2.680
every cycle,u_core.g_pair[2].u_pair.g_lane[1].u_dtw,abs_diff base cost and 23 more,470,461,1.0000,1.0000,3.104,2.648
every cycle,u_core.u_queue,busy cand_drop cand_start and 51 more,457,457,1.0000,1.0000,2.677,2.865
every cycle,u_core.u_normalizer,busy diff_first diff_last and 17 more,145,145,1.0000,1.0000,0.927,1.091
every cycle,u_core.g_pair[0].u_pair.g_lane[0].u_screen,distance_q first_pipe in_first and 10 more,111,102,1.0000,1.0000,0.612,0.808
every cycle,u_core.g_pair[1].u_pair.g_lane[0].u_screen,distance_q first_pipe in_first and 10 more,111,102,1.0000,1.0000,0.613,0.833
every cycle,u_core.g_pair[2].u_pair.g_lane[0].u_screen,distance_q first_pipe in_first and 10 more,111,102,1.0000,1.0000,0.613,0.807
every cycle,u_core.g_pair[0].u_pair.g_lane[1].u_screen,distance_q first_pipe last_pipe and 5 more,91,79,1.0000,1.0000,0.455,0.641
every cycle,u_core.g_pair[1].u_pair.g_lane[1].u_screen,distance_q first_pipe last_pipe and 5 more,91,79,1.0000,1.0000,0.459,0.630
every cycle,u_core.g_pair[2].u_pair.g_lane[1].u_screen,distance_q first_pipe last_pipe and 5 more,91,79,1.0000,1.0000,0.450,0.625
every cycle,u_core.g_pair[0].u_pair.u_env_ram.u_bist,access_q addr_q bist_clear and 10 more,85,85,1.0000,1.0000,0.451,0.559
every cycle,u_core.g_pair[1].u_pair.u_env_ram.u_bist,access_q addr_q check_pipe and 7 more,82,82,1.0000,1.0000,0.453,0.508
every cycle,u_core.g_pair[2].u_pair.u_env_ram.u_bist,access_q addr_q check_pipe and 7 more,82,82,1.0000,1.0000,0.422,0.565
every cycle,u_core.g_pair[0].u_pair.u_env_ram,addr en wdata and 1 more,74,74,1.0000,1.0000,0.425,0.433
every cycle,u_core.g_pair[1].u_pair.u_env_ram,addr en wdata and 1 more,74,74,1.0000,1.0000,0.427,0.441
every cycle,u_core.g_pair[2].u_pair.u_env_ram,addr en wdata and 1 more,74,74,1.0000,1.0000,0.422,0.440
every cycle,u_core.g_pair[0].u_pair.u_query_ram,addr en wdata and 1 more,42,42,1.0000,1.0000,0.244,0.241
every cycle,u_core.g_pair[1].u_pair.u_query_ram,addr en wdata and 1 more,42,42,1.0000,1.0000,0.250,0.246
every cycle,u_core.g_pair[2].u_pair.u_query_ram,addr en wdata and 1 more,42,42,1.0000,1.0000,0.247,0.246
every cycle,u_core.u_normalizer.u_history_ram.u_bist_a,access_q addr_q check_pipe and 7 more,34,34,1.0000,1.0000,0.176,0.179
every cycle,u_core.u_normalizer.u_history_ram.u_bist_b,access_q addr_q check_pipe and 7 more,34,34,1.0000,1.0000,0.226,0.249
every cycle,u_core.u_queue.u_queue_ram,a_addr a_en a_wdata and 2 more,34,34,1.0000,1.0000,0.219,0.257
every cycle,u_core.u_queue.u_queue_ram.u_bist_a,access_q addr_q check_pipe and 7 more,34,34,1.0000,1.0000,0.193,0.209
every cycle,u_core.u_queue.u_queue_ram.u_bist_b,access_q addr_q check_pipe and 7 more,34,34,1.0000,1.0000,0.190,0.175
every cycle,u_core.g_pair[0].u_pair,dtw_final dtw_first_row dtw_in_range and 16 more,33,33,1.0000,1.0000,0.201,0.192
every cycle,u_core.g_pair[0].u_pair.u_query_ram.u_bist,access_q addr_q check_pipe and 6 more,18,18,1.0000,1.0000,0.105,0.106
every cycle,u_core.g_pair[1].u_pair.u_query_ram.u_bist,access_q addr_q check_pipe and 6 more,18,18,1.0000,1.0000,0.108,0.107
every cycle,u_core.g_pair[2].u_pair.u_query_ram.u_bist,access_q addr_q check_pipe and 6 more,18,18,1.0000,1.0000,0.104,0.103
every cycle,u_core.u_regfile,ctrl_clear ctrl_irq_overrun flat and 9 more,16,14,1.0000,1.0000,0.081,0.084
every cycle,u_core.u_mbist,bist_fail enable_seen mbist_exit and 1 more,11,11,1.0000,1.0000,0.063,0.063
every cycle,u_core.g_pair[1].u_pair,host_read_env host_read_query host_write_env and 3 more,10,10,1.0000,1.0000,0.061,0.057
every cycle,u_core.g_pair[2].u_pair,host_read_env host_read_query host_write_env and 3 more,10,10,1.0000,1.0000,0.058,0.057
every cycle,u_core.u_reporter.u_fifo.u_read_gray_sync,meta out,8,8,1.0000,1.0000,0.036,0.046
every cycle,u_core.u_sample_fifo.u_fifo.u_write_gray_sync,meta out,6,6,1.0000,1.0000,0.026,0.026
every cycle,u_core.u_reporter,owed,4,4,1.0000,1.0000,0.024,0.023
every cycle,u_core.u_spi,rx_seen rx_valid tx_load,3,3,1.0000,1.0000,0.016,0.017
every cycle,u_core.u_core_reset,held meta,2,2,1.0000,1.0000,0.012,0.012
every cycle,u_core.u_mbist.u_enable_sync,meta out,2,2,1.0000,1.0000,0.012,0.012
every cycle,u_core.u_normalizer.u_history_ram,a_en a_we,2,2,1.0000,1.0000,0.012,0.012
every cycle,u_core.u_sample_fifo.u_overrun_sync,meta out,2,2,1.0000,1.0000,0.012,0.012
every cycle,u_core.u_spi.u_rx_sync,meta out,2,2,1.0000,1.0000,0.009,0.012
every cycle,(top),$ffmerge_disconnected$3658,1,0,1.0000,1.0000,0.000,0.000
every cycle,(top),$ffmerge_disconnected$3691,1,0,1.0000,1.0000,0.000,0.000
every cycle,(top),$ffmerge_disconnected$3692,1,0,1.0000,1.0000,0.000,0.000
every cycle,(top),$ffmerge_disconnected$3693,1,0,1.0000,1.0000,0.000,0.000
every cycle,(top),$ffmerge_disconnected$3694,1,0,1.0000,1.0000,0.000,0.000
every cycle,(top),$ffmerge_disconnected$3695,1,0,1.0000,1.0000,0.000,0.000
every cycle,(top),$ffmerge_disconnected$3696,1,0,1.0000,1.0000,0.000,0.000
every cycle,(top),$ffmerge_disconnected$3697,1,0,1.0000,1.0000,0.000,0.000
every cycle,u_core.u_normalizer.u_isqrt,done,1,1,1.0000,1.0000,0.006,0.006
every cycle,u_core.u_sample_fifo,overrun_seen,1,1,1.0000,1.0000,0.006,0.006
