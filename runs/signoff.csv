name,figure,value
pec_engine,bench_tile_cycles,1895
pec_engine,cell_area_um2,9967.3
pec_engine,core_area_um2,39366
pec_engine,die_area_um2,40422.8
pec_engine,excepted_endpoints,102
pec_engine,exceptions,12
pec_engine,hold_slack_ns,0.00414
pec_engine,max_delays_ns,0.88888
pec_engine,period_ns,0.88888
pec_engine,power_mw,69.927
pec_engine,setup_slack_ns,0.008336
pec_engine,synth_cells,63650
pec_engine,timed_endpoints,41865
pec_engine,wire_length_um,397536
pec_engine-base2,bench_tile_cycles,1895
pec_engine-base2,cell_area_um2,10536.2
pec_engine-base2,core_area_um2,39366
pec_engine-base2,die_area_um2,40422.8
pec_engine-base2,excepted_endpoints,166
pec_engine-base2,exceptions,12
pec_engine-base2,hold_slack_ns,0.000871
pec_engine-base2,max_delays_ns,0.88888
pec_engine-base2,period_ns,0.88888
pec_engine-base2,power_mw,71.7085
pec_engine-base2,setup_slack_ns,0.006921
pec_engine-base2,synth_cells,65066
pec_engine-base2,timed_endpoints,43517
pec_engine-base2,wire_length_um,421051
pec_engine-dosemax,bench_tile_cycles,1895
pec_engine-dosemax,cell_area_um2,10294.6
pec_engine-dosemax,core_area_um2,39366
pec_engine-dosemax,die_area_um2,40422.8
pec_engine-dosemax,excepted_endpoints,170
pec_engine-dosemax,exceptions,12
pec_engine-dosemax,hold_slack_ns,0.007202
pec_engine-dosemax,max_delays_ns,0.88888
pec_engine-dosemax,period_ns,0.88888
pec_engine-dosemax,power_mw,71.1674
pec_engine-dosemax,setup_slack_ns,0.007665
pec_engine-dosemax,synth_cells,65230
pec_engine-dosemax,timed_endpoints,43107
pec_engine-dosemax,wire_length_um,435535
