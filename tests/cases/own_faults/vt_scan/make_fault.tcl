# writes a faulty copy of a placed database: OWN_FAULT names the fault
set root [file normalize [file join [file dirname [info script]] .. .. .. ..]]
source $root/scripts/own/scan_walk.tcl

read_db $::env(OWN_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set fault $::env(OWN_FAULT)

switch $fault {
    slvt {
        # every third logic cell to its SLVT twin
        set count 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE"} continue
            if {![regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> stem]} continue
            if {[incr count] % 3 != 0} continue
            set twin [$db findMaster ${stem}SL]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
            }
        }
    }
    broken {
        # SI of the middle flop of chain 3 left open
        set flops [dict get [walk_chain $block 3] flops]
        [[lindex $flops [expr {[llength $flops] / 2}]] findITerm SI] disconnect
    }
    long {
        # chain 1 appended to chain 0, and scan_out[1] fed straight from scan_in[1]'s buffers
        set first [lindex [dict get [walk_chain $block 1] flops] 0]
        set head_net [[$first findITerm SI] getNet]
        set out0 [$block findBTerm "scan_out\[0\]"]
        set out1 [$block findBTerm "scan_out\[1\]"]
        set tail0 [$out0 getNet]
        set tail1 [$out1 getNet]
        [$first findITerm SI] disconnect
        [$first findITerm SI] connect $tail0
        $out0 disconnect
        $out0 connect $tail1
        $out1 disconnect
        $out1 connect $head_net
    }
    clock {
        # one flop of chain 5 on a clock port of its own
        set flop [lindex [dict get [walk_chain $block 5] flops] 10]
        set net [odb::dbNet_create $block fault_clk]
        set port [odb::dbBTerm_create $net fault_clk]
        $port setIoType INPUT
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect $net
    }
    sync {
        # the last flop of chain 2 named as a synchronizer first stage
        set flop [lindex [dict get [walk_chain $block 2] flops] end]
        $flop rename u_fault.u_req_sync.stage1_reg
    }
    namesake {
        # the net on scan_out[3] renamed, and a loose net given the port's name
        set port [$block findBTerm "scan_out\[3\]"]
        [$port getNet] rename chain3_tail
        odb::dbNet_create $block "scan_out\[3\]"
    }
    default {
        error "unknown fault $fault"
    }
}

write_db $::env(OWN_FAULT_OUT)
