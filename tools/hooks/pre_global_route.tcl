# repair's price of area against period, where a level's settings give one
if {[info exists repair_area_per_period]} {
    set_opt_config -area_per_period $repair_area_per_period
}
