source [file join [file dirname [info script]] common.tcl]

read_db $build/final.odb

# parasitics
# The kit has one set of extraction rules, so both corners' files hold the
# same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS FF} {
    write_spef $build/${block_name}_$corner.spef
}
