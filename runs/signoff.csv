name,figure,value
deveron_lane,cell_area_um2,2894.58
deveron_lane,core_area_um2,5315.28
deveron_lane,die_area_um2,5385.97
deveron_lane,excepted_endpoints,0
deveron_lane,exceptions,4
deveron_lane,hold_slack_ns,0.001822
deveron_lane,period_ns,0.8889
deveron_lane,power_mw,13.5391
deveron_lane,setup_slack_ns,0.008472
deveron_lane,synth_cells,18550
deveron_lane,timed_endpoints,9904
deveron_lane,wire_length_um,103277
deveron_tr,bench_latency_clk,16
deveron_tr,bench_symbols_per_kclk,7000
deveron_tr,cell_area_um2,7734.25
deveron_tr,core_area_um2,99964.4
deveron_tr,die_area_um2,100133
deveron_tr,excepted_endpoints,276
deveron_tr,exceptions,12
deveron_tr,hold_slack_ns,-0.019046
deveron_tr,max_delays_ns,2.6667
deveron_tr,period_ns,0.8889
deveron_tr,power_mw,251.205
deveron_tr,setup_slack_ns,-0.136426
deveron_tr,synth_cells,36408
deveron_tr,timed_endpoints,49161
deveron_tr,wire_length_um,1.01382e+06
