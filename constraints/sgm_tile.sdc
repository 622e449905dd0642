# units: ps, fF

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "sgm_tile.sdc: unknown mode $mode"
}

# core clock
# The speed grade sets the period in func: 714 ps (1.4 GHz) or 666 ps
# (1.5 GHz). The flow exports CORE_PERIOD_PS, and sign-off's modes set it.
if {![info exists ::env(CORE_PERIOD_PS)] || $::env(CORE_PERIOD_PS) ni {714 666}} {
    error "sgm_tile.sdc: CORE_PERIOD_PS must be 714 or 666"
}
if {$mode eq "shift"} {
    set period 10000
} else {
    set period $::env(CORE_PERIOD_PS)
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan shift
# In func the enable stays free, so that the flow times and repairs the scan
# paths as well; sign-off holds it at 0 there.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# port electrical
# The top puts a BUFx2 beside every pin that it drives. Its input can be slow
# after a long top net, so setup takes the buffer with a 200 ps input
# transition and 0.3 fF of top wire to the pin, and hold takes it with an ideal
# input and no wire. The neighbour links come straight from the next tile's
# output cell across the channel. For setup they take the buffer through
# 5 fF, the 4 fF that the tile allows on its outputs and 1 fF for the
# resistance of the wire between the two cells, which left a link input up to
# 0.7 ps slower at FF than the buffer through 4 fF gives. For hold they take
# the strongest cell that drives a tile output. Outputs see at most 4 fF, and
# an unloaded output none.
set data_inputs [get_ports {rst_n scan_en scan_in tile_index[*] left[*] column[*] slot[*] last_column top_edge
    p1[*] p2[*] min_in[*] rf_in[*] right_in[*] west_in[*] east_in[*]}]
set_load -max 0.3 $data_inputs
set_load -max 5 [get_ports {right_in[*] west_in[*] east_in[*]}]
set_load -max 4 [all_outputs]
set_load -min 0 [all_outputs]
set_driving_cell -max -lib_cell BUFx2_ASAP7_75t_L -pin Y -input_transition_rise 200 -input_transition_fall 200 $data_inputs
set_driving_cell -min -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -min -lib_cell BUFx6f_ASAP7_75t_SL -pin Y [get_ports {right_in[*] west_in[*] east_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# port budgets from the loop budget
# Outputs leave 110 ps from the clock pin to the tile's pin, and inputs get
# 95 ps from the pin to the capturing register's setup.
set input_budget [expr {$period - 21 - 95}]
set output_budget [expr {$period - 21 - 110}]

# The top launches the south and north inputs from its own flops, all
# SDFHx1_ASAP7_75t_L after the scan swap. Their minimum input delay is that
# cell's fastest clock to QN in the FF Liberty, 26.79 ps (falling QN, 5 ps
# clock slew, 0.72 fF), rounded down.
set inputs [get_ports {rst_n scan_in left[*] column[*] slot[*] last_column top_edge p1[*] p2[*] min_in[*] rf_in[*]}]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 26.7 $inputs

# right chain and neighbour links
# The links cross a plain channel from the neighbouring tile's register, whose
# clock may run up to 60 ps ahead of this tile's, so the tile pads these
# inputs for hold itself. The padding takes about 2.4 times as long at SS as
# the 70 to 80 ps that it adds at FF, and the driver's slow input transition
# takes a few more, so these inputs get 330 ps inside the tile. The link still
# has time to spare: 110 ps out, the channel, 330 ps in.
set links [get_ports {right_in[*] west_in[*] east_in[*]}]
set_input_delay {*}$outside -max [expr {$period - 21 - 330}] $links
set_input_delay {*}$outside -min -60 $links

# scan enable
# It reaches every flop of the tile, so it gets half the period inside the
# tile. It switches only between shift and capture.
set_input_delay {*}$outside -max [expr {$period / 2}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# tile number strap
# tile_index is tied to a constant at the top, a different one for each copy,
# and settles before the clock starts, so it has no port budget and no hold
# check. The bound of two periods only keeps its paths finite.
set_max_delay [expr {2 * $period}] -ignore_clock_latency -from [get_ports {tile_index[*]}]
set_false_path -hold -from [get_ports {tile_index[*]}]

# outputs
set outputs [get_ports {right_out[*] west_out[*] east_out[*] min_out[*] rf_out[*] win_sum[*] win_index[*] win_none}]
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 [all_outputs]

# scan output
# The chain's last flop drives it, and it matters only while shifting, so it
# gets half the period like the scan enable.
set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports scan_out]
