source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] config.tcl]

open_stage setup
set dir [stage_dir floorplan]
set block [ord::get_db_block]

# sizes
proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}
proc snap {value step} {
    expr {round($value / $step) * $step}
}

set db [ord::get_db]
set tile_width [microns [[$db findMaster sgm_tile] getWidth]]
set tile_height [microns [[$db findMaster sgm_tile] getHeight]]
set sram_width [microns [[$db findMaster $sram_master] getWidth]]
set sram_height [microns [[$db findMaster $sram_master] getHeight]]
foreach lib [$db getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} break
}
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]

# SRAM and tile steps in whole sites, so that every macro lands on the placement grid
set sram_step [expr {ceil(($sram_width + $sram_gap) / $site_width) * $site_width}]
set channel_step [snap $pin_channel $site_width]
set group_width [expr {4 * $sram_step + 2 * $channel_step}]
set sram_row_width [expr {4 * $group_width}]
set tile_pitch [snap [expr {$tile_width + $tile_channel}] [expr {8 * $site_width}]]
set tile_row_width [expr {7 * $tile_pitch + $tile_width}]

set die_height [expr {2 * ($edge_margin + $sram_height + $stage_strip + $tile_height) + $centre_strip}]
set die_height [snap $die_height [expr {2 * $row_height}]]
set die_width [snap [expr {$aspect_ratio * $die_height}] [expr {8 * $site_width}]]

# An outer SRAM row on each side, where the settings ask for one, adds its
# band to the released die and moves everything between the bands up by one.
set outer_shift 0.0
if {$sram_rows == 2} {
    set outer_shift $outer_band
    set die_height [expr {$die_height + 2 * $outer_band}]
} elseif {$sram_rows != 1} {
    error "sram_rows is $sram_rows, not 1 or 2"
}
if {$die_width < $sram_row_width + 2 * $edge_margin} {
    error "die of $die_width um is narrower than the SRAM rows ($sram_row_width um)"
}

# die and core
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [file join [required_setting PLATFORM_DIR] openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# rows of the floorplan, from the south edge
set south_outer_y $edge_margin
set south_sram_y [expr {$edge_margin + $outer_shift}]
set south_tile_y [expr {$south_sram_y + $sram_height + $stage_strip}]
set north_tile_y [expr {$south_tile_y + $tile_height + $centre_strip}]
set north_sram_y [expr {$die_height - $edge_margin - $outer_shift - $sram_height}]
set north_outer_y [expr {$die_height - $edge_margin - $sram_height}]
set centre_y [expr {$south_tile_y + $tile_height + $centre_strip / 2}]
set tile_x [snap [expr {($die_width - $tile_row_width) / 2}] [expr {8 * $site_width}]]
set sram_x [snap [expr {($die_width - $sram_row_width) / 2}] $site_width]

puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, pitch %.3f um" \
    $die_width $die_height $tile_width $tile_height $tile_pitch]

# Puts a macro at the nearest row, then site, from which place_macro moves
# none of its pins onto a track, so that it sits on both grids. M4 pins pick
# the row and M5 pins the site.
proc place_on_grid {name x y orientation} {
    global core_margin site_width row_height
    set inst [[ord::get_db_block] findInst $name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {$core_margin + round(($x - $core_margin) / $site_width) * $site_width}]
    set y [expr {$core_margin + round(($y - $core_margin) / $row_height) * $row_height}]
    foreach row {0 1 -1 2 -2 3 -3 4 -4} {
        foreach column {0 1 -1 2 -2 3 -3 4 -4} {
            set cx [expr {$x + $column * $site_width}]
            set cy [expr {$y + $row * $row_height}]
            $inst setPlacementStatus PLACED
            place_macro -macro_name $name -location [list $cx $cy] -orientation $orientation
            set box [$inst getBBox]
            if {[$box yMin] != round($cy * $dbu)} break
            if {[$box xMin] == round($cx * $dbu)} return
        }
    }
    error "no site near ($x, $y) puts the pins of $name on tracks"
}

# tiles: north row 0 to 7 west to east, south row 15 to 8 west to east
set tiles {}
foreach inst [$block getInsts] {
    if {[regexp $tile_pattern [$inst getName] -> index]} {
        dict set tiles $index $inst
    }
}
if {[dict size $tiles] != 16} {
    error "found [dict size $tiles] tiles, not 16"
}
dict for {index inst} $tiles {
    if {$index < 8} {
        set x [expr {$tile_x + $index * $tile_pitch}]
        place_on_grid [$inst getName] $x $north_tile_y R0
    } else {
        set x [expr {$tile_x + (15 - $index) * $tile_pitch}]
        place_on_grid [$inst getName] $x $south_tile_y R180
    }
}

# SRAMs: four banks over each tile pair in each row, pin edges facing across a
# pin channel. Banks 0 to 3 stand in the inner row and 4 to 7 in the outer row,
# each above its inner twin, so that the outer pins reach the stage strip
# through the inner row's pin channels and over the inner macros.
set slot_x [list 0 [expr {$sram_step + $channel_step}] [expr {2 * $sram_step + $channel_step}] \
    [expr {3 * $sram_step + 2 * $channel_step}]]
# Clock and control pins lie at the macro's upper end in R0, so both rows turn
# that end to their stage strip, where the SRAM clock branches stand.
set north_orientation {R180 MX R180 MX}
set south_orientation {MY R0 MY R0}
# With outer rows, the inner rows may take the other side's orientations
# (inner_rows_turned), which turns their read data ends to the stage strips
# and their clock ends to the strips between the rows.
if {$sram_rows == 1} {
    set inner_rows_turned 0
}
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {![regexp $sram_bank_pattern $name -> bank] || ![regexp $sram_column_pattern $name -> column]} {
        error "no bank and column in the SRAM name $name"
    }
    if {$bank >= 4 * $sram_rows} {
        error "bank $bank of $name has no row"
    }
    set slot [expr {$bank % 4}]
    set outer [expr {$bank >= 4}]
    if {$column < 4} {
        set x [expr {$sram_x + $column * $group_width + [lindex $slot_x $slot]}]
        set y [expr {$outer ? $north_outer_y : $north_sram_y}]
        set orientations [expr {$outer || !$inner_rows_turned ? $north_orientation : $south_orientation}]
        place_on_grid $name $x $y [lindex $orientations $slot]
    } else {
        set x [expr {$sram_x + (7 - $column) * $group_width + [lindex $slot_x $slot]}]
        set y [expr {$outer ? $south_outer_y : $south_sram_y}]
        set orientations [expr {$outer || !$inner_rows_turned ? $south_orientation : $north_orientation}]
        place_on_grid $name $x $y [lindex $orientations $slot]
    }
    incr srams
}
if {$srams != 32 * $sram_rows} {
    error "found $srams SRAMs, not [expr {32 * $sram_rows}]"
}

