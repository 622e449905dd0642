proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set; run the check through make" }
    return $::env($name)
}

set corner [required FLAT_CORNER]
set mode [required SIGNOFF_MODE]
set out [open [required FLAT_REPORT].tmp w]
set tiles 16

proc line {args} {
    puts $::out [join $args " "]
}

proc ps {value} {
    format %.1f $value
}

# views, netlists and parasitics
foreach lib [concat [required [dict get {slow SS_LIBS fast FF_LIBS} $corner]] [required SRAM_LIB]] {
    read_liberty $lib
}
read_verilog [required FLAT_TILE_NETLIST]
read_verilog [required FLAT_TOP_NETLIST]
link_design [required FLAT_TOP]
read_spef [required FLAT_TOP_SPEF]
for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path u_tile_$tile [required FLAT_TILE_SPEF]
}

# drivers without parasitics
# Outputs that drive no load (the adders' spare CON, unread SPEF bits) have
# no parasitics and are only counted. One with a load means that a SPEF does
# not match its netlist.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $text -> listed partial]} {
    error "parasitic annotation report not understood"
}
set unannotated 0
set loaded 0
foreach row [split $text \n] {
    if {![regexp {^ (\S+)$} $row -> name]} continue
    incr unannotated
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "unannotated driver $name not found" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
    }
}
if {$unannotated != $listed} { error "$unannotated unannotated drivers listed, $listed counted" }

# constraints behind the tree
set ::clock_tree_built 1
read_sdc [required FLAT_SDC]
line corner $corner mode $mode
line parasitics unannotated $unannotated loaded $loaded partial $partial

# path searches
proc worst_end {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "no path found for $args" }
    return [lindex $ends 0]
}

proc ends_of {end} {
    list from [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]
}

# An empty list would leave a path search unbounded, so it stops the session.
proc some_pins {pattern} {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} { error "no pins match $pattern" }
    return $pins
}

# whole design
if {$corner eq "slow"} {
    line setup_wns [ps [worst_slack -max]] {*}[ends_of [worst_end -path_delay max]]
    line setup_tns [ps [total_negative_slack -max]]
}
line hold_wns [ps [worst_slack -min]] {*}[ends_of [worst_end -path_delay min]]
line hold_tns [ps [total_negative_slack -min]]

# clock arrival of every core_clk register
# Arrivals are midway between early and late. SRAMs, clock gates and other
# cells that drive a clock are no registers of the tree and are left out.
proc clock_window {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising core_clk arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

set arrival {}
set early_arrival {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    # The SRAM's Liberty does not mark it a macro, so it goes by name.
    if {[get_property $cell is_macro] || [get_property $cell ref_name] eq "fakeram7_256x256"} continue
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} { set drives_clock 1 }
    }
    if {$drives_clock} continue
    lassign [clock_window $pin] early late
    dict set arrival [get_full_name $cell] [expr {($early + $late) / 2}]
    dict set early_arrival [get_full_name $cell] $early
}
if {![dict size $arrival]} { error "no core_clk registers found" }

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# skew
set values [dict values $arrival]
set low [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
line skew registers [llength $values] earliest [ps $low] latest [ps $high] spread [ps [expr {$high - $low}]]
# the registers at both ends, for the log
foreach {name value} [lsort -real -stride 2 -index 1 $arrival] { lappend ordered $name $value }
puts "skew ends: earliest [lrange $ordered 0 5], latest [lrange $ordered end-5 end]"

# tile clock pin and mean register arrival
# A hierarchical pin takes the arrival of the cell that drives its net.
proc pin_time {pin kind} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${kind}_$edge]
        if {$value eq "" || abs($value) > 1e6} { error "no $kind at [get_full_name $pin]" }
        lappend values $value
    }
    return $values
}

