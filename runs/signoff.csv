name,figure,value
bank_tile,bench_frame_interval_cycles,4096
bank_tile,cell_area_um2,5189.62
bank_tile,core_area_um2,16211.8
bank_tile,die_area_um2,16246.7
bank_tile,excepted_endpoints,0
bank_tile,exceptions,1
bank_tile,hold_slack_ns,0.007808
bank_tile,period_ns,0.941
bank_tile,power_mw,54.3739
bank_tile,setup_slack_ns,0.028474
bank_tile,synth_cells,35177
bank_tile,timed_endpoints,25574
bank_tile,wire_length_um,207140
goldfinch,bench_frame_interval_cycles,4096
goldfinch,cell_area_um2,3613.54
goldfinch,core_area_um2,109621
goldfinch,die_area_um2,109724
goldfinch,excepted_endpoints,9220
goldfinch,exceptions,17
goldfinch,hold_slack_ns,0.001999
goldfinch,max_delays_ns,12.941
goldfinch,period_ns,0.941
goldfinch,power_mw,11.7597
goldfinch,setup_slack_ns,0.02899
goldfinch,synth_cells,15956
goldfinch,timed_endpoints,23512
goldfinch,wire_length_um,201937
goldfinch_eco,bench_frame_interval_cycles,4096
goldfinch_eco,cell_area_um2,3623.39
goldfinch_eco,core_area_um2,109621
goldfinch_eco,die_area_um2,109724
goldfinch_eco,excepted_endpoints,9232
goldfinch_eco,exceptions,17
goldfinch_eco,hold_slack_ns,0.001999
goldfinch_eco,max_delays_ns,12.941
goldfinch_eco,period_ns,0.941
goldfinch_eco,power_mw,11.7629
goldfinch_eco,setup_slack_ns,0.028968
goldfinch_eco,synth_cells,15777
goldfinch_eco,timed_endpoints,23532
goldfinch_eco,wire_length_um,202672
range_xform,bench_frame_interval_cycles,4096
range_xform,cell_area_um2,8818.83
range_xform,core_area_um2,16177.3
range_xform,die_area_um2,16203.1
range_xform,excepted_endpoints,0
range_xform,exceptions,1
range_xform,hold_slack_ns,0.009874
range_xform,period_ns,0.941
range_xform,power_mw,47.0375
range_xform,setup_slack_ns,0.02113
range_xform,synth_cells,63888
range_xform,timed_endpoints,34347
range_xform,wire_length_um,270167
