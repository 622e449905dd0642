source [file join [file dirname [info script]] .. common session.tcl]

# The logical patch: the base netlist as synthesized takes on the changed
# netlist, synthesized from the patched RTL with the spare cells' kinds alone,
# in a session of its own. What differs (cells that come, inputs that move)
# is written out for the change on the routed base.
read_physical_views
read_timing_views slow
read_verilog [required_setting BASE_NETLIST]
link_design sgm_top
set block [ord::get_db_block]

# gates that the patch makes itself take the spares' kinds too
set_dont_use [required_setting SPARE_DONT_USE]
set dir [stage_dir patch]

# the base as it stands
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set pins {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        dict set pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName]
    }
}
set base_nets {}
foreach net [$block getNets] { dict set base_nets [$net getName] 1 }

set ::patch_netlist [required_setting CHANGE_NETLIST]
set ::patch_applied 0
run_hook logical_patch
if {!$::patch_applied} { error "patch: no hook took on the changed netlist" }

# the driver of a net: {inst name pin master {input net ...}} or {port name}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [[$other getMTerm] getName] [[$other getNet] getName] }
        }
        return [list inst [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] $inputs]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    return {}
}

# the clock port and gate of a register of the changed netlist
proc register_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    set gate ""
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $gate] }
        set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }] 0]
        if {$driver eq ""} { error "patch: [$inst getName] has an undriven clock" }
        if {[$driver findITerm GCLK] ne "NULL"} {
            if {$gate ne ""} { error "patch: [$inst getName] sits behind two clock gates" }
            set gate $driver
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
        }
    }
    error "patch: [$inst getName] lies too deep in the clock tree"
}

set out [open $dir/patch.txt w]
set added 0
set flops 0
set moved 0
set dead 0
set used_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]} continue
    set master [$inst getMaster]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend connections [[$iterm getMTerm] getName] [$net getName]
        dict set used_nets [$net getName] 1
    }
    if {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"} {
        lassign [register_clock $inst] port gate
        # a gated register's enable goes by its gate, whose name the routed
        # base keeps while repair may rename or invert the net
        set enable -
        if {$gate ne ""} { set enable [$gate getName] }
        puts $out [list register $name [$master getName] $port $enable $connections]
        incr flops
    } else {
        puts $out [list cell $name [$master getName] $connections]
        incr added
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    foreach iterm [$inst getITerms] {
        set key $name/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set now [expr {$net eq "NULL" ? "" : [$net getName]}]
        set was [expr {[dict exists $pins $key] ? [dict get $pins $key] : ""}]
        if {$now eq $was} continue
        # the cell's own output net in the base, by which the routed base
        # finds a cell that repair renamed
        set output ""
        foreach other [$inst getITerms] {
            if {![$other isOutputSignal]} continue
            set key $name/[[$other getMTerm] getName]
            if {[dict exists $pins $key]} { set output [dict get $pins $key] }
        }
        puts $out [list pin $name [[$iterm getMTerm] getName] $now $was $output [[$inst getMaster] getName]]
        if {$now ne ""} { dict set used_nets $now 1 }
        incr moved
    }
}
dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"} {
        puts $out [list dead $name $master]
        incr dead
    }
}
# each net that the patch reads or drives: new, or the base's with its driver
foreach name [dict keys $used_nets] {
    set net [$block findNet $name]
    set kind [expr {[dict exists $base_nets $name] ? "base" : "new"}]
    puts $out [list net $name $kind [net_driver $net]]
}

# The nets behind those drivers, three gates deep, for a change on a routed
# base where repair rebuilt a driver of the patch's nets.
set context {}
set frontier [dict keys $used_nets]
for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach name $frontier {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {[lindex $driver 0] ne "inst"} continue
        foreach {pin input} [lindex $driver 4] {
            if {[dict exists $used_nets $input] || [dict exists $context $input]} continue
            dict set context $input [net_driver [$block findNet $input]]
            lappend next $input
        }
    }
    set frontier $next
}
dict for {name driver} $context {
    puts $out [list context $name $driver]
}
close $out
puts "patch: $added cells and $flops registers come, $moved inputs move, $dead cells go dead; [dict size $used_nets] nets"
