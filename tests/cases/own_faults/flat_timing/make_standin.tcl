set platform $::env(FLOW_HOME)/platforms/asap7
set name $::env(OWN_NAME)
set out $::env(OWN_OUT)

read_db $::env(OWN_DATABASE)
source $platform/liberty_suppressions.tcl
foreach lib $::env(OWN_LIBS) {
    read_liberty $lib
}
source $platform/setRC.tcl

# A placed level has no clock tree, and its clock nets would dominate every
# path, so a plain tree is built on each clock port.
set block [ord::get_db_block]
foreach {clock period} {core_clk 941 fabric_clk 2000} {
    if {[$block findBTerm $clock] ne "NULL"} {
        create_clock -name $clock -period $period [get_ports $clock]
    }
}

# the driver library of the SDC is read but has no layout view
set_dont_use [get_lib_cells *_ASAP7_75t_R]

# The tree builder would balance the partitions and SRAMs against the
# registers with a long delay chain, so they are taken off it and each is
# hung on the nearest leaf buffer of the tree afterwards.
set taps {}
foreach clock {core_clk fabric_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} continue
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend taps $iterm $clock
        }
    }
}
foreach {iterm clock} $taps {
    $iterm disconnect
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} -sink_clustering_enable
foreach {iterm clock} $taps {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set nearest ""
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_*_$clock* [$inst getName]]} continue
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $inst
            set best $distance
        }
    }
    if {$nearest eq ""} {
        puts "no leaf buffer of $clock for [[$iterm getInst] getName]"
        exit 1
    }
    $iterm connect [[$nearest findITerm Y] getNet]
}

estimate_parasitics -placement -spef_file $out/$name.spef
write_verilog $out/$name.v
puts "STANDIN DONE"
