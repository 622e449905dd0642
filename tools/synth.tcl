proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
if {$top eq "" || $out eq ""} { error "SYNTH_TOP and SYNTH_OUT must be set" }
file mkdir $out

set_thread_count [setting SYNTH_THREADS 8]

# libraries
# The first library sets the units (ps, fF), so the macros' views come last.
foreach lib [concat [setting SYNTH_LIBS] [setting SYNTH_MACRO_LIBS]] {
    read_liberty $lib
}
if {[setting SYNTH_DONT_USE] ne ""} {
    set_dont_use [setting SYNTH_DONT_USE]
}

foreach lef [concat [setting TECH_LEF] [setting CELL_LEFS] [setting SYNTH_MACRO_LEFS]] {
    read_lef $lef
}

# design
# Registers keep their names, polarity and count, so that the sign-off
# structure check and the equivalence proof can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# hardened blocks stay instances, timed by their Liberty views
foreach box [setting SYNTH_BLACKBOXES] {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}[setting SYNTH_RTL]
link_design $top

# constraints
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir [setting SIGNOFF_DIR /opt/signoff] [setting SYNTH_SDC]

# The port budgets count from the registers' mean clock arrival, not from
# the clock port, so the tree's latency must not be charged to them here.
set_clock_latency 0 [all_clocks]

synthesize -effort [setting SYNTH_EFFORT high] -stages $out/stages

# results
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_delay max -path_count 20 -format full > $out/paths.rpt
report_estimate > $out/estimate.rpt
write_netlist -flat $out/synth.v
