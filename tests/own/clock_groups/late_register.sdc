
# fault: the leaf buffer ahead of one port register is five times as slow
# The timer keeps no clock latency set on a pin of a propagated clock, so
# the buffer's delay is derated instead.
set fault_pin [get_pins {REGISTER/CLK}]
set fault_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $fault_pin] -filter "direction == output"]]
set_timing_derate -cell_delay -early 5 $fault_driver
set_timing_derate -cell_delay -late 5 $fault_driver
