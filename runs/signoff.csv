name,figure,value
gonzalesa_det,bench_throughput_pct,100
gonzalesa_det,cell_area_um2,14975.6
gonzalesa_det,core_area_um2,42830.2
gonzalesa_det,die_area_um2,43784.3
gonzalesa_det,excepted_endpoints,5608
gonzalesa_det,exceptions,15
gonzalesa_det,hold_slack_ns,0.005404
gonzalesa_det,max_delays_ns,0.9009
gonzalesa_det,multicycles,3
gonzalesa_det,period_ns,0.9009
gonzalesa_det,power_mw,119.944
gonzalesa_det,setup_slack_ns,0.084582
gonzalesa_det,synth_cells,82688
gonzalesa_det,timed_endpoints,74486
gonzalesa_det,wire_length_um,817563
