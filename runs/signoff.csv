name,figure,value
condor_urr,bench_hot_events_per_kcycle,1000
condor_urr,bench_notice_latency_cycles,9
condor_urr,bench_spread_events_per_kcycle,2000
condor_urr,cell_area_um2,4861.66
condor_urr,core_area_um2,361663
condor_urr,die_area_um2,364585
condor_urr,excepted_endpoints,904
condor_urr,exceptions,18
condor_urr,hold_slack_ns,0.00704
condor_urr,max_delays_ns,1
condor_urr,period_ns,1
condor_urr,power_mw,566.833
condor_urr,setup_slack_ns,0.011514
condor_urr,synth_cells,17326
condor_urr,timed_endpoints,28408
condor_urr,wire_length_um,529769
urr_slice,bench_hot_events_per_kcycle,1000
urr_slice,cell_area_um2,8116.12
urr_slice,core_area_um2,31614.4
urr_slice,die_area_um2,31738.6
urr_slice,excepted_endpoints,0
urr_slice,exceptions,2
urr_slice,hold_slack_ns,0.003192
urr_slice,period_ns,1
urr_slice,power_mw,70.3444
urr_slice,setup_slack_ns,0.014698
urr_slice,synth_cells,38941
urr_slice,timed_endpoints,41642
urr_slice,wire_length_um,509636
