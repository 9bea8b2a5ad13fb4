name,figure,value
bank_tile,bench_frame_interval_cycles,4096
bank_tile,cell_area_um2,5189.62
bank_tile,core_area_um2,16211.8
bank_tile,die_area_um2,16246.7
bank_tile,excepted_endpoints,0
bank_tile,exceptions,1
bank_tile,hold_slack_ns,0.007808
bank_tile,period_ns,0.941
bank_tile,power_mw,54.373
bank_tile,setup_slack_ns,0.028474
bank_tile,synth_cells,35177
bank_tile,timed_endpoints,25574
bank_tile,wire_length_um,207140
goldfinch,bench_frame_interval_cycles,4096
goldfinch,cell_area_um2,3608.2
goldfinch,core_area_um2,109621
goldfinch,die_area_um2,109724
goldfinch,excepted_endpoints,9268
goldfinch,exceptions,17
goldfinch,hold_slack_ns,0.010038
goldfinch,max_delays_ns,12.941
goldfinch,period_ns,0.941
goldfinch,power_mw,276.043
goldfinch,setup_slack_ns,0.024497
goldfinch,synth_cells,16422
goldfinch,timed_endpoints,23622
goldfinch,wire_length_um,204752
range_xform,bench_frame_interval_cycles,4096
range_xform,cell_area_um2,8807.25
range_xform,core_area_um2,16177.3
range_xform,die_area_um2,16203.1
range_xform,excepted_endpoints,0
range_xform,exceptions,1
range_xform,hold_slack_ns,0.010009
range_xform,period_ns,0.941
range_xform,power_mw,46.9107
range_xform,setup_slack_ns,0.020466
range_xform,synth_cells,63608
range_xform,timed_endpoints,34359
range_xform,wire_length_um,269714
