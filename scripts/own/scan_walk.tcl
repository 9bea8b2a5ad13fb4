# sourced by the own placed-database checks

# synchronizer first stages, by RTL instance name
# The first stage of each synchronizer module is the register that samples
# its input pin; the instances are found in every RTL file.
proc synchronizer_stages {root} {
    set stages {}
    foreach {module input} {sync_2ff d reset_sync rst_n_in} {
        set file [open $root/rtl/common/$module.sv]
        set text [read $file]
        close $file
        if {![regexp "(\\w+)\\s*<=\\s*$input\\s*;" $text -> register]} {
            error "no first stage found in rtl/common/$module.sv"
        }
        dict set stages $module $register
    }

    set found {}
    foreach file [glob -nocomplain $root/rtl/*/*.sv] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach {match module name} [regexp -all -inline {\m(sync_2ff|reset_sync)\M[^;]*?\m(u_\w+)\s*\(} $text] {
            lappend found "$name.[dict get $stages $module]"
        }
    }
    if {[llength $found] == 0} {
        error "no synchronizer instance found in rtl/"
    }
    return [lsort -unique $found]
}

proc is_first_stage {name stages} {
    set plain [string map {\\ {}} $name]
    foreach stage $stages {
        if {[string match "*$stage" [regsub {_reg$} $plain {}]]} {
            set prefix [string range $plain 0 end-[string length "${stage}_reg"]]
            if {$prefix eq "" || [string index $prefix end] eq "."} {
                return 1
            }
        }
    }
    return 0
}

proc is_repeater {master} {
    return [regexp {^(BUF|HB|INV)\w*_ASAP7_75t_(SL|L|R)$} [$master getName]]
}

proc is_inverter {master} {
    return [string match INV* [$master getName]]
}

# scan sinks reached from a net through buffers and inverters
# Each sink is {kind object inversions}, kind being flop, port or block.
proc scan_sinks {net inversions} {
    set sinks {}
    set pending [list [list $net $inversions]]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net inversions
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
                lappend sinks [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                lappend sinks [list flop $inst $inversions]
            } elseif {[$master isBlock] && [regexp {^scan_in\[\d+\]$} $pin]} {
                lappend sinks [list block $iterm $inversions]
            } elseif {[is_repeater $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$inversions + [is_inverter $master]}]]
                    }
                }
            }
        }
    }
    return $sinks
}

# clock port that drives a pin, back through repeaters and clock gates
proc clock_source {net} {
    global clock_cache
    set start [$net getId]
    if {[info exists clock_cache($start)]} {
        return $clock_cache($start)
    }
    set source unknown
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [$bterm getName]
            }
        }
        if {$driver ne ""} {
            set source $driver
            break
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match ICG* [$master getName]]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[is_repeater $master]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        set next [$input getNet]
                    }
                }
            }
        }
        if {$next eq "NULL"} break
        set net $next
    }
    set clock_cache($start) $source
    return $source
}

# walk of chain index, from scan_in[index] to scan_out[index]
# Returns a dict: flops, clocks, inversions, error, and through, the blocks
# passed as {instance master chain}.
proc walk_chain {block index} {
    set result [dict create flops {} clocks {} inversions 0 through {} error {}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        dict set result error "scan_in\[$index\] is missing or unconnected"
        return $result
    }

    set net [$scan_in getNet]
    set inversions 0
    set visited {}
    while 1 {
        set sinks [scan_sinks $net $inversions]
        if {[llength $sinks] == 0} {
            dict set result error "broken after [llength [dict get $result flops]] flops at net [$net getName]"
            return $result
        }
        if {[llength $sinks] > 1} {
            set names [lmap sink $sinks {[lindex $sink 1] getName}]
            dict set result error "forks at net [$net getName] into [join $names {, }]"
            return $result
        }
        lassign [lindex $sinks 0] kind object inversions

        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$index\]"} {
                dict set result error "ends on [$object getName]"
                return $result
            }
            dict set result inversions $inversions
            return $result
        }

        if {$kind eq "block"} {
            set inst [$object getInst]
            set pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
            regexp {\[(\d+)\]$} $pin -> inner
            dict lappend result through [list [$inst getName] [[$inst getMaster] getName] $inner]
            set output [$inst findITerm $pin]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                dict set result error "[$inst getName]/$pin is unconnected"
                return $result
            }
            set net [$output getNet]
            continue
        }

        if {[dict exists $visited [$object getId]]} {
            dict set result error "loops back to [$object getName]"
            return $result
        }
        dict set visited [$object getId] 1
        dict lappend result flops $object
        set clock_net [[$object findITerm CLK] getNet]
        set clock [expr {$clock_net eq "NULL" ? "none" : [clock_source $clock_net]}]
        if {$clock ni [dict get $result clocks]} {
            dict lappend result clocks $clock
        }
        set output [$object findITerm QN]
        if {[$output getNet] eq "NULL"} {
            dict set result error "QN of [$object getName] is unconnected"
            return $result
        }
        set net [$output getNet]
        incr inversions
    }
}

# scan_in indices of the level, in order
proc chain_indices {block} {
    set indices {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            lappend indices $index
        }
    }
    return [lsort -integer $indices]
}