# macro report and grid check
set out [open $dir/macros.rpt w]
set off_grid {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
    dict lappend boxes [[$inst getMaster] getName] [list $x0 $y0 $x1 $y1]
    puts $out [format "%-60s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] $x0 $y0 $x1 $y1]
    set sites [expr {($x0 - $core_margin) / $site_width}]
    set rows [expr {($y0 - $core_margin) / $row_height}]
    if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
        lappend off_grid [$inst getName]
    }
}

# gaps between macros that face each other along a row
proc gaps {boxes} {
    set found {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set nearest {}
        foreach other $boxes {
            lassign $other u0 v0 u1 v1
            if {$u0 >= $x1 - 1e-6 && $v0 < $y1 && $v1 > $y0} {
                lappend nearest [expr {$u0 - $x1}]
            }
        }
        if {[llength $nearest]} {
            dict set found [format %.3f [tcl::mathfunc::min {*}$nearest]] 1
        }
    }
    lsort -real [dict keys $found]
}
set tile_boxes [dict get $boxes sgm_tile]
set sram_boxes [dict get $boxes $sram_master]
puts $out "tile channels: [gaps $tile_boxes] um"
puts $out "SRAM gaps: [gaps $sram_boxes] um"
close $out
puts "floorplan: tile channels [gaps $tile_boxes] um, SRAM gaps [gaps $sram_boxes] um"
if {[llength $off_grid]} {
    error "macros off the placement grid: $off_grid"
}

# keep-outs: top cells only in the centre strip, the read and write stages and the row ends
proc macro_box {pattern halo} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    list [expr {[tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 0 }]] - $halo}] \
        [expr {[tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 1 }]] - $halo}] \
        [expr {[tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 2 }]] + $halo}] \
        [expr {[tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 3 }]] + $halo}]
}
set south_tiles [macro_box {^u_tile_([89]|1[0-5])$} $macro_halo]
set north_tiles [macro_box {^u_tile_[0-7]$} $macro_halo]
if {$sram_rows == 1} {
    set keep_outs [list \
        [list 0 0 $die_width [expr {$south_sram_y + $sram_height + $macro_halo}]] \
        [list 0 [expr {$north_sram_y - $macro_halo}] $die_width $die_height] \
        $south_tiles $north_tiles]
} else {
    # the strips between the rows keep cells for the outer rows' buffers
    set keep_outs [list \
        [list 0 0 $die_width [expr {$south_outer_y + $sram_height + $macro_halo}]] \
        [list 0 [expr {$south_sram_y - $macro_halo}] $die_width [expr {$south_sram_y + $sram_height + $macro_halo}]] \
        [list 0 [expr {$north_sram_y - $macro_halo}] $die_width [expr {$north_sram_y + $sram_height + $macro_halo}]] \
        [list 0 [expr {$north_outer_y - $macro_halo}] $die_width $die_height] \
        $south_tiles $north_tiles]
}
foreach box $keep_outs {
    create_blockage -region $box
}

