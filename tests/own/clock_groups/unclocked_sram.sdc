
# fault: the SRAM clock pins are held at 0
foreach fault_cell [get_cells -filter "ref_name =~ fake*" *] {
    foreach fault_pin [get_pins -of_objects $fault_cell -filter is_clock] {
        set_case_analysis 0 $fault_pin
    }
}
