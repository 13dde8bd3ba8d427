name,figure,value
dimapur_ctx,bench_slice_cycles,56466
dimapur_ctx,cell_area_um2,11405.5
dimapur_ctx,core_area_um2,53547.4
dimapur_ctx,die_area_um2,54583
dimapur_ctx,excepted_endpoints,157
dimapur_ctx,exceptions,6
dimapur_ctx,hold_slack_ns,0.001986
dimapur_ctx,max_delays_ns,6
dimapur_ctx,period_ns,1
dimapur_ctx,power_mw,134.517
dimapur_ctx,setup_slack_ns,0.006152
dimapur_ctx,synth_cells,66404
dimapur_ctx,timed_endpoints,76801
dimapur_ctx,wire_length_um,983580
