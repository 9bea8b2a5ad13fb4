
# fault: the cells that drive the SRAM clock pins are five times as slow
foreach fault_cell [get_cells -filter "ref_name =~ fake*" *] {
    foreach fault_pin [get_pins -of_objects $fault_cell -filter is_clock] {
        set fault_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $fault_pin] -filter "direction == output"]]
        set_timing_derate -cell_delay -early 5 $fault_driver
        set_timing_derate -cell_delay -late 5 $fault_driver
    }
}
