name,figure,value
oropesa_isp,bench_block_cycles,184.7
oropesa_isp,bench_cycles,52816
oropesa_isp,bench_fullrate_cycles,38637
oropesa_isp,bench_pixels_per_cycle,2
oropesa_isp,cell_area_um2,1.36002e+06
oropesa_isp,core_area_um2,6.41949e+06
oropesa_isp,die_area_um2,6.53109e+06
oropesa_isp,excepted_endpoints,3446
oropesa_isp,exceptions,16
oropesa_isp,hold_slack_ns,0.063799
oropesa_isp,max_delays_ns,9.708
oropesa_isp,period_ns,9.708
oropesa_isp,power_mw,67.6878
oropesa_isp,setup_slack_ns,1.22544
oropesa_isp,synth_cells,61261
oropesa_isp,timed_endpoints,54147
oropesa_isp,wire_length_um,5.91254e+06
oropesa_isp_compact,bench_block_cycles,185
oropesa_isp_compact,bench_cycles,52829
oropesa_isp_compact,bench_fullrate_cycles,38665
oropesa_isp_compact,bench_pixels_per_cycle,2
oropesa_isp_compact,cell_area_um2,1.3589e+06
oropesa_isp_compact,core_area_um2,5.12379e+06
oropesa_isp_compact,die_area_um2,5.22361e+06
oropesa_isp_compact,excepted_endpoints,3446
oropesa_isp_compact,exceptions,16
oropesa_isp_compact,hold_slack_ns,0.057284
oropesa_isp_compact,max_delays_ns,9.708
oropesa_isp_compact,period_ns,9.708
oropesa_isp_compact,power_mw,67.6527
oropesa_isp_compact,setup_slack_ns,1.46837
oropesa_isp_compact,synth_cells,61373
oropesa_isp_compact,timed_endpoints,54147
oropesa_isp_compact,wire_length_um,5.57121e+06
oropesa_isp_eco,bench_block_cycles,185
oropesa_isp_eco,bench_cycles,52829
oropesa_isp_eco,bench_fullrate_cycles,38665
oropesa_isp_eco,bench_pixels_per_cycle,2
oropesa_isp_eco,cell_area_um2,1.36088e+06
oropesa_isp_eco,core_area_um2,6.41949e+06
oropesa_isp_eco,die_area_um2,6.53109e+06
oropesa_isp_eco,excepted_endpoints,3446
oropesa_isp_eco,exceptions,16
oropesa_isp_eco,hold_slack_ns,0.063849
oropesa_isp_eco,max_delays_ns,9.708
oropesa_isp_eco,period_ns,9.708
oropesa_isp_eco,power_mw,67.6956
oropesa_isp_eco,setup_slack_ns,1.22544
oropesa_isp_eco,synth_cells,61373
oropesa_isp_eco,timed_endpoints,54147
oropesa_isp_eco,wire_length_um,5.917e+06
oropesa_isp_fast,bench_block_cycles,184.9
oropesa_isp_fast,bench_cycles,52818
oropesa_isp_fast,bench_fullrate_cycles,38661
oropesa_isp_fast,bench_pixels_per_cycle,2
oropesa_isp_fast,cell_area_um2,1.40014e+06
oropesa_isp_fast,core_area_um2,6.41949e+06
oropesa_isp_fast,die_area_um2,6.53109e+06
oropesa_isp_fast,excepted_endpoints,3446
oropesa_isp_fast,exceptions,16
oropesa_isp_fast,hold_slack_ns,0.009692
oropesa_isp_fast,max_delays_ns,8.695
oropesa_isp_fast,period_ns,8.695
oropesa_isp_fast,power_mw,76.7729
oropesa_isp_fast,setup_slack_ns,0.673745
oropesa_isp_fast,synth_cells,61216
oropesa_isp_fast,timed_endpoints,54173
oropesa_isp_fast,wire_length_um,6.10461e+06