for {set tile 0} {$tile < $tiles} {incr tile} {
    set pin [get_pins u_tile_$tile/clk]
    if {[llength $pin] != 1} { error "no clock pin on u_tile_$tile" }
    set entry_early($tile) [get_property $pin arrival_min_rise]
    set entry_late($tile) [get_property $pin arrival_max_rise]
    set clock_entry($tile) [expr {($entry_early($tile) + $entry_late($tile)) / 2}]
    set clock_slew($tile) [get_property $pin slew_max_rise]
    set tile_mean($tile) [mean [dict values [dict filter $arrival key u_tile_$tile/*]]]
}

# SRAM lead against the stage registers of its column
# The column is taken from the register file's generate index, so that
# registers elsewhere with "column" in their name (u_sequencer.column,
# the tiles' column_q) stay out of it.
set column_pattern {^u_register_file\.g_column\[(\d+)\]\.}
set column_arrival {}
dict for {name time} $arrival {
    if {[regexp $column_pattern $name -> column]} { dict lappend column_arrival $column $time }
}
set srams [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_256x256" *] -filter "name == clk"]
if {[llength $srams] != [required FLAT_SRAMS]} { error "[llength $srams] SRAM clock pins found, not [required FLAT_SRAMS]" }
foreach pin $srams {
    set name [get_full_name [$pin instance]]
    if {![regexp $column_pattern $name -> column] || ![dict exists $column_arrival $column]} {
        error "no stage registers for the column of $name"
    }
    lassign [clock_window $pin] early late
    set lead [expr {[mean [dict get $column_arrival $column]] - ($early + $late) / 2}]
    line sram $name column $column lead [ps $lead]
}

# boundaries between abutting tiles
# Tile n drives right_in and west_in of tile n + 1, which drives east_in of
# tile n. The links join the two tiles' hierarchical pins with nothing between
# them, so each direction is timed through the receiving pins alone and the
# worst path must start in the other tile.
proc boundary_end {from to pins} {
    set end [worst_end -path_delay min -through [some_pins $pins]]
    set start [get_full_name [get_property $end startpoint]]
    if {![string match u_tile_$from/* $start]} { error "hold path into $pins starts at $start, not in u_tile_$from" }
    return $end
}

for {set west 0} {$west < $tiles - 1} {incr west} {
    set east [expr {$west + 1}]
    set eastward [boundary_end $west $east "u_tile_$east/right_in* u_tile_$east/west_in*"]
    set westward [boundary_end $east $west "u_tile_$west/east_in*"]
    set worst [expr {[get_property $eastward slack] < [get_property $westward slack] ? $eastward : $westward}]
    line boundary $west $east hold [ps [get_property $worst slack]] \
        clock_pins [ps [expr {$clock_entry($east) - $clock_entry($west)}]] \
        register_means [ps [expr {$tile_mean($east) - $tile_mean($west)}]] {*}[ends_of $worst]
}

# loop segments, at SS in func
# Stage 1 runs from the L registers (g_path[p].u_path.path_costs) to the
# min_out port registers (g_path[p].u_path.minimum), stage 4 from the min_in
# port registers (min_q) to the L registers, each from clock pin to D pin so
# that scan paths into SI stay out. Stages 2 and 3 are split at the tile's
# pins. The tile's own constraints count its ports from the mean arrival of
# its registers behind an ideal clock pin, so here a tile is referred to the
# arrival at its clock pin plus its mean insertion delay: the late arrival
# where the tile launches (min_out), the early one where it captures
# (min_in). The top's tree and its derates stay with the top. The output
# share must reach min_out 110 ps after the reference, and stage 2 has from
# there to the pin's required time. Stage 3 must deliver min_in one period
# less 21 ps of uncertainty and the 95 ps input share after the reference, and the input share has from there to the pin's required
# time, less the path's clock reconvergence credit, which the top's tree
# earns. The two slacks of a pin add up to its path slack.
proc reconvergence {pin} {
    with_output_to_variable text { report_checks -through $pin -path_delay max -format full -digits 3 }
    if {![regexp {data required time} $text]} { error "no setup path through [get_full_name $pin]" }
    if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> credit]} { return $credit }
    return 0.0
}

# the grade's core period, less the setup uncertainty and the input share
set input_due [expr {[required CORE_PERIOD_PS] - 21 - 95}]
if {$corner eq "slow" && $mode eq "func"} {
    for {set tile 0} {$tile < $tiles} {incr tile} {
        set costs u_tile_$tile/g_path*.u_path.path_costs*
        set minimum u_tile_$tile/g_path*.u_path.minimum*
        set inputs u_tile_$tile/min_q*
        foreach {segment from to} [list 1 $costs $minimum 4 $inputs $costs] {
            set end [worst_end -path_delay max -from [some_pins $from/CLK] -to [some_pins $to/D]]
            line segment $segment tile $tile slack [ps [get_property $end slack]] {*}[ends_of $end]
        }

        set inside [expr {$tile_mean($tile) - $clock_entry($tile)}]
        foreach {port reference budget tile_segment top_segment} [list \
                min_out [expr {$entry_late($tile) + $inside}] 110 output 2 \
                min_in [expr {$entry_early($tile) + $inside}] $input_due input 3] {
            set pins [some_pins u_tile_$tile/$port*]
            if {[llength $pins] != 28} { error "[llength $pins] $port pins on u_tile_$tile, not 28" }
            set due [expr {$reference + $budget}]
            set worst_tile {}
            set worst_top {}
            foreach pin $pins {
                set arrival [tcl::mathfunc::max {*}[pin_time $pin arrival_max]]
                set required [tcl::mathfunc::min {*}[pin_time $pin required_max]]
                if {$port eq "min_out"} {
                    set tile_slack [expr {$due - $arrival}]
                    set top_slack [expr {$required - $due}]
                } else {
                    set credit [reconvergence $pin]
                    set top_slack [expr {$due - $arrival + $credit}]
                    set tile_slack [expr {$required - $credit - $due}]
                }
                set name [get_full_name $pin]
                if {$worst_tile eq "" || $tile_slack < [lindex $worst_tile 0]} { set worst_tile [list $tile_slack $name] }
                if {$worst_top eq "" || $top_slack < [lindex $worst_top 0]} { set worst_top [list $top_slack $name] }
            }
            line segment $tile_segment tile $tile slack [ps [lindex $worst_tile 0]] pin [lindex $worst_tile 1]
            line segment $top_segment tile $tile slack [ps [lindex $worst_top 0]] pin [lindex $worst_top 1]
        }
    }
}

# what the top presents at each tile
# For every port group of a tile: the largest total load on the drivers of
# its outputs, and the slowest transition at its inputs, at this corner. The
# tile's constraints take their loads from these figures.
proc net_load {net} {
    with_output_to_variable text { report_net -digits 3 [get_full_name $net] }
    if {![regexp {Total capacitance: (?:[-0-9.]+-)?([-0-9.]+)} $text -> load]} {
        error "no total capacitance for [get_full_name $net]"
    }
    return $load
}

set groups {}
foreach pin [get_pins u_tile_0/*] {
    set name [regsub {\[\d+\]$} [get_property $pin name] ""]
    if {$name ni {clk tile_index} && $name ni $groups} { lappend groups $name }
}
for {set tile 0} {$tile < $tiles} {incr tile} {
    line context tile $tile clock slew [ps $clock_slew($tile)] entry [ps $clock_entry($tile)] \
        inside [ps [expr {$tile_mean($tile) - $clock_entry($tile)}]]
    foreach group $groups {
        set worst ""
        foreach pin [get_pins u_tile_$tile/$group*] {
            if {[regsub {\[\d+\]$} [get_property $pin name] ""] ne $group} continue
            if {[get_property $pin direction] eq "output"} {
                set net [get_nets -quiet -of_objects $pin]
                if {![llength $net]} continue
                set value [net_load $net]
                set kind load
            } else {
                set value [get_property $pin slew_max]
                set kind slew
            }
            if {$worst eq "" || $value > $worst} { set worst $value }
        }
        line context tile $tile port $group $kind [ps $worst]
    }
}

line end
close $out
file rename -force [required FLAT_REPORT].tmp [required FLAT_REPORT]
