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
