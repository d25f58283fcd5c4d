name,figure,value
gd_engine,bench_throughput_pct,100
gd_engine,cell_area_um2,6183.73
gd_engine,core_area_um2,10950.6
gd_engine,die_area_um2,11085.5
gd_engine,excepted_endpoints,2688
gd_engine,exceptions,5
gd_engine,hold_slack_ns,0.008258
gd_engine,multicycles,3
gd_engine,period_ns,0.9009
gd_engine,power_mw,25.8832
gd_engine,setup_slack_ns,0.005442
gd_engine,synth_cells,35570
gd_engine,timed_endpoints,27896
gd_engine,wire_length_um,240439
gd_engine_lp,bench_throughput_pct,100
gd_engine_lp,cell_area_um2,5477.74
gd_engine_lp,core_area_um2,10950.6
gd_engine_lp,die_area_um2,11085.5
gd_engine_lp,excepted_endpoints,2304
gd_engine_lp,exceptions,5
gd_engine_lp,hold_slack_ns,0.010037
gd_engine_lp,multicycles,3
gd_engine_lp,period_ns,0.9009
gd_engine_lp,power_mw,24.049
gd_engine_lp,setup_slack_ns,0.02832
gd_engine_lp,synth_cells,32608
gd_engine_lp,timed_endpoints,26360
gd_engine_lp,wire_length_um,225537
gonzalesa_det,bench_throughput_pct,100
gonzalesa_det,cell_area_um2,14972.1
gonzalesa_det,core_area_um2,42830.2
gonzalesa_det,die_area_um2,43784.3
gonzalesa_det,excepted_endpoints,5608
gonzalesa_det,exceptions,15
gonzalesa_det,hold_slack_ns,0.00605
gonzalesa_det,max_delays_ns,0.9009
gonzalesa_det,multicycles,3
gonzalesa_det,period_ns,0.9009
gonzalesa_det,power_mw,119.62
gonzalesa_det,setup_slack_ns,0.084454
gonzalesa_det,synth_cells,82688
gonzalesa_det,timed_endpoints,74486
gonzalesa_det,wire_length_um,814654
gonzalesa_det_1g25,bench_throughput_pct,100
gonzalesa_det_1g25,cell_area_um2,14925.1
gonzalesa_det_1g25,core_area_um2,42830.2
gonzalesa_det_1g25,die_area_um2,43784.3
gonzalesa_det_1g25,excepted_endpoints,5610
gonzalesa_det_1g25,exceptions,15
gonzalesa_det_1g25,hold_slack_ns,0.008952
gonzalesa_det_1g25,max_delays_ns,0.8
gonzalesa_det_1g25,multicycles,3
gonzalesa_det_1g25,period_ns,0.8
gonzalesa_det_1g25,power_mw,124.144
gonzalesa_det_1g25,setup_slack_ns,0.029393
gonzalesa_det_1g25,synth_cells,82336
gonzalesa_det_1g25,timed_endpoints,74535
gonzalesa_det_1g25,wire_length_um,821734
gonzalesa_det_3e,bench_throughput_pct,100
gonzalesa_det_3e,cell_area_um2,4042.44
gonzalesa_det_3e,core_area_um2,55144.6
gonzalesa_det_3e,die_area_um2,56226.5
gonzalesa_det_3e,excepted_endpoints,2532
gonzalesa_det_3e,exceptions,15
gonzalesa_det_3e,hold_slack_ns,0.00815
gonzalesa_det_3e,max_delays_ns,0.9009
gonzalesa_det_3e,multicycles,3
gonzalesa_det_3e,period_ns,0.9009
gonzalesa_det_3e,power_mw,140.56
gonzalesa_det_3e,setup_slack_ns,0.045495
gonzalesa_det_3e,synth_cells,13861
gonzalesa_det_3e,timed_endpoints,23510
gonzalesa_det_3e,wire_length_um,376005
gonzalesa_det_3e_lp,bench_throughput_pct,100
gonzalesa_det_3e_lp,cell_area_um2,4042.89
gonzalesa_det_3e_lp,core_area_um2,55144.6
gonzalesa_det_3e_lp,die_area_um2,56226.5
gonzalesa_det_3e_lp,excepted_endpoints,2532
gonzalesa_det_3e_lp,exceptions,15
gonzalesa_det_3e_lp,hold_slack_ns,0.008158
gonzalesa_det_3e_lp,max_delays_ns,0.9009
gonzalesa_det_3e_lp,multicycles,3
gonzalesa_det_3e_lp,period_ns,0.9009
gonzalesa_det_3e_lp,power_mw,135.066
gonzalesa_det_3e_lp,setup_slack_ns,0.047404
gonzalesa_det_3e_lp,synth_cells,13861
gonzalesa_det_3e_lp,timed_endpoints,23510
gonzalesa_det_3e_lp,wire_length_um,376012
gonzalesa_det_erasure,bench_throughput_pct,100
gonzalesa_det_erasure,cell_area_um2,14989.6
gonzalesa_det_erasure,core_area_um2,42830.2
gonzalesa_det_erasure,die_area_um2,43784.3
gonzalesa_det_erasure,excepted_endpoints,5608
gonzalesa_det_erasure,exceptions,15
gonzalesa_det_erasure,hold_slack_ns,0.006056
gonzalesa_det_erasure,max_delays_ns,0.9009
gonzalesa_det_erasure,multicycles,3
gonzalesa_det_erasure,period_ns,0.9009
gonzalesa_det_erasure,power_mw,119.323
gonzalesa_det_erasure,setup_slack_ns,0.084455
gonzalesa_det_erasure,synth_cells,83065
gonzalesa_det_erasure,timed_endpoints,74534
gonzalesa_det_erasure,wire_length_um,818958
