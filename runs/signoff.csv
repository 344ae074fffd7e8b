name,figure,value
atrato,bench_dtw_cycles_per_candidate,1664
atrato,bench_idle_from_ns,503828
atrato,bench_idle_to_ns,567822
atrato,bench_sample_overruns,0
atrato,bench_virus_busy_from_ns,173892
atrato,bench_virus_busy_to_ns,443804
atrato,cell_area_um2,930196
atrato,core_area_um2,2.57926e+06
atrato,die_area_um2,5.59196e+06
atrato,excepted_endpoints,4103
atrato,exceptions,23
atrato,hold_slack_ns,0.022125
atrato,max_delays_ns,7.5
atrato,period_ns,7.5
atrato,power_mw,93.1276
atrato,setup_slack_ns,0.845507
atrato,synth_cells,36985
atrato,timed_endpoints,41840
atrato,wire_length_um,2.78094e+06
