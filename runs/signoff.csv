name,figure,value
bank_tile,bench_frame_interval_cycles,4096
bank_tile,cell_area_um2,5138.5
bank_tile,core_area_um2,16185.6
bank_tile,die_area_um2,16217.7
bank_tile,excepted_endpoints,0
bank_tile,exceptions,1
bank_tile,hold_slack_ns,-0.064164
bank_tile,period_ns,0.941
bank_tile,power_mw,54.5829
bank_tile,setup_slack_ns,0.027285
bank_tile,synth_cells,35100
bank_tile,timed_endpoints,25574
bank_tile,wire_length_um,182944
range_xform,bench_frame_interval_cycles,4096
range_xform,cell_area_um2,9085.77
range_xform,core_area_um2,16177.3
range_xform,die_area_um2,16203.1
range_xform,excepted_endpoints,0
range_xform,exceptions,1
range_xform,hold_slack_ns,-0.013757
range_xform,period_ns,0.941
range_xform,power_mw,48.9787
range_xform,setup_slack_ns,0.019701
range_xform,synth_cells,65662
range_xform,timed_endpoints,34362
range_xform,wire_length_um,279031
