name,figure,value
yildun_btt,bench_cycles,5811
yildun_btt,bench_hit_rate,1
yildun_btt,bench_idle_begin_ns,7790.81
yildun_btt,bench_idle_end_ns,14930.4
yildun_btt,bench_seed_to_track_cycles,8
yildun_btt,bench_workload_begin_ns,13473.4
yildun_btt,bench_workload_end_ns,29185.8
yildun_btt,cell_area_um2,828954
yildun_btt,core_area_um2,2.03138e+06
yildun_btt,die_area_um2,2.09544e+06
yildun_btt,excepted_endpoints,3696
yildun_btt,exceptions,16
yildun_btt,hold_slack_ns,-5e-06
yildun_btt,max_delays_ns,47.142
yildun_btt,period_ns,7.142
yildun_btt,power_mw,99.6487
yildun_btt,setup_slack_ns,-0.286378
yildun_btt,synth_cells,86401
yildun_btt,timed_endpoints,24610
yildun_btt,wire_length_um,2.80835e+06
yildun_btt_eco1,bench_cycles,5811
yildun_btt_eco1,bench_hit_rate,1
yildun_btt_eco1,bench_idle_begin_ns,7790.81
yildun_btt_eco1,bench_idle_end_ns,14930.4
yildun_btt_eco1,bench_seed_to_track_cycles,7
yildun_btt_eco1,bench_workload_begin_ns,13473.4
yildun_btt_eco1,bench_workload_end_ns,29185.8
yildun_btt_eco1,cell_area_um2,688002
yildun_btt_eco1,core_area_um2,2.03138e+06
yildun_btt_eco1,die_area_um2,2.09544e+06
yildun_btt_eco1,excepted_endpoints,3342
yildun_btt_eco1,exceptions,16
yildun_btt_eco1,hold_slack_ns,0.040168
yildun_btt_eco1,max_delays_ns,47.142
yildun_btt_eco1,period_ns,7.142
yildun_btt_eco1,power_mw,88.7914
yildun_btt_eco1,setup_slack_ns,0.031128
yildun_btt_eco1,synth_cells,43298
yildun_btt_eco1,timed_endpoints,21824
yildun_btt_eco1,wire_length_um,2.30561e+06
