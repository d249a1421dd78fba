name,figure,value
dab_engine-1000,bench_cycles,34925
dab_engine-1000,bench_drain_cycles_max,1023
dab_engine-1000,bench_sample_rate_pct,99.67
dab_engine-1000,bench_single_drain_cycles_max,1023
dab_engine-1000,bench_single_sample_rate_pct,99.65
dab_engine-1000,cell_area_um2,13466.2
dab_engine-1000,core_area_um2,44643.7
dab_engine-1000,die_area_um2,46873.6
dab_engine-1000,excepted_endpoints,2472
dab_engine-1000,exceptions,12
dab_engine-1000,hold_slack_ns,0.014342
dab_engine-1000,max_delays_ns,11
dab_engine-1000,period_ns,1
dab_engine-1000,power_mw,121.931
dab_engine-1000,setup_slack_ns,0.042185
dab_engine-1000,synth_cells,73482
dab_engine-1000,timed_endpoints,72428
dab_engine-1000,wire_length_um,653528
dab_engine-1000b,bench_cycles,34925
dab_engine-1000b,bench_drain_cycles_max,1023
dab_engine-1000b,bench_sample_rate_pct,99.67
dab_engine-1000b,bench_single_drain_cycles_max,1023
dab_engine-1000b,bench_single_sample_rate_pct,99.65
dab_engine-1000b,cell_area_um2,13085.2
dab_engine-1000b,core_area_um2,44643.7
dab_engine-1000b,die_area_um2,46873.6
dab_engine-1000b,excepted_endpoints,2472
dab_engine-1000b,exceptions,12
dab_engine-1000b,hold_slack_ns,0.016512
dab_engine-1000b,max_delays_ns,11
dab_engine-1000b,period_ns,1
dab_engine-1000b,power_mw,121.117
dab_engine-1000b,setup_slack_ns,0.04433
dab_engine-1000b,synth_cells,73482
dab_engine-1000b,timed_endpoints,72428
dab_engine-1000b,wire_length_um,652847
dab_engine-1000c,bench_cycles,34925
dab_engine-1000c,bench_drain_cycles_max,1023
dab_engine-1000c,bench_sample_rate_pct,99.67
dab_engine-1000c,bench_single_drain_cycles_max,1023
dab_engine-1000c,bench_single_sample_rate_pct,99.65
dab_engine-1000c,cell_area_um2,12650
dab_engine-1000c,core_area_um2,44643.7
dab_engine-1000c,die_area_um2,46873.6
dab_engine-1000c,excepted_endpoints,2472
dab_engine-1000c,exceptions,12
dab_engine-1000c,hold_slack_ns,0.015001
dab_engine-1000c,max_delays_ns,11
dab_engine-1000c,period_ns,1
dab_engine-1000c,power_mw,112.413
dab_engine-1000c,setup_slack_ns,0.039023
dab_engine-1000c,synth_cells,64249
dab_engine-1000c,timed_endpoints,73590
dab_engine-1000c,wire_length_um,667664
dab_engine-1000d,bench_cycles,34925
dab_engine-1000d,bench_drain_cycles_max,1023
dab_engine-1000d,bench_sample_rate_pct,99.67
dab_engine-1000d,bench_single_drain_cycles_max,1023
dab_engine-1000d,bench_single_sample_rate_pct,99.65
dab_engine-1000d,cell_area_um2,12650
dab_engine-1000d,core_area_um2,44643.7
dab_engine-1000d,die_area_um2,46873.6
dab_engine-1000d,excepted_endpoints,2472
dab_engine-1000d,exceptions,12
dab_engine-1000d,hold_slack_ns,0.015001
dab_engine-1000d,max_delays_ns,11
dab_engine-1000d,period_ns,1
dab_engine-1000d,power_mw,112.413
dab_engine-1000d,setup_slack_ns,0.039023
dab_engine-1000d,synth_cells,63999
dab_engine-1000d,timed_endpoints,73590
dab_engine-1000d,wire_length_um,667711
dab_engine-870,bench_cycles,34925
dab_engine-870,bench_drain_cycles_max,1023
dab_engine-870,bench_sample_rate_pct,99.67
dab_engine-870,bench_single_drain_cycles_max,1023
dab_engine-870,bench_single_sample_rate_pct,99.65
dab_engine-870,cell_area_um2,13163.2
dab_engine-870,core_area_um2,44643.7
dab_engine-870,die_area_um2,46873.6
dab_engine-870,excepted_endpoints,1444
dab_engine-870,exceptions,12
dab_engine-870,hold_slack_ns,0.015279
dab_engine-870,max_delays_ns,11.1494
dab_engine-870,period_ns,1.1494
dab_engine-870,power_mw,111.979
dab_engine-870,setup_slack_ns,0.04924
dab_engine-870,synth_cells,72791
dab_engine-870,timed_endpoints,72412
dab_engine-870,wire_length_um,638998
dab_engine-900,bench_cycles,34925
dab_engine-900,bench_drain_cycles_max,1023
dab_engine-900,bench_sample_rate_pct,99.67
dab_engine-900,bench_single_drain_cycles_max,1023
dab_engine-900,bench_single_sample_rate_pct,99.65
dab_engine-900,cell_area_um2,13163.8
dab_engine-900,core_area_um2,44643.7
dab_engine-900,die_area_um2,46873.6
dab_engine-900,eco_share_pct,0.00811801
dab_engine-900,excepted_endpoints,1444
dab_engine-900,exceptions,12
dab_engine-900,hold_slack_ns,0.015279
dab_engine-900,max_delays_ns,11.1111
dab_engine-900,period_ns,1.1111
dab_engine-900,power_mw,114.001
dab_engine-900,setup_slack_ns,0.025401
dab_engine-900,synth_cells,72791
dab_engine-900,timed_endpoints,72412
dab_engine-900,wire_length_um,639019
dab_engine-900f,bench_cycles,34925
dab_engine-900f,bench_drain_cycles_max,1023
dab_engine-900f,bench_sample_rate_pct,99.67
dab_engine-900f,bench_single_drain_cycles_max,1023
dab_engine-900f,bench_single_sample_rate_pct,99.65
dab_engine-900f,cell_area_um2,13198.9
dab_engine-900f,core_area_um2,44643.7
dab_engine-900f,die_area_um2,46873.6
dab_engine-900f,eco_share_pct,0.474324
dab_engine-900f,excepted_endpoints,2468
dab_engine-900f,exceptions,12
dab_engine-900f,hold_slack_ns,0.015279
dab_engine-900f,max_delays_ns,11.1111
dab_engine-900f,period_ns,1.1111
dab_engine-900f,power_mw,114.002
dab_engine-900f,setup_slack_ns,0.025401
dab_engine-900f,synth_cells,73101
dab_engine-900f,timed_endpoints,72416
dab_engine-900f,wire_length_um,640863
dab_engine-900m,bench_cycles,34925
dab_engine-900m,bench_drain_cycles_max,1023
dab_engine-900m,bench_sample_rate_pct,99.67
dab_engine-900m,bench_single_drain_cycles_max,1023
dab_engine-900m,bench_single_sample_rate_pct,99.65
dab_engine-900m,cell_area_um2,13371.9
dab_engine-900m,core_area_um2,44643.7
dab_engine-900m,die_area_um2,46873.6
dab_engine-900m,eco_share_pct,0.00682508
dab_engine-900m,excepted_endpoints,2472
dab_engine-900m,exceptions,12
dab_engine-900m,hold_slack_ns,0.015276
dab_engine-900m,max_delays_ns,11.1111
dab_engine-900m,period_ns,1.1111
dab_engine-900m,power_mw,114.007
dab_engine-900m,setup_slack_ns,0.025396
dab_engine-900m,synth_cells,73104
dab_engine-900m,timed_endpoints,72428
dab_engine-900m,wire_length_um,642383
dab_engine-900s,bench_cycles,34925
dab_engine-900s,bench_drain_cycles_max,1023
dab_engine-900s,bench_sample_rate_pct,99.67
dab_engine-900s,bench_single_drain_cycles_max,1023
dab_engine-900s,bench_single_sample_rate_pct,99.65
dab_engine-900s,cell_area_um2,13371.9
dab_engine-900s,core_area_um2,44643.7
dab_engine-900s,die_area_um2,46873.6
dab_engine-900s,eco_share_pct,1.97036
dab_engine-900s,excepted_endpoints,2468
dab_engine-900s,exceptions,12
dab_engine-900s,hold_slack_ns,0.015275
dab_engine-900s,max_delays_ns,11.1111
dab_engine-900s,period_ns,1.1111
dab_engine-900s,power_mw,114.005
dab_engine-900s,setup_slack_ns,0.025396
dab_engine-900s,synth_cells,73101
dab_engine-900s,timed_endpoints,72416
dab_engine-900s,wire_length_um,641934
