name,figure,value
wgacc,bench_lanes,4
wgacc,bench_macs_per_cycle,16
wgacc,bench_zero_drops_per_cycle,1
wgacc,cell_area_um2,1458.1
wgacc,core_area_um2,36359.1
wgacc,die_area_um2,37402.6
wgacc,excepted_endpoints,614
wgacc,exceptions,15
wgacc,hold_slack_ns,0.009168
wgacc,macs_per_lane_cycle,4
wgacc,max_delays_ns,1.111
wgacc,outline_aspect,4.04831
wgacc,period_ns,1.111
wgacc,power_mw,136.805
wgacc,setup_slack_ns,0.145859
wgacc,synth_cells,6106
wgacc,timed_endpoints,12765
wgacc,wire_length_um,83985.9
wgacc_1g,bench_lanes,4
wgacc_1g,bench_macs_per_cycle,16
wgacc_1g,bench_zero_drops_per_cycle,1
wgacc_1g,cell_area_um2,1451.38
wgacc_1g,core_area_um2,36359.1
wgacc_1g,die_area_um2,37402.6
wgacc_1g,excepted_endpoints,618
wgacc_1g,exceptions,15
wgacc_1g,hold_slack_ns,0.010086
wgacc_1g,macs_per_lane_cycle,4
wgacc_1g,max_delays_ns,1
wgacc_1g,outline_aspect,4.04831
wgacc_1g,period_ns,1
wgacc_1g,power_mw,150.806
wgacc_1g,setup_slack_ns,0.02291
wgacc_1g,synth_cells,6222
wgacc_1g,timed_endpoints,12857
wgacc_1g,wire_length_um,84212.7
wgacc_1g_eco2,bench_lanes,4
wgacc_1g_eco2,bench_macs_per_cycle,16
wgacc_1g_eco2,bench_zero_drops_per_cycle,1
wgacc_1g_eco2,cell_area_um2,1450
wgacc_1g_eco2,core_area_um2,36359.1
wgacc_1g_eco2,die_area_um2,37402.6
wgacc_1g_eco2,excepted_endpoints,618
wgacc_1g_eco2,exceptions,15
wgacc_1g_eco2,hold_slack_ns,0.009497
wgacc_1g_eco2,macs_per_lane_cycle,4
wgacc_1g_eco2,max_delays_ns,1
wgacc_1g_eco2,outline_aspect,4.04831
wgacc_1g_eco2,period_ns,1
wgacc_1g_eco2,power_mw,150.67
wgacc_1g_eco2,setup_slack_ns,0.032147
wgacc_1g_eco2,synth_cells,6218
wgacc_1g_eco2,timed_endpoints,12857
wgacc_1g_eco2,wire_length_um,82955
wgacc_1g_spare,bench_lanes,4
wgacc_1g_spare,bench_macs_per_cycle,16
wgacc_1g_spare,bench_zero_drops_per_cycle,1
wgacc_1g_spare,cell_area_um2,1450
wgacc_1g_spare,core_area_um2,36359.1
wgacc_1g_spare,die_area_um2,37402.6
wgacc_1g_spare,excepted_endpoints,618
wgacc_1g_spare,exceptions,15
wgacc_1g_spare,hold_slack_ns,0.009497
wgacc_1g_spare,macs_per_lane_cycle,4
wgacc_1g_spare,max_delays_ns,1
wgacc_1g_spare,outline_aspect,4.04831
wgacc_1g_spare,period_ns,1
wgacc_1g_spare,power_mw,150.67
wgacc_1g_spare,setup_slack_ns,0.032147
wgacc_1g_spare,synth_cells,6218
wgacc_1g_spare,timed_endpoints,12857
wgacc_1g_spare,wire_length_um,82955
wgacc_2x2,bench_lanes,4
wgacc_2x2,bench_macs_per_cycle,16
wgacc_2x2,bench_zero_drops_per_cycle,1
wgacc_2x2,cell_area_um2,1433.23
wgacc_2x2,core_area_um2,33706.7
wgacc_2x2,die_area_um2,34521.2
wgacc_2x2,excepted_endpoints,618
wgacc_2x2,exceptions,15
wgacc_2x2,hold_slack_ns,0.001337
wgacc_2x2,macs_per_lane_cycle,4
wgacc_2x2,max_delays_ns,1.111
wgacc_2x2,outline_aspect,1.49929
wgacc_2x2,period_ns,1.111
wgacc_2x2,power_mw,137.008
wgacc_2x2,setup_slack_ns,0.163859
wgacc_2x2,synth_cells,6189
wgacc_2x2,timed_endpoints,12853
wgacc_2x2,wire_length_um,104363
wgacc_eco1,bench_lanes,4
wgacc_eco1,bench_macs_per_cycle,16
wgacc_eco1,bench_zero_drops_per_cycle,1
wgacc_eco1,cell_area_um2,1469.01
wgacc_eco1,core_area_um2,36359.1
wgacc_eco1,die_area_um2,37402.6
wgacc_eco1,excepted_endpoints,618
wgacc_eco1,exceptions,15
wgacc_eco1,hold_slack_ns,0.00887
wgacc_eco1,macs_per_lane_cycle,4
wgacc_eco1,max_delays_ns,1.111
wgacc_eco1,outline_aspect,4.04831
wgacc_eco1,period_ns,1.111
wgacc_eco1,power_mw,136.851
wgacc_eco1,setup_slack_ns,0.161324
wgacc_eco1,synth_cells,6189
wgacc_eco1,timed_endpoints,12853
wgacc_eco1,wire_length_um,84554
wgacc_lp,bench_lanes,4
wgacc_lp,bench_macs_per_cycle,16
wgacc_lp,bench_zero_drops_per_cycle,1
wgacc_lp,cell_area_um2,1422.89
wgacc_lp,core_area_um2,36359.1
wgacc_lp,die_area_um2,37402.6
wgacc_lp,excepted_endpoints,618
wgacc_lp,exceptions,15
wgacc_lp,hold_slack_ns,0.016061
wgacc_lp,macs_per_lane_cycle,4
wgacc_lp,max_delays_ns,1.111
wgacc_lp,outline_aspect,4.04831
wgacc_lp,period_ns,1.111
wgacc_lp,power_mw,91.7208
wgacc_lp,setup_slack_ns,0.034791
wgacc_lp,synth_cells,6212
wgacc_lp,timed_endpoints,12857
wgacc_lp,wire_length_um,81978.8
wgacc_lp_ram256,bench_lanes,4
wgacc_lp_ram256,bench_macs_per_cycle,16
wgacc_lp_ram256,bench_zero_drops_per_cycle,1
wgacc_lp_ram256,cell_area_um2,1421.32
wgacc_lp_ram256,core_area_um2,36359.1
wgacc_lp_ram256,die_area_um2,37402.6
wgacc_lp_ram256,excepted_endpoints,618
wgacc_lp_ram256,exceptions,15
wgacc_lp_ram256,hold_slack_ns,0.016193
wgacc_lp_ram256,macs_per_lane_cycle,4
wgacc_lp_ram256,max_delays_ns,1.111
wgacc_lp_ram256,outline_aspect,4.04831
wgacc_lp_ram256,period_ns,1.111
wgacc_lp_ram256,power_mw,89.6869
wgacc_lp_ram256,setup_slack_ns,0.040382
wgacc_lp_ram256,synth_cells,6380
wgacc_lp_ram256,timed_endpoints,12835
wgacc_lp_ram256,wire_length_um,77042.6
wgacc_part,bench_lanes,4
wgacc_part,bench_macs_per_cycle,16
wgacc_part,bench_zero_drops_per_cycle,1
wgacc_part,cell_area_um2,1391.3
wgacc_part,core_area_um2,4381
wgacc_part,die_area_um2,4671.67
wgacc_part,excepted_endpoints,0
wgacc_part,exceptions,2
wgacc_part,hold_slack_ns,0.014155
wgacc_part,period_ns,1.111
wgacc_part,power_mw,30.769
wgacc_part,setup_slack_ns,0.051741
wgacc_part,synth_cells,7835
wgacc_part,timed_endpoints,7388
wgacc_part,wire_length_um,84725.8
wgacc_part_1g,bench_lanes,4
wgacc_part_1g,bench_macs_per_cycle,16
wgacc_part_1g,bench_zero_drops_per_cycle,1
wgacc_part_1g,cell_area_um2,1304.68
wgacc_part_1g,core_area_um2,4381
wgacc_part_1g,die_area_um2,4671.67
wgacc_part_1g,excepted_endpoints,0
wgacc_part_1g,exceptions,2
wgacc_part_1g,hold_slack_ns,0.0138
wgacc_part_1g,period_ns,1
wgacc_part_1g,power_mw,33.8604
wgacc_part_1g,setup_slack_ns,0.025586
wgacc_part_1g,synth_cells,7871
wgacc_part_1g,timed_endpoints,7388
wgacc_part_1g,wire_length_um,80465
wgacc_part_1g_spare,bench_lanes,4
wgacc_part_1g_spare,bench_macs_per_cycle,16
wgacc_part_1g_spare,bench_zero_drops_per_cycle,1
wgacc_part_1g_spare,cell_area_um2,1322.11
wgacc_part_1g_spare,core_area_um2,4381
wgacc_part_1g_spare,die_area_um2,4671.67
wgacc_part_1g_spare,excepted_endpoints,0
wgacc_part_1g_spare,exceptions,2
wgacc_part_1g_spare,hold_slack_ns,0.013902
wgacc_part_1g_spare,period_ns,1
wgacc_part_1g_spare,power_mw,33.8304
wgacc_part_1g_spare,setup_slack_ns,0.026786
wgacc_part_1g_spare,synth_cells,7871
wgacc_part_1g_spare,timed_endpoints,7388
wgacc_part_1g_spare,wire_length_um,79161.1
wgacc_part_lp,bench_lanes,4
wgacc_part_lp,bench_macs_per_cycle,16
wgacc_part_lp,bench_zero_drops_per_cycle,1
wgacc_part_lp,cell_area_um2,1294.03
wgacc_part_lp,core_area_um2,4381
wgacc_part_lp,die_area_um2,4671.67
wgacc_part_lp,excepted_endpoints,0
wgacc_part_lp,exceptions,2
wgacc_part_lp,hold_slack_ns,0.013484
wgacc_part_lp,period_ns,1.111
wgacc_part_lp,power_mw,19.7471
wgacc_part_lp,setup_slack_ns,0.026184
wgacc_part_lp,synth_cells,7789
wgacc_part_lp,timed_endpoints,7396
wgacc_part_lp,wire_length_um,80564.6
