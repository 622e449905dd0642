# procedures of the layout stages

proc env_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc required_setting {name} {
    set value [env_setting $name]
    if {$value eq ""} { error "$name is not set; run the stage through make" }
    return $value
}

set ::level [required_setting LEVEL]
set ::result_dir [required_setting RESULT_DIR]
set ::sdc_file [required_setting SDC_FILE]

# {width 0.1 pitch 5} as -width 0.1 -pitch 5
proc as_options {settings} {
    set words {}
    dict for {key value} $settings { lappend words -$key $value }
    return $words
}

proc stage_dir {stage} {
    set dir [file join $::result_dir $stage]
    file mkdir $dir
    return $dir
}

proc stage_db {stage} {
    return [file join $::result_dir $stage $stage.odb]
}

# views
proc read_physical_views {} {
    read_lef [required_setting TECH_LEF]
    foreach lef [concat [required_setting CELL_LEFS] [env_setting MACRO_LEFS]] {
        read_lef $lef
    }
}

# Both corners stay loaded, so that repair sees setup at SS and hold at FF.
proc read_timing_views {{corners {slow fast}}} {
    define_corners {*}$corners
    foreach corner $corners {
        set variable [dict get {slow SS_LIBS fast FF_LIBS typical TT_LIBS} $corner]
        set macro_variable [dict get {slow MACRO_SS_LIBS fast MACRO_FF_LIBS typical MACRO_TT_LIBS} $corner]
        foreach lib [concat [required_setting $variable] [env_setting $macro_variable]] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_constraints {{sdc ""}} {
    set own [expr {$sdc eq ""}]
    if {$own} { set sdc $::sdc_file }
    read_sdc $sdc
    # A level's layout may time some ends with a margin of its own
    # (layout_margins in its settings); views and hand-off constraints are
    # written from the constraints alone.
    if {$own && [llength [info procs ::layout_margins]]} { ::layout_margins }
}

# wire values for estimates
proc set_wire_values {{clock_layer ""}} {
    source [required_setting SET_RC_TCL]
    if {$clock_layer ne ""} {
        set_wire_rc -clock -layer $clock_layer
    }
}

proc open_stage {stage args} {
    read_timing_views
    read_db [stage_db $stage]
    read_constraints
    set_wire_values {*}$args
    set_dont_use [required_setting DONT_USE]
}

# Behind the tree the port delays count from the register nearest the mean
# clock arrival, which the constraints find when they are read. Sign-off
# reads them on extracted wires, so they are read again whenever the wires
# are estimated or extracted anew.
proc follow_tree {} {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_constraints
}

proc save_stage {stage {with_def 0}} {
    set dir [stage_dir $stage]
    write_db $dir/$stage.odb.tmp
    file rename -force $dir/$stage.odb.tmp $dir/$stage.odb
    if {$with_def} {
        write_def $dir/$stage.def
    }
}

# tool-specific additions, kept apart from the flow
proc run_hook {name} {
    set dir [env_setting HOOK_DIR]
    if {$dir eq ""} return
    set file [file join $dir $name.tcl]
    if {[file exists $file]} {
        puts "hook: $file"
        uplevel #0 [list source $file]
    }
}

# reports
proc report_timing_summary {dir name {corner slow}} {
    set file [file join $dir $name.timing.rpt]
    report_wns -digits 1 > $file
    report_tns -digits 1 >> $file
    report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 1 > [file join $dir $name.paths.rpt]
    report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
        -digits 1 > [file join $dir $name.hold.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $dir $name.drv.rpt]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set tns [total_negative_slack -max]
    puts "timing $name: setup WNS [format %.1f $setup] ps, TNS [format %.1f $tns] ps, hold WNS [format %.1f $hold] ps"
    return [list $setup $tns $hold]
}

proc report_utilization {dir name} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cells 0
    set area 0.0
    set flavours {LVT 0 SLVT 0 RVT 0 other 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        switch -regexp -matchvar match -- [$master getName] {
            {_ASAP7_75t_L$} { dict incr flavours LVT }
            {_ASAP7_75t_SL$} { dict incr flavours SLVT }
            {_ASAP7_75t_R$} { dict incr flavours RVT }
            default { dict incr flavours other }
        }
    }
    set text [format "cells %d\ncell area %.1f um2\n" $cells $area]
    dict for {flavour number} $flavours {
        append text [format "%s %d %.1f%%\n" $flavour $number [expr {100.0 * $number / max($cells, 1)}]]
    }
    if {$core_area > 0} {
        append text [format "core area %.1f um2\nutilization %.1f%%\n" $core_area [expr {100.0 * $area / $core_area}]]
    }
    set out [open [file join $dir $name.area.rpt] w]
    puts -nonewline $out $text
    close $out
    puts -nonewline $text
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
