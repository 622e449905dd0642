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
link_design sgm_top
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
    if {[get_property $cell is_macro]} continue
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

# tile clock entry and mean register arrival
# The timer has no arrival at a hierarchical pin, so the tile's clock pin is
# read at the cells that it drives.
for {set tile 0} {$tile < $tiles} {incr tile} {
    set early {}
    set late {}
    foreach pin [get_pins -of_objects [get_nets u_tile_$tile/clk] -filter "direction == input"] {
        lassign [clock_window $pin] pin_early pin_late
        lappend early $pin_early
        lappend late $pin_late
    }
    if {![llength $early]} { error "no cells on the clock pin of u_tile_$tile" }
    set entry_early($tile) [mean $early]
    set entry_late($tile) [mean $late]
    set clock_entry($tile) [expr {($entry_early($tile) + $entry_late($tile)) / 2}]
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
if {[llength $srams] != 32} { error "[llength $srams] SRAM clock pins found, not 32" }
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

# loop segments and tile shares, at SS in func
# Stage 1 runs from the L registers (g_path[p].u_path.path_costs) to the
# min_out port registers (g_path[p].u_path.minimum), stage 2 from those to
# the top's centre registers (u_minimum.centre), stage 3 from the centre
# registers to the min_in port registers (min_q), and stage 4 from min_q to
# the L registers. Each runs from the clock pins to the D pins of those
# registers, so that scan paths into SI stay out.
if {$corner eq "slow" && $mode eq "func"} {
    for {set tile 0} {$tile < $tiles} {incr tile} {
        set costs u_tile_$tile/g_path*.u_path.path_costs*
        set minimum u_tile_$tile/g_path*.u_path.minimum*
        set inputs u_tile_$tile/min_q*
        foreach {segment from to} [list 1 $costs $minimum 2 $minimum u_minimum.centre* 3 u_minimum.centre* $inputs 4 $inputs $costs] {
            set end [worst_end -path_delay max -from [some_pins $from/CLK] -to [some_pins $to/D]]
            line segment $segment tile $tile slack [ps [get_property $end slack]]
        }

        # The shares are timed as in the tile's own constraints, from an ideal
        # clock at its clock pin and against the mean arrival of its
        # registers, so the top's tree and its derates stay out. The timer
        # has no arrival at a hierarchical pin, so the output share ends at
        # the cell that drives a min_out pin and the input share starts at
        # the cell that a min_in pin drives, each without the tile's short
        # wire between pin and cell. The input share runs to the register's
        # setup and adds the capture clock's early arrival short of the mean.
        # Uncertainty stays out of both.
        set inner_mean [expr {$tile_mean($tile) - $clock_entry($tile)}]
        set used {}
        foreach net [get_nets u_tile_$tile/min_out*] {
            foreach pin [get_pins -of_objects $net -filter "direction == output"] {
                lappend used [expr {[get_property $pin arrival_max] - $entry_late($tile) - $inner_mean}]
            }
        }
        if {[llength $used] != 28} { error "[llength $used] min_out drivers found in u_tile_$tile, not 28" }
        line share output tile $tile used [ps [tcl::mathfunc::max {*}$used]]

        set used {}
        foreach end [find_timing_paths -path_delay max -through [some_pins u_tile_$tile/min_in*] \
                -to [some_pins u_tile_$tile/min_q*/D] -group_path_count 1000 -endpoint_path_count 1] {
            set entry ""
            foreach point [get_property $end points] {
                if {[string match u_tile_$tile/* [get_full_name [get_property $point pin]]]} {
                    set entry [get_property $point arrival]
                    break
                }
            }
            if {$entry eq ""} { error "no cell of u_tile_$tile on a path into [get_full_name [$end pin]]" }
            set capture [get_full_name [[$end pin] instance]]
            lappend used [expr {[get_property $end arrival] - $entry + [sta::time_sta_ui [$end margin]]
                + $inner_mean - ([dict get $early_arrival $capture] - $entry_early($tile))}]
        }
        if {[llength $used] != 28} { error "[llength $used] min_in paths found in u_tile_$tile, not 28" }
        line share input tile $tile used [ps [tcl::mathfunc::max {*}$used]]
    }
}

line end
close $out
file rename -force [required FLAT_REPORT].tmp [required FLAT_REPORT]
