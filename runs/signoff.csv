name,figure,value
btb_bank,bench_cycles,11220
btb_bank,cell_area_um2,2370.77
btb_bank,core_area_um2,15382.7
btb_bank,die_area_um2,15382.7
btb_bank,excepted_endpoints,0
btb_bank,exceptions,8
btb_bank,hold_slack_ns,0.001573
btb_bank,period_ns,0.952
btb_bank,power_mw,25.5002
btb_bank,setup_slack_ns,0.027392
btb_bank,synth_cells,13213
btb_bank,timed_endpoints,20101
btb_bank,wire_length_um,149456
stonefish_btb,bench_cycles,15042
stonefish_btb,bench_l1_result_cycles,5
stonefish_btb,bench_l2_result_cycles,6
stonefish_btb,bench_mbist_cycles,3025
stonefish_btb,bench_predictions_per_kcycle,1000
stonefish_btb,bench_predictions_per_kcycle_disabled,255
stonefish_btb,bench_redirect_to_fetch_cycles,10
stonefish_btb,cell_area_um2,7592.4
stonefish_btb,core_area_um2,20326.9
stonefish_btb,die_area_um2,149721
stonefish_btb,excepted_endpoints,940
stonefish_btb,exceptions,15
stonefish_btb,hold_slack_ns,0.009862
stonefish_btb,max_delays_ns,4.952
stonefish_btb,period_ns,0.952
stonefish_btb,power_mw,228.332
stonefish_btb,setup_slack_ns,0.046379
stonefish_btb,synth_cells,37701
stonefish_btb,timed_endpoints,68089
stonefish_btb,wire_length_um,961742
stonefish_btb_eco1,bench_cycles,15042
stonefish_btb_eco1,bench_l1_result_cycles,5
stonefish_btb_eco1,bench_l2_result_cycles,6
stonefish_btb_eco1,bench_mbist_cycles,3025
stonefish_btb_eco1,bench_predictions_per_kcycle,1000
stonefish_btb_eco1,bench_predictions_per_kcycle_disabled,255
stonefish_btb_eco1,bench_redirect_to_fetch_cycles,10
stonefish_btb_eco1,cell_area_um2,7607.28
stonefish_btb_eco1,core_area_um2,20326.9
stonefish_btb_eco1,die_area_um2,149721
stonefish_btb_eco1,excepted_endpoints,924
stonefish_btb_eco1,exceptions,15
stonefish_btb_eco1,hold_slack_ns,0.009761
stonefish_btb_eco1,max_delays_ns,4.952
stonefish_btb_eco1,period_ns,0.952
stonefish_btb_eco1,power_mw,228.663
stonefish_btb_eco1,setup_slack_ns,0.027317
stonefish_btb_eco1,synth_cells,37927
stonefish_btb_eco1,timed_endpoints,68089
stonefish_btb_eco1,wire_length_um,965773