# regions of the floorplan, for the congestion summary
set sram_top_south [expr {$south_sram_y + $sram_height}]
set regions {}
if {$sram_rows == 2} {
    set outer_top_south [expr {$south_outer_y + $sram_height}]
    lappend regions \
        sram_south_outer [list 0 0 $die_width $outer_top_south] \
        strip_south_outer [list 0 $outer_top_south $die_width $south_sram_y]
}
lappend regions \
    sram_south [list 0 [expr {$sram_rows == 2 ? $south_sram_y : 0}] $die_width $sram_top_south] \
    stage_south [list 0 $sram_top_south $die_width [lindex $south_tiles 1]] \
    tiles_south $south_tiles \
    centre [list 0 [lindex $south_tiles 3] $die_width [lindex $north_tiles 1]] \
    tiles_north $north_tiles \
    stage_north [list 0 [lindex $north_tiles 3] $die_width $north_sram_y] \
    sram_north [list 0 $north_sram_y $die_width [expr {$north_sram_y + $sram_height}]]
if {$sram_rows == 2} {
    lappend regions \
        strip_north_outer [list 0 [expr {$north_sram_y + $sram_height}] $die_width $north_outer_y] \
        sram_north_outer [list 0 $north_outer_y $die_width $die_height]
} else {
    lset regions end [list 0 $north_sram_y $die_width $die_height]
}
set channels 0
foreach box $sram_boxes {
    lassign $box x0 y0 x1 y1
    foreach other $sram_boxes {
        lassign $other u0 v0 u1 v1
        if {$v0 == $y0 && $u0 - $x1 > 1.0 && $u0 - $x1 < 2 * $pin_channel} {
            lappend regions pin_channel_[incr channels] [list $x1 $y0 $u0 $y1]
        }
    }
}
set out [open $dir/regions.rpt w]
foreach {name box} $regions {
    puts $out [format "%-16s %9.3f %9.3f %9.3f %9.3f" $name {*}$box]
}
close $out

# Rows under a keep-out are removed rather than left to the placer, so that
# the pin channels and the tile channels get no taps or rails.
proc remove_rows {box} {
    lassign $box x0 y0 x1 y1
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area yMax] <= round($y0 * $dbu) || [$area yMin] >= round($y1 * $dbu)} continue
        set site [$row getSite]
        set step [$site getWidth]
        set origin [$row getOrigin]
        set name [$row getName]
        set orientation [$row getOrient]
        set pieces {}
        set west [expr {int(floor((round($x0 * $dbu) - [$area xMin]) / double($step)))}]
        if {$west > 0} {
            lappend pieces [list [$area xMin] $west]
        }
        set east_start [expr {[$area xMin] + int(ceil((round($x1 * $dbu) - [$area xMin]) / double($step))) * $step}]
        set east [expr {([$area xMax] - $east_start) / $step}]
        if {$east > 0} {
            lappend pieces [list $east_start $east]
        }
        odb::dbRow_destroy $row
        set count 0
        foreach piece $pieces {
            lassign $piece start sites
            odb::dbRow_create $block ${name}_[incr count] $site $start [lindex $origin 1] $orientation HORIZONTAL $sites $step
        }
    }
}
foreach box $keep_outs {
    remove_rows $box
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins: stream west and east, APB north, clock, resets and scan south
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}
if {[info exists top_pin_shapes]} {
    # the pins as listed, each one shape
    # Outer SRAM rows move the west and east pins up by one band, with the
    # centre strip, and the north pins by two, so that every pin keeps its
    # edge, its order and its place on the tracks.
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set band [expr {round($outer_shift * $dbu)}]
    set released_top [expr {round(($die_height - 2 * $outer_shift) * $dbu)}]
    set released_right [expr {round($die_width * $dbu)}]
    foreach pin $top_pin_shapes {
        lassign $pin name layer x1 y1 x2 y2 status
        if {$y2 == $released_top} {
            set shift [expr {2 * $band}]
        } elseif {$x1 == 0 || $x2 == $released_right} {
            set shift $band
        } else {
            set shift 0
        }
        set y1 [expr {$y1 + $shift}]
        set y2 [expr {$y2 + $shift}]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "floorplan: no port $name for its listed pin" }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus $status
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
            error "floorplan: port [$bterm getName] has no listed pin"
        }
    }
} else {
    set stream_span [list [expr {$centre_y - $pin_span / 4}] [expr {$centre_y + $pin_span / 4}]]
    set middle_span [list [expr {$die_width / 2 - $pin_span / 2}] [expr {$die_width / 2 + $pin_span / 2}]]
    set_io_pin_constraint -pin_names [port_names {in_*}] -region left:[join $stream_span -]
    set_io_pin_constraint -pin_names [port_names {out_*}] -region right:[join $stream_span -]
    set_io_pin_constraint -pin_names [port_names {apb_*}] -region top:[join $middle_span -]
    set_io_pin_constraint -pin_names [port_names {rst_n scan_*}] -region bottom:[join $middle_span -]
    place_pin -pin_name clk -layer $clock_pin_layer -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
    place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers
}

# power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
dict for {layer strap} $straps {
    add_pdn_stripe -grid core -layer $layer {*}[as_options $strap]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the via spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# and its default V8 arrays break the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
define_pdn_grid -name tile -macro -cells sgm_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# scan flops
swap_scan_flops scan_en $dir/scan_swap.rpt
global_connect

report_utilization $dir floorplan
run_hook floorplan
save_stage floorplan 1
