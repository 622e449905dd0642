# sgm_top_2k: the ports, clocks, modes and budgets of sgm_top, at 1.4 GHz
# alone. The file repeats constraints/sgm_top.sdc but for this paragraph and
# the period check, because the view scripts read a filtered copy and follow
# no source; make derived-constraints holds the two files in step.

# times in ps, capacitances in fF

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "sgm_top_2k.sdc: unknown mode '$mode'"
}

# clocks
# The speed grade sets the core period in func: 714 ps (1.4 GHz) or 666 ps
# (1.5 GHz). The flow exports CORE_PERIOD_PS, and sign-off's modes set it.
if {![info exists ::env(CORE_PERIOD_PS)] || $::env(CORE_PERIOD_PS) ne "714"} {
    error "sgm_top_2k.sdc: the derivative runs at 714 ps (CORE_PERIOD_PS)"
}
set core_period [dict get [list func $::env(CORE_PERIOD_PS) shift 10000] $mode]
set apb_period 10000

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
if {$mode eq "shift"} {
    # shift holds every scan flip-flop and clock gate on its test input
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {out_* scan_out[*]}]
set_load 10 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set apb_reference [at_mean_arrival apb_clk]

# core_clk: pixel stream
set core_inputs [get_ports {in_valid in_frame_start in_line_start in_left[*] in_right[*]}]
set core_outputs [get_ports out_*]
set_input_delay {*}$core_reference -min 0 $core_inputs
set_input_delay {*}$core_reference -max 320 $core_inputs
set_output_delay {*}$core_reference -min 0 $core_outputs
set_output_delay {*}$core_reference -max 285 $core_outputs

# apb_clk: APB slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_input_delay {*}$apb_reference -max 5000 $apb_inputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs
set_output_delay {*}$apb_reference -max 5000 $apb_outputs

# scan: chains 0 to 15 in the core domain, chain 16 in the APB domain
lassign [dict get {func {320 285 5000 5000} shift {4000 4000 4000 4000}} $mode] \
    core_scan_in core_scan_out apb_scan_in apb_scan_out

set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_input_delay {*}$core_reference -max $core_scan_in $core_scan_inputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_output_delay {*}$core_reference -max $core_scan_out $core_scan_outputs
set_input_delay {*}$apb_reference -min 0 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_reference -max $apb_scan_in [get_ports {scan_in[16]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_reference -max $apb_scan_out [get_ports {scan_out[16]}]

# resets, scan enable and crossings
# These ports get no clocked input delay. A bound from the pin holds the wire
# to each first register without counting the clock latency of any reference.
set crossing_bound $core_period

# rst_n is asynchronous at the pin and only feeds the first stage of its
# two-flop synchronizer, so its wire is bounded to one core period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $crossing_bound
# no clock edge of the board's reset can be held against
set_false_path -hold -from [get_ports rst_n]

# apb_rst_n is asynchronous at the pin and feeds its synchronizer alike
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] $crossing_bound
# no clock edge of the board's reset can be held against
set_false_path -hold -from [get_ports apb_rst_n]

# scan_en is held static in func and changes between shift and capture with
# the clocks stopped, so its fan-out to the flip-flops and tiles of both
# domains is bounded to one core period
set_max_delay -ignore_clock_latency -from [get_ports scan_en] $crossing_bound
# scan_en changes with the clocks stopped, so no clock edge holds against it
set_false_path -hold -from [get_ports scan_en]

# core_clk and apb_clk are asynchronous. Both handshake lines pass sgm_sync
# and the settings stay stable while req or ack is high, so a crossing is
# bounded to one core period rather than timed to an edge.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $crossing_bound
# settings, req and the APB reset's effects into the core, bounded alike
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $crossing_bound
# asynchronous clocks share no edge for a hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# asynchronous clocks share no edge for a hold check
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM's Liberty is typical only, so its arcs take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
