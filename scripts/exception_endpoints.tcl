source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set mode $::env(MODE)
set keep $::env(KEEP_EXCEPTIONS)
set out $::env(RESULTS)
file mkdir $out

read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# exceptions as read
# Each exception command is recorded with its text and arguments as the SDC
# is read, and applied only when the session keeps the exceptions. OpenSTA
# reads every calling frame's command as a list to find the SDC line, so the
# original is called through a plain list rather than with {*}.
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_disable_timing}
set exceptions {}
foreach command $exception_commands {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set text [regsub -all {\s+} [string map [list "\\\n" " "] [dict get [info frame -1] cmd]] " "]
        lappend ::exceptions [list COMMAND [string trim $text] $args]
        if {$::keep} {
            uplevel 1 [linsert $args 0 ::sdc_COMMAND]
        }
    }]
}
set sdc $root/constraints/$block_name.$mode.sdc
read_constraints $sdc
foreach command $exception_commands {
    rename ::$command {}
    rename ::sdc_$command ::$command
}
set_propagated_clock [all_clocks]

proc write_list {file lines} {
    set handle [open $file w]
    foreach line $lines {
        puts $handle $line
    }
    close $handle
}

# one path an endpoint, in every path group
# Endpoints on a partition's pins are noted as they are found.
set inside {}
proc endpoints {side arguments} {
    set pins {}
    foreach path_end [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        set name [get_full_name $pin]
        dict set pins $name 1
        if {[get_property [$pin instance] ref_name] in $::partitions} {
            dict set ::inside $name 1
        }
    }
    return [lsort [dict keys $pins]]
}

# endpoints with a setup or a hold check
foreach side {max min} {
    set timed [endpoints $side {}]
    write_list $out/timed_$side.txt $timed
    puts "timed $side [llength $timed]"
}

# paths that each exception names
# A path exception's paths are found from and to what it names, on the sides
# that it sets. The case analysis names no path, so it has no list here and is
# judged from the timed endpoints of both sessions.
set index 0
set table {}
foreach exception $exceptions {
    lassign $exception command text arguments
    incr index
    set sides {}
    set selection {}
    switch $command {
        set_max_delay {set sides max}
        set_min_delay {set sides min}
        set_false_path - set_multicycle_path {set sides {max min}}
    }
    for {set position 0} {$position < [llength $arguments]} {incr position} {
        set word [lindex $arguments $position]
        switch -- $word {
            -setup {set sides max}
            -hold {set sides min}
            -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
                incr position
                lappend selection $word [lindex $arguments $position]
            }
        }
    }
    foreach side $sides {
        set found [endpoints $side $selection]
        write_list $out/exception_${index}_$side.txt $found
        puts "exception $index $side [llength $found]"
    }
    lappend table [join [list $index $command $sides $text] "\t"]
}
write_list $out/exceptions.txt $table
write_list $out/partition_endpoints.txt [lsort [dict keys $inside]]
puts "EXCEPTION SESSION DONE"
