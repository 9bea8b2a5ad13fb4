source [file join [file dirname [info script]] corners.tcl]

read_db $build/cts.odb
read_built_constraints $root/constraints/$block_name.func.sdc
use_cells
set_wire_rc -clock -layer M5

# port buffers
# Every port that switches gets a buffer of its own between it and the
# logic. Scan stitching joined some scan ports straight to flops. An output
# port that shares its net with other ports gets a buffer that drives it
# alone: at the top synthesis put nine constant ahb_hrdata outputs on one tie
# cell and seven more on two nets, and in top-r7 the one buffer of the nine,
# beside one pin, drove the wire along the edge to the others with 574 ps of
# slew at the pins.
set block [ord::get_db_block]
set port_buffers 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "core_clk" || $name eq "fabric_clk"} continue
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set direct 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    set shared [expr {[llength [$net getBTerms]] > 1}]
    if {!$direct && !$shared && [llength [$net getITerms]] == 1} continue
    if {$shared && [$bterm getIoType] eq "OUTPUT"} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $port] \
            -buffer_name port_buffer_$port_buffers -net_name port_buffer_$port_buffers
    } else {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
            -buffer_name port_buffer_$port_buffers -net_name port_buffer_$port_buffers
    }
    incr port_buffers
}
puts "repair: $port_buffers port buffers"

# port buffers beside their pins
# At the top the ports face the chip, and a port buffer left beside the logic
# drove the wire to its pin: in top-r6, 56 scan_out and 9 ahb_hrdata outputs
# had up to 961 ps of slew at the pins. A level that sets port_buffers_at_pins
# has each port's one buffer moved beside its pin, inside the core, and
# repair_design below then buffers the wire between the logic and the port
# buffer.
if {[info exists port_buffers_at_pins] && $port_buffers_at_pins} {
    set core [$block getCoreArea]
    set margin [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 2}]
    set moved 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq "core_clk" || $name eq "fabric_clk"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set inst [[lindex $iterms 0] getInst]
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]]} continue
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
        set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - [$master getWidth] - $margin)}]
        set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - [$master getHeight] - $margin)}]
        $inst setLocation $x $y
        incr moved
    }
    puts "repair: $moved port buffers moved beside their pins"
}

# The functional SDC holds scan_en at 0, which keeps the shift paths out of
# hold repair. The case is lifted here, so that scan chains and the scan
# enable are repaired too (free_scan_en in corners.tcl).
# The port budgets count from the mean clock arrival when the constraints are
# read, so they are read again once the parasitics are estimated.
estimate_parasitics -placement
read_built_constraints $root/constraints/$block_name.func.sdc
free_scan_en

# repair at the slow and fast corners
# Hold is repaired with 10 ps to spare, because hold inside the tile reads a
# few picoseconds worse in flat timing of the top than alone.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 10 -setup_margin 5

# legal placement
detailed_placement
if {[catch {check_placement -verbose -report_file_name $build/repair_placement.rpt} message]} {
    fail "check_placement: $message"
}

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
check_constraints
report_stage repair
write_db $build/repaired.odb
