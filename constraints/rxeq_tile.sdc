# rxeq_tile constraints, modes func and shift (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clock
# The speed grade gives the functional period in ps: 903.3 at 106.25 GBd,
# 846.2 at 113.4375 GBd. Every tool that reads this file passes it in.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set: the speed grade's clk_core period in ps"
}
set func_period $::env(CORE_PERIOD_PS)
set core_period $func_period
if {$mode eq "shift"} {
    set core_period 10000.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]

# Every tile port except cmp_therm meets a register of the top or of a
# neighbour tile. The outside gets 55% of the period on inputs and 65% on
# outputs, so the tile keeps 45% from a pin to its first register and 35%
# from its last register to a pin.
set input_share 0.55
set output_share 0.65
set register_inputs [get_ports {acc_req_* nbr_post_in* nbr_pre_in* scan_en scan_in*}]
set register_outputs [get_ports {acc_rsp_* dec_sym* nbr_post_out* nbr_pre_out* nbr_pre_early_out* scan_out*}]

# The top drives the loop controls and the reset from registers of its own
# for each tile, in the north strip just above it. The outside keeps 25% for
# their clock-to-output and a short wire, and the tile gets the rest for its
# wide fanout.
set control_share 0.25
set control_inputs [get_ports {core_reset cnt_enable lms_enable}]

# comparator inputs
# The block budget of 360 ps plus the top's port buffer and south-strip wire.
set therm_delay [expr {360.0 + 50.0}]
if {$mode eq "shift"} {
    set therm_delay [expr {$input_share * $core_period}]
}
set_input_delay -max $therm_delay {*}$core_reference [get_ports cmp_therm*]
set_input_delay -min 0 {*}$core_reference [get_ports cmp_therm*]

# loop controls and reset
set_input_delay -max [expr {$control_share * $core_period}] {*}$core_reference $control_inputs
set_input_delay -min 0 {*}$core_reference $control_inputs

# access port, neighbour links and scan
set_input_delay -max [expr {$input_share * $core_period}] {*}$core_reference $register_inputs
set_input_delay -min 0 {*}$core_reference $register_inputs
set_output_delay -max [expr {$output_share * $core_period}] {*}$core_reference $register_outputs
set_output_delay -min 0 {*}$core_reference $register_outputs

# scan enable in functional mode
if {$mode eq "func" && [info exists ::env(SIGNOFF_MODE)]} {
    # scan_en is held low in functional operation; the shift mode times it.
    set_case_analysis 0 [get_ports scan_en]
}
