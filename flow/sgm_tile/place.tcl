source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] config.tcl]

open_stage floorplan
set dir [stage_dir place]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
# Most outputs leave from an inverter of their own behind a register's QN,
# which serves as the port's buffer. That inverter and the register are sized
# here and the inverter is kept, because repair before the clock tree sees
# the ports' paths short and makes it smaller, and repair picks no scan flop.
# An output whose driver also feeds logic gets a buffer.
buffer_ports -inputs -buffer_cell $port_buffer
set buffer_master [[ord::get_db] findMaster $port_output_buffer]
set inverter_master [[ord::get_db] findMaster $port_inverter]
set register_master [[ord::get_db] findMaster $port_register]
set buffered 0
set sized 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$driver eq "NULL"} continue
    set driver_name [[$driver getMaster] getName]
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal] && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
                [$pin getInst] swapMaster $register_master
            }
        }
    }
    if {$loads == 0 && [string match INV* $driver_name]} {
        $driver swapMaster $inverter_master
        $driver setDoNotTouch 1
        incr sized
        continue
    }
    if {$loads == 0 && [string match BUF* $driver_name]} continue
    # the port keeps its net, and the driver and its other loads move to a new one
    set source_net [odb::dbNet_create $block output_source_$buffered]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $source_net
    }
    set buffer [odb::dbInst_create $block $buffer_master output_buffer_$buffered]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    incr buffered
}
puts "place: $sized outputs driven by their own inverter, $buffered buffered"

# density from the cells after the scan swap
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
set density [expr {min($utilization + $density_margin, $max_density)}]
puts [format "place: utilization %.3f, target density %.3f" $utilization $density]

# global placement
run_hook pre_place
global_placement -timing_driven -routability_driven -density $density

# input buffers at their pins
# The placer pulled some input buffers up to 30 um inside, and that wire then
# loads whatever drives the pin outside (6.3 fF on east_in[8]), so each input
# buffer starts at its pin and stays there once legalized. Output cells stay
# with their logic, since the output share has no time for the wire.
set core [$block getCoreArea]
set pinned {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} { error "place: no pin shape for [$bterm getName]" }
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend pinned $inst
}
puts "place: [llength $pinned] input buffers moved to their pins"

# spare cells, before the chain so that their flops join it
place_spares $spare_pitch clk {} $spare_mix $spare_gate $spare_tie $spare_high $spare_enable

# scan chain
stitch_scan_chain scan_in scan_out $port_buffer $scan_band_height $dir/scan_chain.rpt
check_scan_chain scan_in scan_out $dir/scan_check.rpt

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
foreach inst $pinned { $inst setPlacementStatus FIRM }
report_spares $dir/spares.rpt

estimate_parasitics -placement
report_timing_summary $dir place
report_utilization $dir place
run_hook place
save_stage place 1

# congestion estimate, not saved
global_route -allow_congestion -congestion_report_file $dir/congestion.rpt -verbose
