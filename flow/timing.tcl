source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
read_db $build/final.odb

# The port budgets count from the mean clock arrival, which the constraints
# find when they are read, so the parasitics are read first.
read_spef $build/${block_name}_$corner.spef
set ::clock_tree_built 1
read_constraints $root/constraints/$block_name.$mode.sdc
set_propagated_clock [all_clocks]

# final timing of one mode at one corner
set file $build/timing_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
report_clock_skew -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set summary [format "%-6s %-3s setup_wns %7.1f ps  setup_tns %9.1f ps  hold_wns %7.1f ps  hold_tns %9.1f ps" \
    $mode $corner $setup $setup_total $hold $hold_total]
set handle [open $build/timing.txt a]
puts $handle $summary
close $handle
puts $summary
