source [file join [file dirname [info script]] .. flow common session.tcl]

set report [required_setting READ_REPORT]
set out [open $report.tmp w]

# abstract
read_lef [required_setting TECH_LEF]
foreach lef [required_setting CELL_LEFS] {
    read_lef $lef
}
read_lef [required_setting HANDOFF_LEF]
set master [[ord::get_db] findMaster $::level]
if {$master eq "NULL"} { error "no macro $::level in [required_setting HANDOFF_LEF]" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts $out [format "lef size %.3f %.3f class %s" [expr {double([$master getWidth]) / $dbu}] \
    [expr {double([$master getHeight]) / $dbu}] [$master getType]]
foreach term [$master getMTerms] {
    set shapes {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            lappend shapes [[$box getTechLayer] getName] \
                [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]] \
                [format %.3f [expr {double([$box xMax]) / $dbu}]] [format %.3f [expr {double([$box yMax]) / $dbu}]]
        }
    }
    puts $out [list lefpin [$term getName] [$term getIoType] [$term getSigType] $shapes]
}
set obstructions {}
foreach box [$master getObstructions] {
    dict incr obstructions [[$box getTechLayer] getName]
}
puts $out [list lefobs $obstructions]

# timing models
set known {}
foreach lib [required_setting HANDOFF_LIBS] {
    read_liberty $lib
    set added [lmap library [get_libs *] {
        set name [get_name $library]
        if {$name in $known} continue
        set name
    }]
    if {[llength $added] != 1} { error "$lib added [llength $added] libraries" }
    set name [lindex $added 0]
    lappend known $name
    set cells [get_lib_cells -quiet $name/$::level]
    if {[llength $cells] != 1} { error "no cell $::level in $lib" }
    puts $out [list liberty $lib $name]
    foreach pin [get_lib_pins -quiet $name/$::level/*] {
        puts $out [list libpin $name [get_name $pin] [get_property $pin direction]]
    }
}
puts $out end
close $out
file rename -force $report.tmp $report
